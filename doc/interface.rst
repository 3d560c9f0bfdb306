Aegaeon-FCP interface
=====================

Aegaeon-FCP joins a host link that carries 256-byte flits (the west link) to a device link that carries
68-byte flits (the east link). Each link has its own link layer with sequence numbers, acknowledgements,
replay and credits. CXL.cache and CXL.mem messages cross the block in both directions through queues
between the two link clocks. This document defines what is seen at the ports and in the registers, in
enough detail to verify the block from it.

Ports
-----

Every port is synchronous to the clock named in its row. The reset pins are asynchronous. Each clock runs within 5% of
its rated frequency. The flit rates and the latency limit are stated at the rated frequencies.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``sw_clk``
     - 1
     - in
     -
     - host link clock, 1.125 GHz
   * - ``sw_rst_n``
     - 1
     - in
     - async
     - reset of the host link domain, active low
   * - ``host_link_up``
     - 1
     - in
     - async
     - the host link's physical layer is trained
   * - ``host_rx_valid``, ``host_rx_sof``
     - 1, 1
     - in
     - sw_clk
     - a received beat is present, and it is beat 0 of a flit
   * - ``host_rx_data``
     - 256
     - in
     - sw_clk
     - received beat, byte k in bits 8k+7 to 8k
   * - ``host_tx_valid``, ``host_tx_sof``
     - 1, 1
     - out
     - sw_clk
     - a transmitted beat is present, and it is beat 0 of a flit
   * - ``host_tx_data``
     - 256
     - out
     - sw_clk
     - transmitted beat
   * - ``host_tx_ready``
     - 1
     - in
     - sw_clk
     - the physical layer takes the beat
   * - ``dev_clk``
     - 1
     - in
     -
     - device link clock, 1.0 GHz
   * - ``dev_rst_n``
     - 1
     - in
     - async
     - reset of the device link domain, active low
   * - ``dev_link_up``
     - 1
     - in
     - async
     - the device link's physical layer is trained
   * - ``dev_rx_valid``, ``dev_rx_sof``
     - 1, 1
     - in
     - dev_clk
     - a received beat is present, and it is beat 0 of a flit
   * - ``dev_rx_data``
     - 272
     - in
     - dev_clk
     - received beat of 34 bytes
   * - ``dev_tx_valid``, ``dev_tx_sof``
     - 1, 1
     - out
     - dev_clk
     - a transmitted beat is present, and it is beat 0 of a flit
   * - ``dev_tx_data``
     - 272
     - out
     - dev_clk
     - transmitted beat
   * - ``dev_tx_ready``
     - 1
     - in
     - dev_clk
     - the physical layer takes the beat
   * - ``apb_clk``
     - 1
     - in
     -
     - register clock, 100 MHz
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - register reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     -
     - in
     - apb_clk
     - APB4 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     -
     - out
     - apb_clk
     - APB4 completion
   * - ``scan_clk``
     - 1
     - in
     -
     - tester clock, 100 MHz, for shift, for capture in the register domain and for the clock controllers
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - scan_clk
     - test mode and shift enable, both held low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16, 16
     - in, out
     - scan_clk
     - scan chain ends

The receive ports have no back-pressure. A beat is taken in every cycle in which ``*_rx_valid`` is high, and
``*_rx_sof`` marks beat 0 of a flit. The transmit ports use a valid and ready pair. A beat moves in a cycle in
which ``*_tx_valid`` and ``*_tx_ready`` are both high, and ``*_tx_valid`` and the beat hold until then. Beats
of one flit may be spread over several cycles while ready is low.

``host_link_up`` and ``dev_link_up`` are levels from the physical layers. While one is low, its link layer
neither sends nor takes flits and keeps all of its state (see Link layer).

Messages and channels
---------------------

Each direction has five header channels and two data channels. The channel index is the same in both
directions.

.. list-table::
   :header-rows: 1

   * - index
     - host to device (W2E)
     - device to host (E2W)
     - head size
   * - header 0
     - H2D Req
     - D2H Req
     - 64 bits
   * - header 1
     - H2D Rsp
     - D2H Rsp
     - 32 bits
   * - header 2
     - H2D data head
     - D2H data head
     - 32 bits
   * - header 3
     - M2S Req
     - S2M NDR
     - 64 bits
   * - header 4
     - M2S RwD
     - S2M DRS
     - 64 bits
   * - data 0
     - H2D Data
     - D2H Data
     - 64-byte line
   * - data 1
     - M2S RwD data
     - S2M DRS data
     - 64-byte line

Bit 0 of every head is its valid bit (V). A head position with V low is empty. The other bits of a head are
carried unchanged, except bits 63 to 56 of a header 0 head, which are reserved and must be zero on both links.
A head on header channel 2 owns one line of data channel 0, and a head on header channel 4 owns one line of
data channel 1. Heads and lines are paired by order alone: the k-th head of channel 2 owns the k-th line of
data channel 0.

Slots
-----

Both links carry messages in 16-byte general slots. A slot's format is a 4-bit code held in the flit's header.
Unit u of a slot is bits 32u+31 to 32u, and a 64-bit head takes two units.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - units 0 and 1
     - units 2 and 3
   * - 0
     - EMPTY
     - nothing
     - nothing
   * - 1
     - DATA0
     - 16 bytes of a data channel 0 line
     -
   * - 2
     - DATA1
     - 16 bytes of a data channel 1 line
     -
   * - 3
     - R0R0
     - header 0
     - header 0
   * - 4
     - R3R3
     - header 3
     - header 3
   * - 5
     - R4R4
     - header 4
     - header 4
   * - 6
     - S1X4
     - header 1, header 1
     - header 1, header 1
   * - 7
     - S2X4
     - header 2, header 2
     - header 2, header 2
   * - 8
     - R0S1S1
     - header 0
     - header 1, header 1
   * - 9
     - R3S1S1
     - header 3
     - header 1, header 1
   * - 10
     - R4S1S1
     - header 4
     - header 1, header 1
   * - 11
     - R0S2S2
     - header 0
     - header 2, header 2
   * - 12
     - R4S2S2
     - header 4
     - header 2, header 2
   * - 13
     - R0R3
     - header 0
     - header 3
   * - 14
     - S1S1S2S2
     - header 1, header 1
     - header 2, header 2
   * - 15
     - R0R4
     - header 0
     - header 4

Any head position of a format may be empty. A channel's order is the order of its heads within a slot (unit 0
first), of the slots within a flit, and of the flits in sequence order. A line is sent as four DATA slots of
its data channel, bytes 0 to 15 first. The block always sends the four slots of a line in adjacent general
slots, directly after the slot that carries the line's head. When one slot carries several data heads, their
lines follow it back to back in the order of the heads. A flit boundary and the flit's own header fields
may fall between them. A receiver counts quarters per data channel, so it also accepts lines of the two data
channels interleaved. A peer sends each line after the slot that carries its head.

West link: 256-byte flit
------------------------

A flit is eight beats of 32 bytes, and beat b holds bytes 32b to 32b+31.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 1
     - flit header
   * - 2 to 15
     - header slot
   * - 16s to 16s+15 (s = 1 to 14)
     - general slot s
   * - 240 to 241
     - trailer, reserved, zero
   * - 242 to 249
     - CRC-64 over bytes 0 to 241, byte 242 holds bits 7 to 0
   * - 250 to 255
     - FEC bytes of the logical PHY, sent as zero and ignored on receipt

.. list-table:: West flit header
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type: 0 control, 1 protocol. Types 2 and 3 are illegal and the flit is treated as corrupt.
   * - 7:2
     - sequence number of a protocol flit, zero in a control flit
   * - 13:8
     - ack: the next sequence number that the sender expects on the other direction
   * - 14
     - nak: the sender's receiver asks for a replay starting at ack
   * - 15
     - replay toggle: each new replay request inverts it

.. list-table:: West header slot (bit 0 is bit 0 of byte 2)
   :header-rows: 1

   * - bits
     - field
   * - 4s-1 : 4s-4 (s = 1 to 14)
     - format of general slot s
   * - 63:56
     - credits returned, header 0
   * - 71:64
     - credits returned, header 1
   * - 79:72
     - credits returned, header 2
   * - 87:80
     - credits returned, header 3
   * - 95:88
     - credits returned, header 4
   * - 103:96
     - credits returned, data 0
   * - 111:104
     - credits returned, data 1

A control flit has every slot format and every credit field at 0. West sequence numbers count modulo 64, and at most 32 protocol flits
are sent and not yet acknowledged.

East link: 68-byte flit
-----------------------

A flit is two beats of 34 bytes. Beat 0 holds bytes 0 to 33 and beat 1 bytes 34 to 67.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 1
     - protocol ID, 5AC3h (byte 0 is C3h). A flit with another ID is treated as corrupt.
   * - 2 to 17
     - slot 0, the flit header slot
   * - 18 to 33
     - general slot 1
   * - 34 to 49
     - general slot 2
   * - 50 to 65
     - general slot 3
   * - 66 to 67
     - CRC-16 over bytes 0 to 65, byte 66 holds bits 7 to 0

.. list-table:: East slot 0 (bit 0 is bit 0 of byte 2)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type: 0 control, 1 protocol, 2 and 3 illegal
   * - 8:2
     - sequence number of a protocol flit, zero in a control flit
   * - 15:9
     - ack
   * - 16
     - nak
   * - 17
     - replay toggle
   * - 21:18, 25:22, 29:26
     - formats of general slots 1, 2 and 3
   * - 31:30
     - reserved, zero
   * - 39:32, 47:40, 55:48, 63:56, 71:64
     - credits returned, headers 0 to 4
   * - 79:72, 87:80
     - credits returned, data 0 and data 1
   * - 127:88
     - reserved, zero

East sequence numbers count modulo 128, and at most 64 protocol flits are sent and not yet acknowledged.

CRC
---

Both CRCs shift the covered bytes in increasing order, each byte from bit 7 to bit 0, into a register preset
to all ones, with no reflection and no final inversion. For each message bit m, the feedback is the
register's top bit XOR m, the register shifts left by one, and the polynomial is added when the feedback is
one. The value sent is the register after the last covered bit.

.. list-table::
   :header-rows: 1

   * - link
     - width
     - polynomial (without the top term)
     - coverage
   * - west
     - 64
     - 42F0E1EBA9EA3693h
     - bytes 0 to 241
   * - east
     - 16
     - F053h (x^16 + x^15 + x^14 + x^13 + x^12 + x^6 + x^4 + x + 1)
     - bytes 0 to 65

Link layer
----------

Both links use the same go-back-N rules. A flit is corrupt when its CRC fails, its type is illegal, or (east)
its protocol ID is wrong.

Transmitter. Each protocol flit takes the next sequence number and is kept in the replay buffer until it is
acknowledged. The ack, nak and replay toggle fields and the CRC are filled in at each transmission, so a
replayed flit carries current values in them and its original slots and credit returns. A full window stops
new protocol flits. When a flit that is not corrupt arrives, the transmitter releases every flit before its
ack. When that flit has nak set and a replay toggle that differs from the last one seen (zero after reset),
the transmitter resends every unacknowledged flit from sequence number ack onward, in order, and then goes on
with new flits. The last toggle seen is taken from every flit that is not corrupt. An ack that passes the
flit being replayed moves the replay on to the ack, so a flit that was released is never read again, and a
replay of a flit that is still being written into the replay buffer waits for the write.

Receiver. A flit is accepted when it is not corrupt and it is either a control flit or a protocol flit whose
sequence number equals the expected one. An accepted protocol flit advances the expected number and its slots
are delivered. The ack, nak and toggle fields are taken from every flit that is not corrupt, and credit
returns only from accepted flits, so each flit's credits count once. A protocol flit whose sequence number is
behind the expected one is a duplicate and is dropped without further action.

Replay request. A corrupt flit, or a protocol flit that is ahead of the expected number, puts the receiver in
retry and issues a replay request: nak is set and the toggle inverted in every flit sent from then on. In
retry, a further corrupt flit issues a new request once 16 cycles have passed since the last one, and a
request is repeated 256 cycles after the last one while retry lasts. Retry ends, and nak returns to zero, when the
expected protocol flit is accepted.

Control flits. When there is no protocol flit to send, a control flit is sent if the expected number, the
nak state or the replay toggle has changed since the last flit sent, or if 64 cycles have passed since the first
beat of the last flit sent, which on the west link is the last flit sent other than a replayed one. A control flit carries zero in its credit fields, because it is never replayed and credits in it would
be lost with it. When credits are waiting to be returned and nothing else is waiting, a protocol flit with every slot empty
is sent to carry them, as soon as some field reaches the threshold in ``CRD_THRESHOLD`` or 64 cycles after
the first beat of the last flit sent before the oldest of them was freed. Control flits sent in the meantime
do not delay it, and a control flit that would still be going out at that time is replaced by the empty
flit, which carries the same ack, nak and replay toggle.

Link down. While ``*_link_up`` is low, the link layer pauses and keeps its sequence numbers, replay buffer,
credits, queues and the unpacker's state. When the signal rises again, the receiver issues a replay request so
that a flit lost around the drop is sent again, and the link resumes. A flit cut by the drop is discarded by
its receiver, which may count it as corrupt, and is recovered by the replay request that follows the rise. A
peer that has lost its own state is restarted by a reset of that link's domain.

Credits
-------

Credits count heads on header channels and lines on data channels. The block holds one set for each peer: it
sends a head only with a credit of its channel in hand, and a line's head only when the whole line is in the
queue and a line credit is in hand. It expects the same of each peer. The credits of one field that a peer has granted and
the block has not yet used never exceed 1023.

The capacity of a header channel is its number of queue entries, since an entry can hold as little as one
head: 24 heads for headers 0, 1, 3 and 4, and 32 for header 2. Each data channel holds 32 lines. After a reset
of the domain that writes a queue, the first flits returned to its peer carry credits equal to the capacity
less the heads still stored, which after a reset is none. While the other domain is still in reset, these
first credits are withheld until it has left reset as well, so a peer is never given a credit for a message
that would be dropped. When an entry is freed, one credit is returned for
each head it held, and one line credit for each line freed. Returns are carried in the 8-bit fields of every
transmitted protocol flit.

The block keeps, for each channel, the balance of credits it has returned to a peer and not yet seen used. A
flit that carries more heads or lines of a channel than that balance overruns the peer's credits. It is
accepted for its sequence number, but none of its messages is kept and the balance is unchanged. The credit
error counter of that link counts it. Separately, an entry is written only when it is free against the
reader's last synchronized pointer, so a corrupt flit can never overwrite a stored entry.

Ordering
--------

Order is kept within each channel, and a line follows its head. Between channels the order is free, with one
exception: a header 0 head is never sent ahead of a header 1 head that arrived before it on the same link. On
the host to device path this keeps a snoop (H2D Req) behind an earlier GO response (H2D Rsp) to the same line.
A header 1 head that is dropped by a reset of the other link domain (see Reset of one domain) holds back no
header 0 head, so requests that arrive after such a reset wait only for the responses that are delivered.

Reset of one domain
-------------------

Each of ``sw_rst_n``, ``dev_rst_n`` and ``apb_rst_n`` resets its own domain only. A reset takes effect at the
second rising edge of its domain's clock after the pin falls, or the third if the fall lands in the
synchronizer's setup window, for a pulse of any length. Until then the ports behave as before, and at power-up
they are undefined. No port accepts a transfer
while the logic behind it is in reset: received beats are ignored, ``*_tx_valid`` stays low, and
``apb_pready`` stays low while the register domain is in reset. After ``apb_rst_n`` rises, ``apb_pready``
can first rise after the fourth rising edge of ``apb_clk``, so the first access that completes is one whose
access phase includes the fifth edge. A rise of ``apb_rst_n`` within the synchronizer's setup window can add
one edge.

When one link domain is reset while the other stays up, the side that stays up reads the rest of every line
whose head it has passed to its transmitter out of the queue written by the domain in reset, then stops
reading that queue and discards the entries of both queues between them. It returns to its own peer the
credits of the discarded entries that its peer sent, and it keeps its own link running. Messages that its peer
sends while the other domain is in reset are dropped and their credits returned at once. Every line whose head
was discarded or dropped is dropped too, whenever it arrives, so later lines stay paired with their own heads.
The domain in reset leaves reset only after the other side has finished this, and both sides then start from
empty queues. Messages already passed to the transmitter still leave on their own link, in order, and can
leave after the other domain has restarted. If that link is down, they wait for it, and the domain in reset
restarts without waiting for them.

The reset domain's link starts afresh: its sequence numbers start at zero and its first flits return the full
capacity as credits. Received beats are ignored until its link logic leaves reset, which waits for the other
side and so takes no fixed number of cycles. The receiver then issues a replay request, as after a rise of
``*_link_up``, so a flit that the peer sent earlier is sent again.

A reset of the register domain returns every register to its reset value and does not disturb the links,
except that the link logic sees the settings of ``CTRL`` and ``CRD_THRESHOLD`` return to their reset values.

.. list-table:: Outcome of each reset
   :header-rows: 1

   * - reset
     - messages in flight
     - credits afterwards
   * - ``sw_rst_n``
     - W2E and E2W queues emptied; host link restarts
     - host gets full capacity; device gets back the credits of every dropped E2W message
   * - ``dev_rst_n``
     - W2E and E2W queues emptied; device link restarts
     - device gets full capacity; host gets back the credits of every dropped W2E message
   * - ``apb_rst_n``
     - none lost
     - unchanged

Registers
---------

The registers are 32 bits wide on APB4, at word addresses. ``apb_pprot`` is ignored. ``apb_pstrb`` selects the
bytes written in read and write registers. An access to an address not listed completes with ``apb_pslverr``
set and reads zero. An access completes in its access phase, without wait states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 000h
     - ID
     - read
     - FC900100h
     - block identifier
   * - 004h
     - CTRL
     - read and write
     - 3h
     - bit 0 west enable, bit 1 east enable. A link that is not enabled sends nothing and ignores what it receives.
       Setting a bit again resumes its link as a rise of its ``*_link_up`` does, with a replay request. A flit
       cut by a change of its bit is discarded and may be counted as corrupt.
   * - 008h
     - STATUS
     - read
     -
     - bit 0 host link up, bit 1 west in retry, bit 2 device link up, bit 3 east in retry, bit 4 host domain in reset, bit 5 device domain in reset
   * - 00Ch
     - CRD_THRESHOLD
     - read and write
     - 0101h
     - bits 7:0 west, bits 15:8 east: credits waiting in one field that start an empty protocol flit.
       0 acts as 1.
   * - 010h
     - WEST_CRC_ERR
     - read, write clears
     - 0
     - corrupt flits received on the west
   * - 014h
     - EAST_CRC_ERR
     - read, write clears
     - 0
     - corrupt flits received on the east
   * - 018h
     - WEST_REPLAY
     - read, write clears
     - 0
     - every replay request taken by the west transmitter, including one that finds nothing to resend
   * - 01Ch
     - EAST_REPLAY
     - read, write clears
     - 0
     - every replay request taken by the east transmitter, including one that finds nothing to resend
   * - 020h
     - WEST_CRD_ERR
     - read, write clears
     - 0
     - host flits that overran their credits
   * - 024h
     - EAST_CRD_ERR
     - read, write clears
     - 0
     - device flits that overran their credits

The counters are 16 bits wide in bits 15:0 and stop at FFFFh. They count in their link clocks, and a read
returns a copy that is refreshed continuously, at most 200 ns old. A write clears a counter. A reset of the
register domain also clears the counters in their link domains. Events from its assertion until the fifth
rising edge of ``apb_clk`` after its release, or the sixth after a pulse that holds over no rising edge, are not
counted, nor possibly those of the next three link clock cycles. When a clear
and an event of that counter meet in one link clock cycle, the clear takes effect first and the event is
counted, so the counter reads 1. An access to a counter whose link domain is in reset completes with
``apb_pslverr`` set.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - sw_clk, dev_clk, apb_clk
   * - shift
     - 1
     - 1
     - scan_clk on every chain
   * - capture
     - 1
     - 0
     - two pulses each of sw_clk and dev_clk through the clock controllers, and two of scan_clk for the
       register domain, after each fall of scan_en

The scan chains are stitched in the layout, 16 of them, each within one clock domain. Each chain leaves through an AND gate with ``scan_mode``, so ``scan_out`` stays low outside test mode. ``scan_in`` must be held low outside test mode and while capturing.
