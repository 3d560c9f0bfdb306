Own link clock trees
====================

Run 51 places the RTL of commit 91455ac (the merged status synchronizers, register gate and drain count) on
the floorplan of runs 48 to 50, on wirelength alone, and builds the link clock trees with the project's own
builder (``flow/clock_tree.tcl``, commit 9ec22e0). Everything below is at SS with 5% OCV unless a corner is
named, on placement or global route parasitics. Stage times at eight threads: global placement 228 s,
repair and detailed placement 3,346 s, tree 720 s and shift hold 196 s, global route with repair 1,761 s.

Cause
-----

The tree builder's binary H-tree put about nine buffers of 28 ps between each controller and every register
(run record 22), so the link domains read 412 and 428 ps in func mode against the 350 ps limit, and the scan
clock reached the controllers from its north pin over an unbuffered net with a slew of 241 ps, which put
shift mode another 100 ps later. Larger or two-level clusters moved the latest sink by about 30 ps.

Fix
---

Each link domain now gets a tree of fixed depth. Its registers are split by recursive bisection on the longer
side of each group, with group sizes in proportion to the leaves they hold. The top buffer stands at the
controller, and the levels below it fan out to 2, 4, 8 and 8 nodes, each placed at the centre of its children,
down to leaves of at most 40 registers. A leaf group that spans more than 24 um is split further, up to 12
leaves a node. Each clock gate is upsized to ICGx5, drives one buffer beside it and its own subtree, and hangs
on the nearest node of the level that gives its registers the same number of cells. Each macro clock pin has
its own leaf buffer. Every clock pin has one buffer for each controller it feeds, so the scan clock pin drives
three short nets. The register domain keeps the tree builder's tree.

Trials on run 51's placement
----------------------------

Trees were built on the same ``6_dpl.odb`` and timed on placement parasitics at SS before any repair
(``checks/clock_tree`` sink latencies, percentiles over every register and macro pin).

.. list-table::
   :header-rows: 1

   * - tree
     - sw_clk func, min / median / 99% / max (ps)
     - dev_clk func, min / median / 99% / max (ps)
     - latest in shift, sw / dev (ps)
   * - tree builder, commit 91455ac
     - 319 / 351 / 389 / 417
     - 340 / 361 / 407 / 432
     - 563 / 524
   * - own, fanouts 2, 4, 8, 8, leaves of 40 (adopted)
     - 291 / 315 / 363 / 433
     - 310 / 347 / 377 / 433
     - 497 / 438
   * - own, fanouts 4, 8, 8, leaves of 80
     - 250 / 330 / 362 / 417
     - 274 / 366 / 386 / 445
     - 481 / 450

The adopted tree moves the median register 36 ps (sw_clk) and 14 ps (dev_clk) earlier, and the pre-repair
setup slack from -300.2 to -259.4 ps (sw_clk) and -343.9 to -315.7 ps (dev_clk). Its latest sinks are no
earlier, and its spread is wider.

Results of run 51
-----------------

.. code-block:: text

   6_dpl func, SS with 5% OCV, placement parasitics
   apb_clk          4122.8          0.0          0
   dev_clk           -82.8       -639.1         15      (u_e2w_queue 16 endpoints, u_e2w_pack, u_dev_tx)
   sw_clk            -21.3       -230.1         17

   7_cts func before the shift hold pass (3,782 hold buffers)
   dev_clk    slow          -32.6         23.7
   sw_clk     slow          -39.0         19.4

   first global route of 7_cts.odb, before repair
   Total         12879013       4070621           31.61%             0 /  0 /  0
   dev_clk    slow         -110.5         16.4
   dev_clk    fast          200.6        -15.4
   sw_clk     slow          -95.8         17.0
   sw_clk     fast           76.9         -5.7

   after the hold repair (the stage's own report)
   dev_clk    slow          -66.0         22.3
   sw_clk     slow          -93.6         17.0

.. list-table::
   :header-rows: 1

   * - figure
     - run 49 (tree builder)
     - run 51 (own tree)
   * - setup after the tree, sw_clk / dev_clk
     - -117.4 / -63.7 ps
     - -39.0 / -32.6 ps
   * - first global route, sw_clk / dev_clk
     - -109.0 / -129.3 ps
     - -95.8 / -110.5 ps
   * - after repair on the route, sw_clk / dev_clk
     - -83.6 / -73.7 ps
     - -93.6 / -66.0 ps
   * - hold at FF on the first route
     - -66.2 ps, 297 endpoints
     - -15.4 ps, 289 endpoints
   * - clock nets over twice their half perimeter
     - 1
     - 0
   * - route usage, overflow
     - 32.08%, none
     - 31.61%, none

The route timing reports of the three modes (``flow/route_timing.py`` on the saved route) read -44.5 ps
(sw_clk) and -63.5 ps (dev_clk) in func mode, and hold misses of -6.2 / -15.9 ps (scan_clk, SS / FF) in shift
mode and -15.9 ps (dev_clk, FF) in capture mode, which the route stage of this flow did not repair, since it
read func mode only.

The own clock check on run 51's tree (placement estimate) still fails in every link mode and corner:

.. code-block:: text

   domain    mode     corner clock      sinks  min (ps)  max (ps) skew (ps)
   sw        func     SS     sw_clk     20280     290.7     432.6     141.9
   dev       func     SS     dev_clk    16760     309.6     432.7     123.1
   sw        shift    SS     scan_clk   20280     376.6     518.4     141.8
   dev       shift    SS     scan_clk   16760     332.7     455.9     123.2
   sw        capture  SS     sw_clk     20280     318.4     460.3     141.9
   dev       capture  SS     dev_clk    16760     338.9     462.1     123.2
   register  func     SS     apb_clk      245     145.3     157.0      11.7
   SLVT cells 22649 of 231934, 9.8%

The latest sinks are the W2E queue's header staging registers behind their gate, whose group runs along the
queue macros: its leaves are long enough that repair adds two buffers on the way (``wire6309``,
``wire6310``), and the macro clock pins of the E2W queue, whose leaf buffers hang on level nodes far from the
macro column. The bulk of each domain lies between about 290 and 360 ps in func mode. Shift mode adds about
85 ps on sw_clk and 25 ps on dev_clk, the scan clock's leg from the north pin and the controller's scan gate
and merge; capture mode adds about 28 ps through the link gate and merge.

Not run or not checked
----------------------

No detailed route was run on run 51. After the route, a ``make clock-check`` started from the main checkout
with this run's folder as ``FLOW_BUILD`` re-synthesized the newer RTL into it and rebuilt its floorplan, grid
and scan stages before it was stopped, so that folder's ``synth.v`` and stages 2 to 4 no longer belong to run
51; its placement, tree and route databases were written earlier and are the ones reported here. The clock
check above was run by calling its scripts directly.
