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
