Window paths
============

Run 43 left sw_clk at -126.6 ps after detailed placement. Its three worst start points all lead through the
E2W packer's window:

.. code-block:: text

   -126.6 ps  window.win_valid        -> window.charge             97 endpoints
   -124.6 ps  header write_sync stage2 -> window.charge            19 endpoints
    -70.0 ps  window.issue_ptr        -> header bank ren_in        40 endpoints

The first two meet in one gate. The response channel's empty term ORs the window's valid bits by channel
and compares the synchronized write pointers, after their select, with the read pointers, and it feeds the
snoop release, the take decision and the charge. The third runs through the read choice, a search from the
read turn over the five channels that synthesis built as a chain of twelve AND-OR gates (298 ps to 601 ps on
the path), and then to the read enable of the header bank macro.

Change
------

Commit f86d091 changes three terms of the window, each computed as before cycle for cycle:

* Channel holding is found a cycle early. A register per channel keeps the places that stay valid past the
  cycle, and a place filled in the cycle carries heads in its channel's charge, so a channel is held when it
  is kept or charged.
* The response channel's empty term compares the write pointers by prepared position and picks the result
  by the synchronizer's hit, as the read issue has done since commit ee59ffe.
* The read choice is one-hot. A channel is chosen when it is eligible and no eligible channel comes before it
  in the turn's order, a mask from the turn register. With no read the row addresses read as zero.

An assertion compares each new term with the old form in every bench run. Each was seen to fire on a broken
copy, in the ``credit_stall`` run: the kept places without the freed term, the empty term with bank 0 read
against bank 1's pointer, and the turn order reversed.

Checks on f86d091:

.. list-table::
   :header-rows: 1

   * - check
     - 03981d2 (run 43)
     - f86d091
   * - bench (``signoff run --only lock,design,bench``)
     - 18 of 18
     - 18 of 18, the same figures
   * - workload seeds 1 to 500 (``make seed-sweep``)
     - 486 pass
     - 486 pass, every run's output the same line for line
   * - internal checks and broken copies
     - 12 of 12, four stopped
     - 12 of 12, four stopped
   * - mutants (``signoff run --only mutants -j 6``)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same four survivors
   * - coverage
     - 99.3% lines, 98.2% branches
     - 99.3% (2,334 of 2,351), 98.2% (1,087 of 1,107)

``make netlist-timing`` times the synthesized netlist on the floorplan database with pin loads only, as a
measure of logic depth before placement:

.. code-block:: text

   03981d2  sw_clk -54.0 ps, 17 failing   issue_ptr -54.0 (67 within 30 ps), win_valid +4.9, charge +28.4
            dev_clk +90.6 ps
   f86d091  sw_clk  +5.6 ps, 0 failing    charge +5.6, issue_ptr +15.9, credit_take +19.9, win_valid +26.2
            dev_clk +116.6 ps

Run 44: ``make place`` of f86d091
---------------------------------

Run 44 is ``make place`` of commit f86d091 in a clean clone on a fresh build folder, beside the checks
above. Synthesis gives 214,708 cells (run 43: 214,520). Timing-driven global placement took 8,549 s, its net
reweight again logged only at overflow 0.244, and the legalized half-perimeter wirelength is 1,823,384 um
(run 43: 1,823,525 um).

Repair starts from -430.5 ps with 1,891 violating endpoints, against -493.6 ps and 4,068 in run 43 and
-393.5 ps and 2,645 in run 38 (``6_dpl.log``):

.. code-block:: text

   [INFO RSZ-0094] Found 1891 endpoints with setup violations.
          0* | ... | -430.489 |  -284960.5 |  -118025.8 |   1891 | u_e2w_pack.window.hdr_rptr\[17\]$_SDFFE_PP0P_/D

The failing endpoints of the stitched database by start point (``find_timing_paths`` in func mode, one path
per endpoint, before repair):

.. code-block:: text

   run 43, 03981d2 (3,854 endpoints)                 run 44, f86d091 (1,982 endpoints)
   -493.6  126  window.charge                        -430.5  611  window.read2_channel
   -366.2   81  header write_sync reach_gray         -335.8   58  window.read1_valid
   -352.7  203  window.win_valid                     -225.1    3  header write_sync stage2
   -336.1    4  window.read2_valid                   -211.0   22  window.issue_ptr
   -230.1   94  w2e_queue.hdr_rd_data                -178.5  110  w2e window.read2_bank
   -181.2  265  dev_handshake.drain                  -176.8  102  window.win_valid
   -113.5   83  window.read2_channel                 -133.8  515  w2e_unpack undo (dev_clk)

The window's valid bits, charge registers and synchronizers fall back as the change intended. The arriving
channel register (``read2_channel``) now leads, since it selects the arriving channel's terms throughout the
take decision. Before repair its worst path passes an AND2 that drives 25 fF with 206 ps of slew and an AND3
of 162 ps, drive that repair normally buys back.

The run did not reach a placed figure. The first repair round took 2 hours 12 minutes, where run 43's whole
repair stage with three rounds took 2 hours 38 minutes; a stack sample during it showed the unbuffering move,
estimating slews after a buffer removal and sorting vertices by level. It ended at -186.9 ps with 780
violating endpoints, its worst the read enable of the E2W header bank 0 macro:

.. code-block:: text

   final |  29 |  1525 |  119 |  1 |  90 | +0.0% | -186.866 | -208761.0 | -26670.7 |  780 | u_e2w_queue.hdr_bank\[0\].ram.gen_macro\[0\].macro/ren_in
   repair round 1: worst slack -186.86641198034732

Run 43's first round had reached -154.3 ps with 2,036 endpoints and run 38's -110.2 ps, so the change leaves
far fewer failing endpoints but a worse worst path after one round. The second round was still running when
the working session had to land, and the run was stopped there, so run 44 gives no detailed placement slack,
cell count or congestion estimate.

Not run: the placed timing of f86d091, its congestion estimate and picture, and a second placement of
either commit to measure the placer's spread. The netlist timing and the repair start are the only timing
figures of this change.
