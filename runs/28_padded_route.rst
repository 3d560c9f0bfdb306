Run 54: padded muxes and the new layer adjustments
==================================================

Run 54 takes the RTL of commit ced75a2 (the line unpacker's mend, without the header rate mend of 228085a)
through the flow of commit d62554e: global placement on wirelength, the global route's layer adjustments of
commit 921817e (a third of M2 and M3, a fifth of M4 kept back) and one free site on each side of every
OA222x2, OA22x2 and OA211x2 (``flow/padding.tcl``). Stage times at eight threads, beside the route trial of
run record 27: synthesis 310 s, global placement 169 s, repair and detailed placement 1,855 s (2,828 s in run
53), tree 655 s and shift hold 181 s.

Placement and tree
------------------

.. code-block:: text

   6_dpl func, SS with 5% OCV, placement parasitics
   clock          WNS (ps)     TNS (ps)    failing
   dev_clk           -13.4        -22.2          2
   sw_clk            -51.4       -419.7          9
   unit                   WNS (ps)    failing
   u_e2w_queue               -51.4         11

   density: west half 62.2%, east half 61.5%, east band 61.8%

   7_cts func before the shift hold pass (9,167 hold buffers)
   dev_clk    slow          -38.3         24.3
   sw_clk     slow          -40.7         20.6

Placed dev_clk meets its -50 ps target, where run 53 missed it by 28 ps in ``dev_tx`` and the E2W unpacker,
and sw_clk misses its -44 ps target by 7 ps, in the E2W queue. The floorplan check passes on the padded
placement (``make floorplan-check`` and its negative case).

First global route
------------------

.. code-block:: text

   Total         11279779       4328083           38.37%             0 /  0 /  0
   M2 54.95%, M3 52.16%, M4 50.58%, M5 32.14%, M6 35.29%, M7 10.76% of the adjusted tracks
   mode     corner clock        setup (ps)    hold (ps)
   func     SS     dev_clk          -395.2        -48.5
   func     SS     sw_clk           -148.2         -9.9
   func     FF     dev_clk            -0.8        -65.1
   func     FF     sw_clk             98.6        -31.5
   hold func     FF       -65.1 ps, 833 endpoints below 0

The first route has no overflow, but setup on dev_clk is 271 ps worse than run 53's first route, more than
the 167 ps that the same adjustments cost in the route trial without the padding. The stage reported slack
by scene only, and a session with the stage's guides read back (``read_guides``) cannot estimate parasitics
from them, so the worst paths were read from a route trial of the same tree with the same adjustments
(``flow/route_trial.tcl``, trial paths54, 41.6 minutes at four threads), whose first route gives the same
slack in every scene. Its worst dev_clk paths run from ``u_dev_handshake.in_reset`` and ``ptr_clear`` to the
E2W unpacker's ``balance[6].committed`` and the W2E packer's ``dat_rptr``, through fanout buffers whose
routed loads give slews up to 462 ps, which is repair_design's work. The worst sw_clk paths run from the E2W
packer's ``sel_row[13]`` to ``u_host_tx.send_data``, launched 86 ps after their capture clock. The repair was
stopped with the working session, so run 54 has no repaired route.

Not run or not checked
----------------------

The global route's repair, the detailed route, the ECO, the final views, extraction, the clock check on
extracted parasitics and the sign-off command have not run on this RTL. The own clock check was not run on
run 54's tree. The RTL of 228085a, which the layout must carry, differs from run 54's in the transmitters'
close and the gather's seal.
