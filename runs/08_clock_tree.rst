First clock trees
=================

Run 9 took run 5's placed database (commit 122707c, stitched by ``flow/scan_stitch.py``) through the clock tree
stage ``flow/cts.tcl``: each controller placed where the longer of its legs from the link clock pin and the
north scan_clk pin, plus its reach to the farthest sink of its domain, is least, clock wires estimated on M5, a tree of SLVT BUFx16f and BUFx12f with a buffer of its own for
each macro clock pin, then setup and hold repair with propagated clocks, hold at FF included, and a second
pass for the shift paths. Insertion and skew were measured by ``make clock-check`` (one timer session for each
mode and corner).

.. list-table:: Tree trials, func mode at SS, earliest and latest sink (ps)
   :header-rows: 1

   * - trial
     - sw_clk
     - dev_clk
   * - BUFx12f and BUFx8, macros on the nearest leaf net
     - 405 / 522
     - 418 / 572
   * - BUFx16f and BUFx12f, a buffer for each macro clock pin (kept)
     - 394 / 497
     - 408 / 490
   * - as above, with a buffer at each link clock pin and clusters of 30 and 60 um
     - 545 / 827
     - 457 / 675
   * - domain clock gates upsized to ICGx4, no pin buffer
     - 393 / 496
     - 406 / 531
   * - clusters of 25 um
     - 383 / 500
     - 395 / 478

.. list-table:: Clock check of the kept tree, SS
   :header-rows: 1

   * - mode
     - sw_clk insertion (ps)
     - dev_clk insertion (ps)
   * - func
     - 486.5
     - 489.9
   * - capture
     - 519.3
     - 548.4
   * - shift
     - 511.6
     - 520.4

Skew in the link domains is 75 to 93 ps, over 80 ps in sw_clk in every mode and in dev_clk at SS. The register
domain has at most 213 ps of insertion and under 6 ps of skew. SLVT cells are 29,030 of 233,723 (12.4%). The
latest sinks are mostly the clock pins of the queue macros. The stage took 986 s for the tree and repair and
385 s for the shift pass, in 3.8 GB.

After repair, func mode at SS with placement parasitics gives sw_clk -547 ps and dev_clk -587 ps of setup slack
(the placement's own misses plus the clock skew), and hold slack of +5.9 ps and +14.6 ps at SS and +5.0 ps at
FF, for 10,878 hold buffers in func mode and 919 in the shift pass.

Diagnosis. About 110 ps of each link domain's insertion go on the route from its clock pin to its controller
(an unbuffered 150 um from the pin), and the tree below the controller's multiplexer has nine buffer levels
for about 200 ps. The 350 ps limit of the plan's clock insertion budget is not reached with one controller per
domain feeding a single tree over a die 354 um wide. Shorter trees need the controllers nearer the middle of
their sinks, or the link clock pins moved toward them.

Not run. Routing parasitics, so the figures above are from placement estimates. The scan_out paths of this
database still read as failing in func mode, because the scan_out gates and the scan_in case analysis came in
later commits.

Global routing
--------------

Run 10 took run 9's database into ``flow/global_route.tcl``. With layer adjustments of 0.45 on M2, 0.3 on M3
and 0.25 above, and then 0.25 on every layer, the router still had overflow after its first pass and needed
about three minutes for each further pass, so both tries were stopped. With 0.1 on every layer the first route
took 20 to 23 minutes:

.. code-block:: text

   overflow 948: M6 678, M4 248, M2 18, M5 4
   all at x 160 to 220 um, y 0 to 140 um

which is the south end of the macro spine, between the queue columns. repair_design on the routing estimate
made no progress in 20 minutes and was taken out of the script, and the hold repair that followed (3,744
endpoints, worst -220 ps at an SI pin, against +5 ps with placement estimates after the tree) had not finished
after 40 minutes and was stopped. The stage peaked at about 6.2 GB.

Diagnosis. The congestion sits where the queue columns meet the packers and unpackers, so it is a floorplan
matter (channel width between the columns, the spine's crossings on M6) rather than one of router settings.
Detailed routing, fill and the GDS of the full design were not run; the back-end stages have run from clock
tree to GDS only on a 3,100-cell stand-in with the same controllers, clock gates and a pair of register
files, where detailed routing ended with no DRC marker.
