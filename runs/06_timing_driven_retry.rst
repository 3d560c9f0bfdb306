Timing-driven global placement, second attempt
==============================================

Run 7 took run 6's scan database (commit a5cc336) through global placement with timing drive limited to two
net reweights (``-timing_driven_net_reweight_overflow {60 30}``) in place of the six of the default, to see
whether the placer could pull the widely loaded control nets together in reasonable time. Six threads.

The placer reached an overflow of 0.29 in about 30 minutes, where it began its first timing-driven pass:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 798, overflow: 0.293, keep resizer changes at: 1, HPWL: 1878253140
   [INFO RSZ-0038] Inserted 2538 buffers in 1163 nets.
         Iter   |    Area   | Removed | Inserted |   Pins
               0 |     +0.0% |       0 |        0 |    185159
           55500 |     +0.8% |    3329 |     6475 |    129659

The pass had worked through 55,500 of 185,159 pins after a further 20 minutes, so the two passes would have
taken about two hours more. The run was stopped after 53 minutes. Timing-driven placement stays out of the
flow, as after run 1 (global placement mode), and the repair after legalization remains the only timing
step before the clock tree.

Not measured. Slack after this placement, since the run did not finish.
