Clock tree trials
=================

Run 13 took run 5's stitched placement (commit 122707c) through copies of the clock tree stage that stop
before setup repair, to find where the link domains' insertion goes. Each tree was measured by the clock
check's own script in a timer session of its own, func mode at SS with placement parasitics and clock wires
estimated on M5, together with a trace of the latest and earliest sink.

The committed stage reached the latest sw_clk sink like this:

.. code-block:: text

   u_w2e_queue.hdr_bank\[1\].ram.gen_macro\[1\].macro/wclk      486.5
   clkbuf_macro_0/Y                                 482.9  net hpwl   3.2 fanout 1
   clkbuf_7_94__f_sw_domain_clk_regs/Y              370.6  net hpwl 175.7 fanout 8
     ... six more BUFx16f levels ...
   u_occ_sw.mode_mux.mux/Y                          158.3
   clkbuf_0_sw_clk/Y                                106.4  net hpwl   3.7 fanout 2
   port net sw_clk hpwl 134.1

Four causes stood out. The port's driving cell drove the 134 um to the controller alone, because the tree
builder put its two buffers for the pin net beside the controller. The builder's latency balancing (CTS-0033)
added 22 and 24 delay buffers. Each domain clock gate hung on a leaf net, so its flops came as many levels
late as its own subtree was deep. Each macro buffer hung on a leaf's input net, and several macros shared one
net of up to 176 um.

.. list-table:: Trials, func at SS, earliest and latest sink (ps)
   :header-rows: 1

   * - trial
     - change
     - sw_clk
     - dev_clk
     - tree buffers
   * - t00
     - stage as committed
     - 393.2 / 486.5
     - 406.6 / 489.9
     - 2,218
   * - t01
     - BUFx16f at each link clock pin
     - 583.3 / 879.7
     - 478.5 / 653.3
     - 2,218
   * - t03
     - t00 with ``-no_insertion_delay``
     - 362.7 / 556.2
     - 374.5 / 545.5
     - 2,215
   * - t04
     - t03 and the pin buffer
     - 345.2 / 729.2
     - 368.6 / 662.6
     - 2,214
   * - t06
     - t04 without the builder's pin net buffers, clock gates moved up the tree
     - 309.2 / 401.3
     - 331.8 / 423.2
     - 2,214
   * - t07
     - t06, macro buffers beside their leaf
     - 309.2 / 402.4
     - 331.8 / 420.7
     - 2,214
   * - t08
     - t07, clusters of 30 sinks within 60 um
     - 309.6 / 386.9
     - 316.8 / 402.5
     - 1,357
   * - t09
     - t07, macro buffers fed one level above the leaves
     - 302.6 / 401.1
     - 328.0 / 413.8
     - 2,214
   * - t10 (kept)
     - t08 and t09
     - 304.0 / 390.4
     - 301.6 / 387.7
     - 1,357
   * - t11
     - t10 with clusters of 40 within 80 um
     - 283.3 / 409.2
     - 299.1 / 391.1
     - 1,034

In t01 the balancer put a chain of at least eleven delay buffers ahead of the whole sw register tree, so
every sink moved about 200 ps later and the pin buffer could not be judged. ``-delay_buffer_derate 0`` did not
stop the balancer in this build (22 and 24 delay buffers again), so that trial was stopped unmeasured. Only
``-no_insertion_delay`` turns the balancing off. Without it the gates join the tree as ordinary sinks, and
their flops fell up to 556 ps (t03) until each gate was moved to the net whose depth makes its flops as deep
as the free ones, beside its subtree's root buffer (t06). The pin buffer took 16 ps off the controller
output, and removing the builder's buffers on the pin net, so that the pin buffer drives the controller
directly, took another 37 ps. A macro buffer beside its leaf changed nothing, because the leaves beside the
macro columns sit on level nets of 80 to 135 um. Fed one level up, the macro pins moved into the flops' range.

``flow/cts.tcl`` now builds t10. Measured the same way on that database, before repair:

.. list-table:: Kept tree, SS, earliest and latest sink (ps)
   :header-rows: 1

   * - mode
     - sw_clk
     - dev_clk
     - skew (ps)
     - committed stage after repair, latest (ps)
   * - func
     - 304.0 / 390.4
     - 301.6 / 387.7
     - 86.4, 86.1
     - 486.5 / 489.9
   * - capture
     - 332.8 / 419.2
     - 331.2 / 417.2
     - 86.4, 86.0
     - 519.3 / 548.4
   * - shift
     - 387.2 / 473.6
     - 379.0 / 465.0
     - 86.4, 86.0
     - 511.6 / 520.4

The kept tree is about 100 ps earlier but still misses 350 ps and 80 ps in every mode. SLVT cells stay at
12.4%. What is left is a level-6 net of 100 um with 13 loads feeding the far south-east corner of the sw
domain (90 ps from that buffer to the leaf), the E2W data gate's subtree with a 152 um net in dev, and the
dev mode multiplexer (AO22x2) driving 45 um to its root buffer (38 ps). In shift mode the scan_clk port
drives 81 um and the builder's second buffer 130 um to the controller, the pattern the link pins had before
their buffer, so the shift pass (``flow/shift_mode.py``) needs a pin buffer too.

Not run. Setup and hold repair with the new stage, TT and FF, and the clock pin slew of the larger clusters
against the 60 ps limit at typical. The shift tree was built before repair, whereas the flow builds it after
repair. The gate placement counts levels rather than measuring delay. Run 12 used the committed stage of
commit cd5eb79, not this one.

Run 16: the kept tree with repair
---------------------------------

Run 16 took run 12's detailed placement (commit cd5eb79) through the clock tree stage and the shift pass of
commit a92c401 (unchanged since), which build t10, with setup and hold repair as in the flow. The clock check then measured the
repaired database (``make clock-check``), with wires estimated from placement.

.. list-table:: Run 12's tree against run 16's, SS, earliest and latest sink (ps), skew (ps)
   :header-rows: 1

   * - mode
     - run 12, sw_clk
     - run 12, dev_clk
     - run 16, sw_clk
     - run 16, dev_clk
   * - func
     - 398.6 / 489.6, 91.0
     - 440.6 / 539.0, 98.4
     - 292.1 / 363.7, 71.6
     - 344.9 / 458.8, 113.9
   * - capture
     - up to 596
     - up to 598.7
     - 321.7 / 393.3, 71.6
     - 376.7 / 490.6, 113.9
   * - shift
     - not kept
     - not kept
     - 379.4 / 451.0, 71.6
     - 406.4 / 520.4, 114.0

At TT the sw_clk domain meets both limits in func and capture mode (289.8 and 311.0 ps, skew 56.5 ps), and
at FF in every mode. The dev_clk domain misses skew in every mode and corner, and its latest sink is always a
write clock pin of the E2W queue's header bank 0 (``u_e2w_queue.hdr_bank[0].ram.gen_macro[0].macro/wclk``).
The macro report shows why: one upper buffer feeds the write clocks of the whole E2W column, and the bank 0
pin lies 132 um from it.

.. code-block:: text

   dev  u_e2w_queue.hdr_bank\[1\].ram.gen_macro\[1\].macro/wclk  clkbuf_6_0_0_dev_domain_clk   42.2 um
   dev  u_e2w_queue.hdr_bank\[0\].ram.gen_macro\[1\].macro/wclk  clkbuf_6_0_0_dev_domain_clk  102.2 um
   dev  u_e2w_queue.hdr_bank\[0\].ram.gen_macro\[0\].macro/wclk  clkbuf_6_0_0_dev_domain_clk  132.2 um

Repair after the tree left -228.6 ps on sw_clk and -188.8 ps on dev_clk at SS (run 12: -216.0 and -182.6)
and +5.0 ps of hold at FF, for 6,301 hold buffers and 694 more in the shift pass (run 12: 11,018 and 1,447).
The SLVT share is 11.1%. The stage took 22.9 minutes and the shift pass 8.9, with 4.2 GB at most.

Not run. Global and detailed routing on this tree. A macro column far from every dev_clk flop needs a buffer
of its own near the column, which the stage does not place yet.

Run 19 placed each macro clock buffer whose pin lies over 60 um from its feeding buffer halfway between the
two, on run 12's placement with repair, to bring the E2W header bank write clocks into the flops' range. It
moved them, but the latest dev_clk sink at SS in func mode was then a flop of the E2W unpacker's write data
(``u_e2w_unpack.dat_wr_data[152]``) at 460.5 ps, against 458.8 ps for the bank pin before, and the earliest
stayed the device replay buffer's clock pin at 344.9 ps. The dev_clk tree itself reaches that corner late, so
the change was not kept. It also added 514 hold buffers.
