Mended RTL through the tree
===========================

Run 53 takes the RTL of commit f7b2869 (the snoop order, reset, credit wait and latency mends) through the
flow of commit 9ec22e0 to the tree, and on through the global route stage of commit d54f89f, which repairs
hold in all three modes. Placement is on wirelength alone, at eight threads. Stage times: synthesis 306 s,
global placement 189 s, repair and detailed placement 2,793 s, tree 681 s and shift hold 195 s.

.. code-block:: text

   6_dpl func, SS with 5% OCV, placement parasitics
   apb_clk          4088.8          0.0          0
   dev_clk           -78.2       -946.7         33
   sw_clk            -42.3       -265.1          7
   unit                   WNS (ps)    failing
   u_dev_tx                  -78.2         10
   u_e2w_unpack              -61.1         22
   u_e2w_queue               -42.3          7

   congestion estimate: 26.96%, no overflow
   density: west half 62.1%, east half 61.7%, east band 62.2%

   7_cts func before the shift hold pass (8,841 hold buffers, then 855 in the shift pass)
   dev_clk    slow          -32.4         19.8
   sw_clk     slow          -35.9         18.9

Placed sw_clk meets its -44 ps target, and dev_clk misses its -50 ps target by 28 ps, in ``dev_tx`` and the
E2W unpacker, where run 51 on the earlier RTL missed by 33 ps in the E2W queue. The tree stage leaves both
link clocks within 36 ps, as in run 51 (-39.0 and -32.6 ps). It inserted 8,841 hold buffers against 3,782 in
run 51, which was not looked into.

The own clock check on run 53's tree (placement estimate) fails in every link mode:

.. code-block:: text

   domain    mode     corner clock      sinks  min (ps)  max (ps) skew (ps)
   sw        func     SS     sw_clk     20304     290.3     395.6     105.3
   dev       func     SS     dev_clk    17052     302.3     427.1     124.8
   sw        shift    SS     scan_clk   20304     375.5     480.9     105.4
   dev       shift    SS     scan_clk   17052     319.9     444.7     124.8
   sw        capture  SS     sw_clk     20304     318.0     423.3     105.3
   dev       capture  SS     dev_clk    17052     334.1     458.9     124.8
   register  func     SS     apb_clk      245     138.0     146.3       8.3
   SLVT cells 26427 of 234193, 11.3%

The latest dev_clk sinks are again the E2W queue's macro clock pins, and the latest sw_clk sink is now a
``host_tx`` register.

The first global route (stage of commit d54f89f, every mode loaded) has no overflow:

.. code-block:: text

   Total         12877279       4144049           32.18%             0 /  0 /  0
   mode     corner clock        setup (ps)    hold (ps)
   func     SS     dev_clk          -122.0          4.7
   func     SS     sw_clk            -75.4         10.1
   func     FF     dev_clk           205.7        -49.4
   shift    SS     scan_clk         3662.6        -48.6
   capture  SS     sw_clk            -77.7         10.1
   hold func     FF       -49.4 ps, 422 endpoints below 0
   hold shift    SS       -48.6 ps, 51 endpoints below 0
   hold shift    FF       -49.4 ps, 692 endpoints below 0
   hold capture  FF       -49.4 ps, 452 endpoints below 0

Against run 51 (-95.8 / -110.5 ps) the first route is 20 ps better on sw_clk and 12 ps worse on dev_clk.

Not run or not checked
----------------------

Repair on the route's parasitics was still running when this record was written, so no figure after repair
is given. Detailed routing, the ECO, the final
views, extraction and the sign-off command have not run on this RTL, nor have the scan shift, controller and
four-state simulations on its netlist.
