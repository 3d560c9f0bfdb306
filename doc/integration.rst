Aegaeon-FCP integration
=======================

Aegaeon-FCP is the flit converting port of the CXL 3 switch. The switch top instantiates it 32 times as a
hardened block, ``aegaeon_fcp``, built flat in ASAP7. Its west edge carries the host link (``sw_clk``), its east edge
abuts the PHY and carries the device link (``dev_clk``), and its north edge carries the APB4 registers and the
scan ports. This manual gives what the top needs to place, route, clock, constrain, test
and supply each copy. What the ports and registers do is defined in the Aegaeon-FCP interface document.

The outline, keep-out, pins and supply straps are fixed at the floorplan and the power grid. No final
database of the present floorplan exists yet, so every timing and supply figure that depends on one is marked
as not yet measured. Coordinates are in microns from the block's lower left corner, in the unrotated block.

Views
-----

``make views`` writes the hand-off views from the final database into ``views/`` under the build folder. No
step edits the database, and the last one checks that its content is unchanged. ``make views-check`` holds
them to the RTL, to the interface document, to this manual and to the block's own timing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``aegaeon_fcp.gds``
     - the flow's stream of the final database
   * - abstract
     - ``aegaeon_fcp.lef``
     - outline, signal and supply pins, obstructions
   * - netlist
     - ``aegaeon_fcp.v``
     - the final netlist, without fill and tap cells
   * - timing models
     - ``lib/aegaeon_fcp_SS.lib``, ``_TT``, ``_FF``
     - functional mode, one corner each
   * - parasitics
     - ``spef/aegaeon_fcp_SS.spef``, ``_TT``, ``_FF``
     - extracted with the platform's one set of rules, one session each
   * - constraints
     - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the block's own modes, as signed off

The SDCs source the sign-off command's ``sdc.tcl`` for their port budgets, so they are read on a machine that
has it.

Outline and keep-out
--------------------

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - outline
     - 359.640 x 239.760 um
   * - core
     - 353.160 x 235.440 um, 3.240 um in from the sides and 2.160 um from the top and bottom
   * - keep-out
     - x 268.110 to 359.640 um, y 0 to 80.460 um
   * - macros
     - 20 SRAMs, all inside the core and clear of the keep-out
   * - signal layers of the block
     - M1 to M7
   * - supply layers of the block
     - M1 and M2 rails, M5 to M9 straps

The keep-out is the south-east corner of the block. It holds the PHY PLL and its filtered supply, and the
block keeps out of it entirely: no cells, no routing and no supply straps. Its rows are cut, it is a hard
placement blockage, and the abstract obstructs it on every routing and cut layer up to the Pad layer. The
top must keep its own cells, nets and straps out of it as well, apart from the PLL and its supply.

The abstract obstructs the whole outline on every routing and cut layer below M9, because the block's own
wiring and straps fill them. M9 carries the supply pins. On M9, V9 and Pad only the keep-out and the macros
are obstructed, with the supply pins cut out of those obstructions, so the top can route on M9 between the
straps and reach every strap from above.

Pins
----

Every signal pin is a 0.2 um deep rectangle of the layer's minimum width on a routing track, on the edge
named below. Pins of one edge are spread evenly over the span given, in the order given, and on the west and
east edges they alternate between the two layers. A bus runs from its highest bit to its lowest. The
abstract gives each pin's exact shape.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layers
     - along the edge
     - ports, in order
   * - west
     - M4, M6
     - y 237.600 to 2.160 um
     - ``host_rx_valid``, ``host_rx_sof``, ``host_rx_data[255:0]``, ``host_link_up``, ``sw_rst_n``,
       ``sw_clk``, ``host_tx_ready``, ``host_tx_valid``, ``host_tx_sof``, ``host_tx_data[255:0]``
   * - east
     - M4, M6
     - y 237.600 to 82.460 um
     - ``dev_tx_valid``, ``dev_tx_sof``, ``dev_tx_data[271:0]``, ``dev_tx_ready``, ``dev_clk``,
       ``dev_rst_n``, ``dev_link_up``, ``dev_rx_valid``, ``dev_rx_sof``, ``dev_rx_data[271:0]``
   * - north
     - M5
     - x 89.910 to 167.612 um
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_rst_n``, ``apb_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
       ``scan_clk``

The west edge holds 520 pins, the east edge 552 and the north edge 125. The south edge has none. The east pins
start 2 um above the keep-out. The north pins end 4 um short of the device replay pair, and ``scan_clk`` is the
easternmost of them (x 167.292 um), near the middle of the block, because both clock controllers take it in
shift mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source at the top
     - domain
   * - ``sw_clk``
     - west, M4 or M6
     - 888.9 ps
     - switch PLL
     - host link, W2E write side, E2W read side
   * - ``dev_clk``
     - east, M4 or M6
     - 1,000 ps
     - PHY PLL
     - device link, E2W write side, W2E read side
   * - ``apb_clk``
     - north, M5
     - 10 ns
     - chip control
     - registers
   * - ``scan_clk``
     - north, M5
     - 10 ns
     - tester
     - shift, and the clock controllers' own flops

The four clocks are asynchronous to each other, and every crossing between them is inside the block. The top
has no path between two of them through a copy.

Each link clock reaches its flops through an on-chip clock controller (``u_occ_sw``, ``u_occ_dev``) and the
tree below it. The register domain takes ``apb_clk``, or ``scan_clk`` in both test modes, through a plain
test clock mux. The insertion that the top sees is the latency from each clock pin to the block's registers,
which the timing models give as their clock tree path arcs (the earliest and latest register of each clock).
The port budgets count from the mean of those arrivals, so the top must clock the registers that exchange
data with a copy at that mean, and balance its own tree against it. The block's insertion limit is 350 ps in
every mode and corner, with 80 ps of skew within a domain.

.. list-table:: Clock insertion the top balances against
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``sw_clk``, mean arrival
     - not yet measured
     - not yet measured
     - not yet measured
   * - ``dev_clk``, mean arrival
     - not yet measured
     - not yet measured
     - not yet measured
   * - ``apb_clk``, mean arrival
     - not yet measured
     - not yet measured
     - not yet measured

In shift mode each controller passes ``scan_clk`` to its domain, and in capture mode it passes exactly two
link clock pulses after its glitch-free switch has moved to the link clock. Each controller gives its domain
back to ``scan_clk`` only on falling edges of its link clock, so after a capture each link clock must give at
least two falling edges after ``scan_en`` rises. Each must then be held low while the chains shift. The top
must hold ``scan_clk`` low outside test.

Resets
------

Each of ``sw_rst_n``, ``dev_rst_n`` and ``apb_rst_n`` is active low and resets its own domain only. Each
passes through the domain's synchronizer, so the top may drive it from any clock. A reset takes effect at the
second rising edge of the domain's clock after the pin falls, or the third if the fall lands in the
synchronizer's setup window, for a pulse of any length. Until then the ports behave as before, and at power-up
they are undefined. The link-up levels ``host_link_up`` and ``dev_link_up`` enter through two-flop
synchronizers on their link clock. A reset of one domain is seen at the ports as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - at the ports while it is asserted
     - after release
   * - ``sw_rst_n``
     - the west receive pins are ignored and ``host_tx_valid`` stays low. The east link keeps running,
       finishes its flit and any line whose head it has sent, and drops what the device sends.
     - the host link starts afresh from sequence number 0, and its first flits return the full capacity as
       credits. The device gets back the credits of every dropped E2W message.
   * - ``dev_rst_n``
     - the east receive pins are ignored and ``dev_tx_valid`` stays low. The west link keeps running in the
       same way.
     - the device link starts afresh, with the full capacity. The host gets back the credits of every
       dropped W2E message.
   * - ``apb_rst_n``
     - ``apb_pready`` stays low. The links run on, and see ``CTRL`` and ``CRD_THRESHOLD`` at their reset
       values.
     - ``apb_pready`` can first rise after the fourth rising edge of ``apb_clk``, or the fifth if the release
       falls in the synchronizer's setup window. No message is lost.

A domain in reset leaves it only after the other link domain has drained the queues between them, so both
start from empty queues. The interface document defines the sequence in its section Reset of one domain.

Port budgets
------------

The block's constraints give every port a budget against the mean clock arrival of the registers of its
clock. Input delays are the time the top takes from that mean arrival to the pin, and output delays the time
the top needs from the pin to the mean arrival of the next edge. The top's share of each path must stay within
these figures in every mode and corner.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - load on outputs
   * - host link
     - ``host_*``
     - ``sw_clk``
     - 400 ps, 0 ps
     - 400 ps, 0 ps
     - 4 fF
   * - device link
     - ``dev_*``
     - ``dev_clk``
     - 350 ps, 0 ps
     - 350 ps, 0 ps
     - 2 fF
   * - registers
     - ``apb_*``
     - ``apb_clk``, ``scan_clk`` in capture mode
     - 5 ns, 0 ns
     - 5 ns, 0 ns
     - 4 fF
   * - scan
     - ``scan_in``, ``scan_out``
     - ``apb_clk`` in functional mode, ``scan_clk`` in test
     - 5 ns, 0 ns
     - 5 ns, 0 ns
     - 4 fF

The top must therefore meet the following on its side. A signal into a link pin must arrive no later than
400 ps (west) or 350 ps (east) after the mean clock arrival of the edge that launched it, and must not change
before that mean arrival. A link output is valid at the pin by the period less 400 ps or 350 ps after the
mean arrival, and the top's path from the pin to its capturing flop, setup included, must fit in that
remainder. A minimum of 0 means that the top's hold at its own flops must be met with no delay outside the
block. In shift mode every port is budgeted against ``scan_clk`` at 5 ns, and every output takes the test
load of 4 fF.

The resets and the link-up levels have no clock. The block bounds each at 888.9 ps from its pin, with no
hold check, and the top must bound its own path to the pin in the same way. In the sign-off constraints the
inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clock pins by ``BUFx4_ASAP7_75t_R``. The timing models
leave every driver out, so that the top's own drivers count once.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session with its corner alone loaded, the SPEF of that
corner and a copy of the functional constraints without their driving cells. It gives setup and hold
constraints at each clocked input, a clock-to-output table on the load at each output, and the clock tree
path of each clock. The top must allow for the following.

- Setup and hold are scalars, taken with an ideal input transition, so they do not follow the transition that
  the top gives a pin.
- Each output has one clock-to-output arc, the latest. No arc gives the earliest, so the top's hold checks on
  paths out of a copy are optimistic by the spread between the two.
- The models hold no derate and no uncertainty. The top applies its own, as the block's sign-off does.
- The resets and link-up levels carry a setup arc to their clock in place of the block's 888.9 ps bound.
- ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held at 0 in functional mode and have no arcs,
  nor have the constant outputs. The inputs that no logic reads (``apb_pprot``, ``apb_pstrb[3:2]`` and
  ``apb_pwdata[31:16]``) have none either.

``make views-check`` compares each model with the block's own timing at the same corner, from the final
database, that corner's SPEF and the same constraints, read with the derates and uncertainties set aside as
the model sets them aside. The setup and hold slack that the model predicts at each input must lie within
3 ps of the block's, and the clock-to-output at each output within 20 ps. At the inputs the model repeats the
block's own figures, and on the placed databases it did so within 0.01 ps, while a model written with the
drivers left in moved them by up to 19.9 ps once the tree was built. At the outputs the model re-evaluates
the output driver's table with the top's load lumped at the pin, where the block's timer sees the wire's
resistance, so the two differ by a few picoseconds (from 2.7 ps early to 12.9 ps late at SS on the placed
databases). The output margin leaves room for that, and a model of the wrong corner or database misses it
by far more.

.. list-table:: Port timing of the models
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst setup slack at a west input, ps
     - not yet measured
     - not yet measured
     - not yet measured
   * - worst setup slack at an east input, ps
     - not yet measured
     - not yet measured
     - not yet measured
   * - latest clock-to-output, west, ps
     - not yet measured
     - not yet measured
     - not yet measured
   * - latest clock-to-output, east, ps
     - not yet measured
     - not yet measured
     - not yet measured

Registers
---------

The registers are 32 bits wide on APB4, at word addresses from 000h to 024h, and every access completes in
its access phase without wait states. An access to an address not listed, or to a counter whose link domain
is in reset, completes with ``apb_pslverr`` set. ``apb_pprot`` is ignored, and no register has a writable bit
above bit 15. The addresses, fields and reset values are in the register table of the interface document,
section Registers.

Scan
----

The block has 16 scan chains, stitched in the layout, each within one clock domain. ``scan_in[k]`` feeds chain
k and ``scan_out[k]`` ends it. Each chain leaves through an AND gate with ``scan_mode``, so ``scan_out`` stays
low outside test mode. Every scan flop is an ``SDFHx1_ASAP7_75t_*`` with only an inverting output, so each
flop inverts, and a chain's parity is its length.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - flops in a chain
   * - ``sw_clk``
     - 8
     - 2,531 or 2,532
   * - ``dev_clk``
     - 7
     - 2,390 or 2,391
   * - register
     - 1
     - 241

The chain figures are from the stitch of the placed database and are not yet measured on a final database.
The longest chain takes 2,532 shift cycles.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``sw_clk``, ``dev_clk``, ``apb_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every chain, link clocks held low once each has given two falling edges
   * - capture
     - 1
     - 0
     - two pulses of ``sw_clk`` and of ``dev_clk``, ``scan_clk`` for the register domain

``scan_mode`` is static within a test session. ``scan_en`` must change within 2 ns after a rising edge of
``scan_clk``. A capture is requested by lowering ``scan_en`` with ``scan_mode`` high. Each controller's switch
then follows at the second falling edge of ``scan_clk``, selects its link clock on two falling link clock
edges and passes the launch and capture pulses, and its gate closes within four link periods. The last pulse
was seen up to 23.9 ns after ``scan_en`` fell. The tester therefore holds ``scan_en`` for 3 ``scan_clk``
cycles before the first capture or shift edge, and shifting starts on the third rising edge of ``scan_clk``
after ``scan_en`` rises. ``scan_in`` must be held low outside test mode and while capturing, and ``scan_out``
is strobed only while shifting.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps, 1.6 um wide at a 21.6 um pitch for
each net, running north to south over the core. ``VSS`` straps start at x 7.840 um and ``VDD`` straps at x
18.640 um. Each runs from y 2.151 to 237.609 um, except those east of x 268.110 um, which start at y 81.460
um above the keep-out. Below M9 the grid has M8 straps at the same pitch, M7 straps at 10.8 um, M5 and M6
straps at 5.4 um and M1 and M2 rails on the rows. No strap enters the keep-out, and the macros' M4 supply pins
meet the M5 straps.

The top must connect every M9 strap of both nets. The specification allows a static drop of 3% on each rail,
from the top's bumps to the cells, and the block's share of that budget is not yet measured, so the share left
to the top's grid is open.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop limit on each rail, bump to cell
     - 3%
   * - drop inside the block, VDD and VSS
     - not yet measured
   * - power at the workload
     - not yet measured

Abutment to the PHY
-------------------

The east edge abuts the PHY. The device link pins and ``dev_clk`` stand on it above the keep-out, on M4 and M6,
between y 82.460 and 237.600 um, and the PHY's pins must meet them on the same layers and tracks. The device
link is budgeted at 350 ps each way with a 2 fF load, because the PHY abuts the pins and its wires are short.
``dev_clk`` comes from the PHY PLL, which stands in the keep-out with its filtered supply. Nothing of the block
lies in the keep-out, and no signal pin lies on its edges, so the PHY can reach the PLL there from the east.

Open misses
-----------

The block is not yet signed off. Its open misses, with their figures and sources, are in the status table in
the Status section of the Aegaeon-FCP README, and the items still open in sign-off are on the pending list
beside the sign-off configuration. Figures of this manual that are marked not yet measured are filled in from
the first final database of the present floorplan.
