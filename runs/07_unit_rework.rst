Unpacker, queue and reset rework at placement
=============================================

Run 8 took commit 4974b32 (the packer of run 6, one reset copy per unit group, the unpacker's copied rollback
and commit controls, and the queue's prepared pointer compares) through synthesis and global placement, then
through the stitch stage and detailed placement of commit 4f19abe. Each rework had been judged on its unit
placed alone, where the unpacker went from -357 ps to -67 ps after repair_design and the queue from -83 ps to
+206 ps. The packer of commit d939119, which came later, is not in this run.

.. list-table:: Worst slack by unit after repair (ps), func mode, SS with 5% OCV
   :header-rows: 1

   * - unit
     - run 6
     - run 8
   * - ``u_w2e_pack``
     - -285
     - -423
   * - ``u_e2w_pack``
     - -278
     - -377
   * - ``u_e2w_queue``
     - -279
     - -369
   * - ``u_e2w_unpack``
     - -225
     - -346
   * - ``u_w2e_queue``
     - -324
     - -345
   * - ``u_w2e_unpack``
     - -290
     - -330
   * - ``u_host_tx``
     - -268
     - -283
   * - ``u_host_rx``
     - -178
     - -196
   * - ``u_dev_tx``
     - -189
     - -53
   * - ``u_dev_rx``
     - -164
     - met

.. list-table:: Per clock
   :header-rows: 1

   * - run
     - sw_clk WNS / TNS / failing
     - dev_clk WNS / TNS / failing
     - cells after synthesis / after repair
   * - 6
     - -290 ps / -1,095 ns / 9,361
     - -324 ps / -261 ns / 2,381
     - 202,713 / 207,029
   * - 8
     - -377 ps / -867 ns / 7,077
     - -423 ps / -253 ns / 1,704
     - 211,968 / 218,092

The failing endpoints fell by a quarter and the total negative slack by a fifth, and the reset chains are gone
from the worst paths, but the worst slack of every reworked unit got worse. The worst paths are now long
runs of small logic cells joined by long wires and repair buffers, for example in the packer:

.. code-block:: text

   u_w2e_pack.window.win_valid[4]         65 ps
   ... OR5x1 at the end of a 31 fF wire    415 ps
   ... 14 rebuffer and wire buffers ...
   u_w2e_pack.window.charge[14]/D         1363 ps     slack -423 ps

and from the packer's read request into the queue's read-valid register (-330 ps), a path between units that
neither unit placed alone contains. Detailed placement with repair took 2,313 s (2.0 GB).

Diagnosis. The units' own depth is no longer the main cause. The global placement ignores timing, so the
cells of one control cone spread over tens of microns, and repair then strings buffers along the wire. The
placed slack of this design follows the placement more than the logic depth, and unit-level margins of up to
+200 ps did not survive it.

Not run. Timing-driven placement of this netlist (see run 7 for why), clock tree, routing. The target of the
trial netlist (-44 ps and -50 ps) is not met.
