Packer rework, reset copies and slack by unit
=============================================

Run 5 took the RTL of commit 122707c through ``make place`` again on a new build machine, now with a table of
worst slack by unit in the timing reports. Run 6 took the reworked packer of commit a5cc336 (registered
arrival checks, claims and credit returns, an age matrix and one-hot slot selects) through the same stages.
Both are func mode at SS with 5% OCV and placement parasitics, after repair and detailed placement.

.. list-table:: Worst slack by unit after repair (ps), func mode
   :header-rows: 1

   * - unit
     - run 5, commit 122707c
     - run 6, commit a5cc336
   * - ``u_w2e_pack``
     - -524
     - -285
   * - ``u_e2w_pack``
     - -513
     - -278
   * - ``u_e2w_unpack``
     - -499
     - -225
   * - ``u_w2e_unpack``
     - -494
     - -290
   * - ``u_w2e_queue``
     - -460
     - -324
   * - ``u_e2w_queue``
     - -412
     - -279
   * - ``u_host_tx``
     - -298
     - -268
   * - ``u_dev_tx``
     - -296
     - -189
   * - ``u_dev_rx``
     - -282
     - -164
   * - ``u_host_rx``
     - -248
     - -178

.. list-table:: Worst slack and failing endpoints per clock
   :header-rows: 1

   * - run
     - sw_clk WNS / failing
     - dev_clk WNS / failing
     - cells after repair
   * - 5
     - -513 ps / 7,842
     - -524 ps / 4,166
     - 219,621
   * - 6
     - -290 ps / 9,361
     - -324 ps / 2,381
     - 207,029

Diagnosis. Run 5's reports showed two causes besides the packers' depth. The synchronous reset of each link
domain came from one flop and reached every register through up to 15 buffers:

.. code-block:: text

   u_sw_reset_sync.stage4$_DFF_P_/QN   80 ps
   ... 14 buffers (BUFx2 to BUFx16f) ...
   u_host_tx.credit_take$_SDFF_PP0_/D  1125 ps     slack -297 ps

and it was the worst path of ``u_host_tx``, ``u_dev_rx`` and the queues' drop credits. The unpackers and the
queues have their own deep paths: 17 cells from ``u_w2e_unpack.rollback_late`` to a write skid register, and 26
from a synchronized Gray write pointer through its decode and compare to ``u_e2w_queue.hdr_read_valid``.
After the packer rework the worst paths of every unit are high-fanout control nets (a handshake's drain, the
packer's issue pointer, host_tx's active flag) repaired into chains of BUFx2 with a fanout of 10 each.

Fixes. Commit 144cb06 copies the last reset flop and the hold flag once for each group of units (latency
unchanged, see the plan, resets). The unpackers' and queues' own paths are the next RTL work. Synthesis now
runs without FSM extraction (Yosys stopped on an assertion while extracting the packer's round-robin
pointer), which also took it from 2,018 s to 470 s.

Not run. Clock tree, routing and hold. The target of the trial netlist (-44 ps and -50 ps) is not met.
