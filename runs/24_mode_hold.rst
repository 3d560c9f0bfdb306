Hold in every mode after routing
================================

The global route and ECO stages used to read func.sdc alone. There scan_en is held at 0, so the shift paths
from each flop's QN to the next SI were timed only by the tree stage and its shift pass, on placement
parasitics, and the capture-mode register domain on scan_clk was never repaired. The sign-off timer on
run 23's views read -212.7 to -237.8 ps of hold on scan_clk in shift mode and -3.2 ps on the register
domain in capture mode at FF (run record 14), while the route stage of runs 49 and 50 reported hold met in
func mode only.

Fix
---

OpenSTA 3.1 in this OpenROAD times several modes in one session: each mode holds its own constraints, and a
scene joins a mode with a corner's Liberty and parasitics. ``flow/scenes.tcl`` defines six scenes (func,
shift and capture at SS and FF) for both stages, and ``repair_design``, the setup pass and both hold rounds
of the global route stage, and the ECO stage's repair, see every scene at once. A hold buffer is therefore
weighed against setup in every mode that shares the path. Three traps of the tool were met on the way:

- ``set_mode`` and ``read_sdc -mode`` on a mode that already exists leave the command mode unchanged, so
  every file went into the last mode made. Each mode is read with one of its own scenes made the command
  scene (``sta::set_cmd_scene``), and path groups are looked up the same way in the reports.
- ``estimate_parasitics`` stops on an assertion when the platform's layer values were set before the
  scenes were defined.
- The port budget helper that the constraints source reads every clock arrival at a register, and in a
  session with several modes it stops on a clock that only another mode defines (``invalid command name
  "NULL"`` in shift.sdc). Each mode is therefore read alone first on the stage's input database, two
  corners loaded as before, and written out with its reference pins resolved (``flow/mode_sdc.tcl``,
  ``sdc/7_cts_MODE.sdc`` and ``sdc/9_drt_MODE.sdc``). The shared session reads those files.

On the stitched database the six scenes gave the same worst setup and hold of every clock and the same
counts of hold endpoints below 0 ps, in every mode and corner, as one session per mode on the committed
constraints.

Run 52
------

Run 52 takes run 51's synthesis and wirelength placement of commit 91455ac (placed func slack -21.3 ps on sw_clk
and -82.8 ps on dev_clk at SS) through the tree stage and shift pass of that commit (the tree builder's tree, not run 51's own trees) and the global route
stage of commit a55e0c3, outside make and at four threads. The tree stage took 11.3 minutes with 6,618 hold
buffers, and the shift pass 5.0 minutes with 911, taking shift hold from -138.1 to +5.0 ps on placement
parasitics. Each mode's constraints took 1.1 to 1.4 minutes. The global route stage took 58.2 minutes with
a peak of 10.3 GB. Its first route used 31.45% with no overflow.

.. code-block:: text

   first global route of 7_cts.odb, before repair
   hold func     SS        -6.5 ps, 2 endpoints below 0
   hold func     FF       -33.0 ps, 76 endpoints below 0
   hold shift    SS        -7.2 ps, 3 endpoints below 0
   hold shift    FF       -33.0 ps, 89 endpoints below 0
   hold capture  SS        -6.5 ps, 3 endpoints below 0
   hold capture  FF       -33.0 ps, 97 endpoints below 0

   [INFO RSZ-0046] Found 111 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 127 hold buffers.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   hold met in every mode at SS and FF

The first round left two shift endpoints at -5.0 ps at FF, which the second round mended. Setup after repair
reads -72.2 ps on sw_clk and -61.9 ps on dev_clk at SS in func and capture mode, and shift mode keeps
3,872.7 ps. No antenna violation was found.

The per-mode reports of the stage (one session per mode on the SPEF it wrote) read hold below 0 ps where
the stage's own session saw none. A session of all six scenes on the same SPEF files gave the per-mode
figures exactly, so the gap lies between the route's estimate kept in the stage and the same estimate
written and read back, not in the shared session. In the per-mode report of shift mode the reference pins
are chosen again with parasitics, and the inputs of ``u_host_rx`` then read -3.9 ps at FF.

.. list-table:: Worst hold at each scene, ps (endpoints below 0)
   :header-rows: 1

   * - scene
     - first route
     - after round 1
     - after round 2, in the stage
     - its SPEF read back
   * - func SS
     - -6.5 (2)
     - +6.0
     - +6.0
     - +6.2
   * - func FF
     - -33.0 (76)
     - 0.0
     - 0.0
     - -0.7 (10)
   * - shift SS
     - -7.2 (3)
     - +6.0
     - +6.0
     - +6.2
   * - shift FF
     - -33.0 (89)
     - -5.0 (2)
     - 0.0
     - -0.7 (10), -3.9 with the reference pins chosen again
   * - capture SS
     - -6.5 (3)
     - +6.0
     - +6.0
     - +6.2
   * - capture FF
     - -33.0 (97)
     - 0.0
     - 0.0
     - -0.7 (12)

Read back, setup is -63.5 ps on sw_clk and -46.1 ps on dev_clk at SS. Hold is therefore not met in every mode
after the global route: about a picosecond is missing at FF in each mode, and 3.9 ps on the host inputs in
shift mode.

Clock check on the final database
---------------------------------

``make signoff`` now extracts ``final.odb`` once for each corner (``make parasitics``) and passes the files
to the clock check, which fails when any clock tree net has no parasitics in them. No routed database
exists for this run, so the stage and the check were run on copies of run 52's global route database:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - no wire at all, ``make parasitics``
     - fails, ``final.odb has no routed net to extract``
   * - one net wired on M2, clock check without parasitics
     - fails, ``is routed, and no extracted parasitics were found for SS``
   * - the same, clock check with ``CLOCK_SPEF`` of ``make parasitics``
     - extraction of SS first, then fails, ``2364 of 2364 clock nets lack parasitics in final_SS.spef``
   * - the same, with placement-estimate SPEF files of every net in place of extraction
     - runs in every mode and corner, with the same insertion and skew as the check's own estimate

On that tree the check reads 416.8 ps (sw_clk) and 432.0 ps (dev_clk) of insertion in func mode at SS and
70.8 to 98.0 ps of skew, so it fails as on run 49's tree.

The ECO stage's session was run up to its first figures on the database with one wired net: the resolved
constraints of each mode, the extraction read into all six scenes, and the per-mode table, in 2.1 minutes.
With a single wire these figures carry no wire load and say nothing of the layout.

Not run: detailed routing, the ECO stage's repair and routing, extraction of a routed database, the clock
check on extracted parasitics, and ``make signoff``. The memory of the ECO stage with six scenes reading a
full extraction was not measured.
