Run 55: the merged RTL through the padded flow
==============================================

Run 55 takes the RTL of commit 1988727 (the line unpacker's mend and the header rate mend) through the flow
of commit 6d0e6d1: wirelength placement, padded OA222x2, OA22x2 and OA211x2, the global route's layer
adjustments of commit 921817e, and worst-path reports after the first route and after repair. The netlist is
the synthesis that ``make`` had built for the same RTL in another build folder, copied with its content
stamp. Stage times at eight threads (six for placement): floorplan and grid 165 s, global placement 245 s,
repair and detailed placement 2,860 s, tree 640 s, shift hold 240 s, mode constraints 243 s, global route
and repair 5,592 s (93 minutes, 11.2 GB at most).

Placement and tree
------------------

.. code-block:: text

   6_dpl func, SS with 5% OCV, placement parasitics
   clock          WNS (ps)     TNS (ps)    failing
   dev_clk           -22.5       -104.1          9
   sw_clk            -28.9       -210.2          8
   unit                   WNS (ps)    failing
   u_e2w_queue               -28.9          8
   u_w2e_pack                -22.5          4

   7_cts func before the shift hold pass (8,848 hold buffers, 1,471 more in the shift pass)
   dev_clk    slow          -49.3         24.1
   sw_clk     slow          -53.0         20.0

Placed, both link clocks meet their targets (-44 ps on sw_clk, -50 ps on dev_clk), for the first time since
the spine. The design holds 224,740 cells after detailed placement, 53% of the core by the placer's count.

Global route
------------

The first route has no overflow (38.31%, M2 55.13%, M3 51.67% of the adjusted tracks). Repair moved setup from
-148.1 to -114.3 ps on sw_clk and from -343.8 to -138.3 ps on dev_clk at SS, and two hold rounds (998 and 14
buffers) met hold in every mode at SS and FF in the stage's own session. Check_antennas finds no violation.

.. code-block:: text

   mode     corner clock        setup (ps)    hold (ps)
   first route
   func     SS     dev_clk          -343.8       -104.8
   func     SS     sw_clk           -148.1         10.7
   func     FF     dev_clk           116.5       -153.2
   after repair_design (809 buffers in 433 nets, 126 resized)
   func     SS     dev_clk          -293.4       -107.6
   after the setup repair (549 resized, 5 buffers)
   func     SS     dev_clk          -131.8       -107.6
   func     SS     sw_clk           -114.3         10.7
   after two hold rounds
   func     SS     dev_clk          -138.3         20.3
   func     SS     sw_clk           -114.3         18.6
   hold met in every mode at SS and FF

The setup repair works on the worst endpoint only and leaves 4,090 endpoints below 0 ps (-170.8 ns of endpoint
TNS). The worst paths after repair (``reports/8_grt_paths_repaired_*.txt``) have three kinds:

- ``host_tx_ready`` to ``u_host_tx.skid_tail`` and ``tx_data`` (-114.3 ps). The input budget counts from the
  mean register arrival (367.8 ps), and these registers are clocked at 258.3 ps, so the tree's spread costs the
  path 110 ps.
- ``u_dev_handshake.drain``, ``in_reset`` and ``ptr_clear`` to registers across the east half (-131.8 ps),
  through six to ten repeaters, launched at 392.5 ps and captured at 299.9 ps.
- A synchronizer's second stage (``u_w2e_queue`` write pointer) driving 36.9 fF from an SDFHx1 with a 321 ps
  slew into the header bank's read address (-138.3 ps).

The first route reads 73 ps (sw_clk) and 222 ps (dev_clk) worse than run 53's (-75.4 and -122.0 ps), where M2
and M3 kept only a tenth back. Before repair, run 54's worst dev_clk paths (-395.2 ps) were the link
reset's fanout nets at slews up to 462 ps, which repair_design sizes.

Tree
----

The own clock check on the tree database (placement estimate, one session a mode and corner) fails as in
runs 51 and 53:

.. code-block:: text

   domain    mode     corner clock      sinks  min (ps)  max (ps) skew (ps)
   sw        func     SS     sw_clk     20309     294.4     415.7     121.3
   dev       func     SS     dev_clk    17057     308.1     425.8     117.7
   sw        shift    SS     scan_clk   20309     377.0     498.3     121.3
   dev       capture  SS     dev_clk    17057     337.2     455.0     117.8
   sw        func     FF     sw_clk     20309     203.4     319.6     116.2
   register  shift    SS     scan_clk     245     272.9     279.5       6.6
   SLVT cells 23837 of 236357, 10.1%

The latest sinks are the W2E queue's header staging registers, ``host_tx``'s read data and the E2W queue's
data macro clock pins.

Detailed route
--------------

The stage runs at 14 threads from the repaired global route, with 33.4 GB at most in its first iteration.

.. code-block:: text

   iteration        0         1         2         3         4         5
   run 55     119,505    42,333    41,381    11,651     7,429     5,972
   trial mid  113,013    35,186    34,672     8,611     5,036     3,661
   iteration        6         7         8         9        10        11
   run 55       4,695     4,087     3,669     3,150     2,543     2,050
   trial mid    2,864     2,453     1,910     1,652     1,117       858

Iteration 0 took 27 minutes, iteration 1 took 20, and later iterations about 7. The count falls more slowly
than the trial's. After iteration 5 (5,972 markers, mostly Lef58EolKeepOut and shorts on M2 to M4),
``flow/marker_map.py`` finds 84.7% of the markers in the fullest 1% of its 5 um bins, in the same two places
as the trial's: x 230 to 245 um, y 160 to 175 um, and x 105 to 110 um, y 90 to 100 um. The padding has not
cleared them. A count of the cells whose centres lie in those boxes (``flow/box_cells.py`` on 8_grt.odb):

.. code-block:: text

   box (um)               cells   cell area   signal pins per um2   OA222x2   OA22x2   OA211x2
   230-245, 160-175         846       58.6%                 18.0        292       83        57
   105-110, 90-100          156       45.1%                 17.8         61       44        10
   150-165, 100-115        1018       62.9%                 16.2          0        -         -

The third box, with no markers, is a busy register area of the W2E unpacker for comparison. By the registers
that their nets reach, the OA222x2 of the first box belong to the E2W unpacker's ``channel[1].unit`` (the
trial's cluster lay on ``channel[2]``), and those of the second to the E2W packer's choice of window entries
(``choose.sel_unit`` and ``window.win_entry``). The
global route's congestion map (``flow/congestion_png.py``) shows no bin at 80% of its tracks on M2 to M5, and
139 bins at 80% or more on M6 (95% at most), across the middle of the die, which takes both clusters in.

The stage was stopped in its thirteenth iteration, before the working session had to land, so that its
snapshots stay in the build folder (``9_drt_snapshots``), from which the stage resumes on the same global
route.

Not run or not checked
----------------------

The ECO, the final views, extraction, the clock check on extracted parasitics and the sign-off command have
not run on this layout. The RTL of commit de9c9cd, merged after this run started, changes the packer window's
read turn and response count, so run 55 cannot be signed off as the present design. The causes of the two
marker clusters are not settled: the table shows pin density only slightly above a clean busy area, and the
global route's layer use inside the boxes was not read.

