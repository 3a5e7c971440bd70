exp-1: wider RB and CB channels, judged at global routing
=========================================================

This trial tests the fix that route-1 points to, on a copy of the flow that is not committed.
The RB and CB channels were widened from 80 to 130 um and the north band narrowed from 200 to
120 um, with the VB and MS channels kept at 80 um, so that the core keeps the size that 53%
utilization gives. The flow ran from synthesis to global routing with 8 threads. The committed
flow keeps the plan's 80 um until the change has been reviewed.

::

   FLOORPLAN macro columns and spine need 2473.4 x 1542.9 um
   FLOORPLAN core 2492.64 x 1561.14 um, die 2523.36 x 1591.38 um
   FLOORPLAN utilization 52.9%

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          290972        105691           36.32%             0 /  1 /  1
   Metal3          727877        238870           32.82%             1 /  0 /  1
   Total          2240567        541764           24.18%             1 /  1 /  2
   [INFO GRT-0018] Total wirelength: 4715935 um

   after the tree   setup slow WNS -0.283 ns, hold slow +0.181 ns, hold fast +0.043 ns, 215 hold buffers
   global routing   setup slow WNS -4.607 ns TNS -1523.344 ns (estimate, before repair)

Overflow fell from 8,389 to 2, one routing cell at the MS channel's west mouth and one at the
spine's edge beside the CB column. The wider channels therefore carry the SRAM nets. The
estimated setup at global routing is still far off, and the wirelength (4.72 m) is close to
route-1's, so long routes remain that this run did not explain. The next run reads those paths
and the congestion map before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RB and CB channel
     - North band
     - Overflow
     - Wirelength
   * - route-1
     - 80 um
     - 200 um
     - 8,389
     - 4.84 m
   * - exp-1
     - 130 um
     - 120 um
     - 2
     - 4.72 m
