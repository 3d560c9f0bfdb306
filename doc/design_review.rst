Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through
it. Each finding below held for the plan as it then stood. The plan and the specification were changed as the
fix column says, and the last column names the bench run, assertion or flow run that covers the case. Bench
runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A flit commits three RwD entries at once and the channel's write pointer jumps from 1 to 4 (Gray 001 to
       110). A dev_clk edge during the change can read 6 and send two stale lines. A read of two entries in one
       cycle can likewise return a false credit.
     - high
     - Each bank keeps its own Gray pointer per channel, and a pointer that crosses a clock moves at most one
       step per cycle of its own clock. After a commit the visible write pointer walks forward one entry per
       bank per cycle, starting in the commit cycle.
     - ``credits`` (a flit committing three or more entries of one channel while the reader drains at full rate);
       assertion in the queue that every synchronized pointer moves at most one step per cycle
   * - R2
     - Cache data (H2D Data, D2H Data) has a head (CQID or UQID with flags) that no queue holds, so the packer
       cannot rebuild it.
     - high
     - A fifth header channel in each direction carries data heads, with 16 rows per bank (32 entries, one for
       each line of its data channel) and 12 rows per bank for the other channels.
     - ``cache`` (data heads and lines compared end to end in both directions)
   * - R3
     - With one head per entry, a slot of three small responses needs six writes per beat against two. With one
       slot per entry, freeing one entry returns one credit for three heads.
     - medium
     - An entry holds one or more heads of one channel, each with its own valid bit. Credits count heads, and
       freeing an entry returns one credit for each head in it. The packer splits entries into heads.
     - ``credits`` (packed small responses, credits returned equal heads delivered)
   * - R4
     - The device's legal 68-byte slots mix channels (a request with two responses), up to eight head writes in
       two dev_clk cycles against four bank writes. The peer cannot be held to one channel per slot.
     - high
     - Mixed slots are legal. Heads are gathered per channel into entries, a partial entry is flushed at a flit
       end only while the write skid is empty, and the specification bounds the skid by exhaustive search over
       the densest legal flits.
     - ``credits`` (densest legal flits on both links until credits run out); skid bound asserted in the unpacker
   * - R5
     - dev_rst_n pulses while W2E H2D Req holds write pointer 20 and read pointer 13. The cleared read pointer
       can reach sw_clk before the reset flag, return false credits, and later let delivered and discarded
       requests be sent again.
     - high
     - A reset of one domain never clears a pointer that the other domain reads. The side that stays up
       finishes, discards, returns its peer's credits and acknowledges. The domain in reset holds its
       pointers until then, and both start from equal pointers.
     - ``sw_reset`` and ``dev_reset`` (each reset alone in mid-traffic with full queues, then an access in the
       first cycle after release, checked for exactly-once delivery and exact credits)
   * - R6
     - H2D Req is full. A corrupt host flit decodes a slot as an H2D Req head and writes the oldest unread
       entry speculatively. The CRC fails, but the entry now holds the corrupt slot and is sent later under a
       good CRC-16.
     - high
     - Speculative writes go only into entries that are free against the synchronized read pointer. A flit that
       would overrun is dropped, and if its CRC passes it counts as a credit error of the peer.
     - ``west_crc`` (full channel and a corrupt flit whose garbage decodes as a head of that channel)
   * - R7
     - A line spans two flits and the second fails its CRC after a row was written and the next line's
       quarter was staged. The replay builds a corrupt line under a good CRC.
     - high
     - At each flit that passes its CRC the unpacker saves its parse state, gather registers and half-filled
       rows with the committed pointers, and restores them when a later flit fails.
     - ``west_crc`` and ``east_crc`` (a CRC error on each flit position of a line that spans flits)
   * - R8
     - scan_en falls shortly after a scan_clk edge. A separate synchronizer opens the pulse gate while the
       glitch-free switch still passes scan_clk, so one pulse or none reaches the flops, and the first shift
       edge can be lost on the way back.
     - high
     - The pulse gate starts from the switch's own link-clock select, and scan_clk is given back only after the
       gate has closed. The test protocol holds scan_en for a number of scan_clk cycles stated in the plan.
     - controller simulation on the final netlist over 200 requests with scan_en falling at varied phases
       (not yet run)
   * - R9
     - The east band above the keep-out was read as also holding the replay stack, leaving a narrow band at high
       density with about 920 nets leaving it, and every spine crossing on M6.
     - high
     - The floorplan gives coordinates. The device replay stack stands west of the keep-out edge with its pins
       east, only port, link and replay logic stays in the east band, and spine crossings are budgeted on M6.
     - congestion estimate after placement in the run records; floorplan check script holds macro places and
       orientations
   * - R10
     - The north pins were counted as 126.
     - low
     - There are 90 APB and 35 test pins, 125 in all. The pin script takes the count from the netlist.
     - floorplan check script (pin side and count per edge)
   * - R11
     - In shift mode scan_clk runs from the north pin through each controller to the farthest sinks, about
       310 um, estimated at 305 to 337 ps against the 350 ps insertion limit.
     - medium
     - Each controller is placed to balance its link clock pin and the scan_clk pin against the farthest
       sinks, with low-Vt trunks on M6 and M7.
     - skew and insertion script in every mode and corner on the first clock tree (not yet run)
   * - R12
     - The west output budget was computed as if insertion delay counted against the 400 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, so insertion cancels, and
       the port registers must be clocked within 5% of the period of that mean.
     - sign-off timing and clock checks in every mode (not yet run)
   * - R13
     - A link drop with entries queued is followed by a re-initialization that advertises full capacity, and the
       peer overfills the queue.
     - medium
     - A link drop keeps all link state and resumes by replay, so no credits are advertised again. Only a reset
       of the writing domain advertises credits, equal to the free heads at that moment.
     - ``link_drop`` (each link_up dropped with queued entries)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The device has a RdOwn outstanding for line X. The host sends GO-E on H2D Rsp, then SnpInv X on H2D Req.
       They travel in separate queues, and with a backlog on H2D Rsp the snoop leaves first, so the device
       answers without the line and then takes ownership as well.
     - high
     - The unpacker tags each header 0 head with the number of header 1 heads before it, in reserved bits of
       the head, and the packer sends it only after that many header 1 heads.
     - ``cache`` (a response with a backlog followed by a request, and a request that waits for header 0
       credits while 160 responses pass it); snoop release and response count checks of the internal checks
   * - S2
     - Heads counted as credits exceed the entries when each flit carries one head: 72 heads advertised for 24
       entries.
     - high
     - The capacity of a header channel is its number of entries, so credits never exceed the entries however
       the heads are packed.
     - ``credits`` (one head per flit with credits withheld and released)
   * - S3
     - The scan_clk edges that the controllers need while scan_en changes also reach the flops and overwrite
       the loaded pattern before the launch pulse.
     - high
     - The scan_clk branch of each controller is gated by scan_en, so link domain flops see no scan_clk edge
       while scan_en is low, and only the controller's own flops run on the free scan_clk. The register
       domain takes scan_clk through a gate of its own (``scan_pulse_gate``), which passes exactly a launch
       and a capture pulse after each fall of scan_en and no other edge until shift resumes.
     - controller simulation on the RTL and the synthesized netlist, which counts the pulses at a register
       domain flop's clock pin (two scan_clk pulses a period apart for each of 200 requests, none else while
       scan_en is low, no shift edge before the second falling edge after scan_en rises) as well as at each
       controller's output; its negative cases bypass the register gate, shorten it to one pulse and give
       scan_clk back as soon as scan_en rises
   * - S4
     - A reset of one domain cuts a data line in half on the link that stays up.
     - high
     - The live packer sends a line's head only when the whole line is in its queue and finishes that line
       before acknowledging. The live unpacker keeps counting quarters and drops the rest of a line.
     - ``sw_reset`` and ``dev_reset`` (resets timed inside lines)
   * - S5
     - A link drop between a head and its data pairs later data with the wrong head.
     - high
     - A link drop keeps sequence numbers, replay buffers, parse state and credits at both ends and resumes by
       replay. A peer that lost its state is restarted by a domain reset.
     - ``link_drop``
   * - S6
     - An asynchronous reset assertion reaches some pointer registers before a clock edge and others after it.
     - medium
     - Each reset synchronizer is followed by two flops without asynchronous reset, and all synchronous resets
       and pointer holds of the domain come from the last one.
     - four-state reset simulation (not yet run)

Review of the floorplan direction
---------------------------------

The spine did not route (runs 23, 25 and 41), so the macros were moved to the south and north edges. The
direction was reviewed before the floorplan was drawn.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The device replay pair shares one channel closed to the north. Its 1,033 nets leave through the mouth,
       which at 16 um has about 1,027 vertical tracks on M3, M5 and M7 before straps, so the channel is full
       before any staging register or hold buffer.
     - high
     - A 30 um channel, the pair against the north edge just west of the east band, its staging and read
       registers below the mouth.
     - nets across the device replay channel mouth in the cut crossings report, and the congestion map, of
       the first global route on the new floorplan (runs 49 and 50)
   * - F2
     - Controllers at their domains' centroids are about 290 um from their farthest queue clock pins, since
       every queue macro takes both link clocks, and scan_clk from the north pin adds about 175 um in shift
       mode: about 470 um and 11 or 12 stages, 340 to 460 ps against 350 ps.
     - high
     - Each controller is placed for its worst path over both of its sources, with scan_clk on the north edge
       between them (about 405 um), and the stages are counted on the first trial tree.
     - the tree stage's controller report and insertion per mode on the first trees of the new floorplan (runs
       49 and 50), then the own clock check on the routed database's parasitics
   * - F3
     - The die holds the synthesized cells at about 51% in each half, but a 47% growth in repair would put the
       halves near 75% before clock and hold buffers.
     - medium
     - The outline stays as the requirements fix it. Placement density is measured by region after repair and
       after the tree, and the boundary between the halves may move to balance them. The 47% compared the
       synthesized cells with run 47's design area, which includes the 10,041 um2 of macros; the standard
       cells themselves grew by about 14% there.
     - placement density by region after repair and after the tree (runs 48 to 50)

Review of the floorplan
-----------------------

The floorplan of the plan was then reviewed against the requirements and the plan alone, working the tracks
across each cut line, the pin channels, the edges and the keep-out, the placement room by region and the clock
reach. The boundary between the halves (about 1,200 nets on 4,342 M4 and M6 tracks after straps), the cut
into the east band at the keep-out's west edge (about 1,600 nets on 3,827 tracks below the device replay pair
and 651 on M6 over it), the pin counts per edge, the bands on the south edge and the room for the registers at
the channel mouths were found adequate, and the mode legs of each tree were found to add no skew.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The channel mouths were sized with M3 counted, although cells take much of M3 where they stand. On M5
       and M7 alone, after straps, the host replay channel carries 523 nets on 554 tracks, each queue channel
       800 on 831 and the device replay channel 1,033 on 1,039, so they are full before any hold buffer.
     - high
     - Every pin channel gets a hard placement blockage and loses its rows, so that M2 and M3 are free there
       (52 to 55% of all tracks after straps). The staging and read registers and the hold buffers stand at
       the mouths. The floorplan check fails on a channel without its blockage or with a row in it.
     - cut crossings report of the congestion estimate after placement, run 49 against run 48 (the same
       placement mode, whose channels hold cells), and of the first global route of runs 49 and 50
   * - G2
     - The controller takes about 60 ps, so the tree has 290 ps, not 350. The worst shift path is 400 to
       420 um and the functional paths at least 395 um, 11 to 13 stages at 35 to 40 um a stage, 390 to 450 ps
       at 30 ps a stage. The plan's fallback triggered only above 320 ps, after routing.
     - high
     - The tree is given 290 ps. Stage length and delay are taken from the first trial tree on a placed
       database, and the fallback (the queue row off the south edge, or upper levels on M7 with longer stages)
       is decided there, before routing.
     - insertion per domain and mode on the trees of runs 49 and 50, then the own clock check on the routed
       database's parasitics in all three modes
   * - G3
     - The free rows after the macros, halos, pin channels and keep-out are about 55,000 um2, so the
       synthesized cells fill about 54% of them, and a 47% growth in repair would reach about 80%.
     - medium
     - A budget of 25% for growth in repair (about 68%). Above it, the boundary between the halves may move,
       and ``PACK_HEADS`` can come down from 6 toward 4. The growth on the spine was about 14%, not 47%, once
       the macros are left out of run 47's design area.
     - placement density by region after repair and after the tree (runs 48 to 50)
   * - G4
     - A third of the core's height is 78.48 um, and the keep-out's top is 78.30 um above the core's edge.
     - low
     - None. The keep-out is the PLL's corner of the die, 91.53 x 80.46 um against a quarter of the die's
       width (89.91 um) and a third of its height (79.92 um), and its edges are snapped to sites and row pairs
       inside the core.
     - floorplan check (keep-out extents)
   * - G5
     - The latency stage table sums to 8 sw_clk and 10 dev_clk cycles, 17.1 ns, against 15.33 ns. The limit is
       met only when the synchronizer and the flit boundary fall well, and six trials need not find the worst
       phase.
     - high
     - Three sw_clk stages and the data head's wait are gone, as the plan's Latency section describes. The
       verdict enters the unpacker from the compare, the entry that a flit's last heads leave open is sealed
       with them, the Gray pointer steps with the staging register, and the packer reads a line ahead of its
       head's claim. The table adds to 5 sw_clk and 9 dev_clk cycles, 13.44 ns.
     - ``workload``: 150 trials at random phase of each of a head in slot 14, a head in slot 1, an M2S RwD
       and an H2D data message first, each case held to 15.33 ns (worst 13.549 ns)
