route-1: clock tree and global routing on the first floorplan
=============================================================

The run took placed-1's database through scan stitching, the clock tree, timing repair after the
tree and global routing, with 8 threads. It stopped at global routing.

Clock tree and repair
---------------------

::

   setup  slow  WNS -0.058 ns TNS -0.058 ns      (8.039 ns)
   hold   slow  WNS  0.064 ns
   hold   fast  WNS  0.041 ns
   clk      slow   5328 registers, insertion delay 2.350 to 2.838 ns, mean 2.595 ns, skew 0.488 ns
   clk      slow     14 SRAM clock pins at 1.084 to 1.585 ns, lead on the register mean 1.010 to 1.511 ns
   hold buffers 143

The SRAM clock pins have their own branch of 37 buffers, with the same number of stages to each
channel, and lead the register tree by about 1.0 ns as planned. Insertion delay is high because
the tree builder delays the free branches to match the gated ones.

Global routing
--------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2226591        548082           24.62%            16 / 12 / 8389
   [INFO GRT-0018] Total wirelength: 4843828 um
   GLOBAL ROUTE 6812 routing cells with overflow

Usage is low overall, and the overflow sits in two places: at the mouths of the channels between
the RB strips and between the CB strips, and over those SRAMs, in routing cells with no capacity
in the direction used. About 320 nets leave each RB channel and about 285 each CB channel. An
80 um channel passes about 360 horizontal tracks on Metal3 and Metal5, and the SRAM pins' own
nets need about 280 of them, before the channel's cells wire among themselves. With the mouths
full, the router sends nets straight across the SRAMs, where Metal1 to Metal4 are blocked and no
vertical layer is left. The detours give 4.84 m of wire against 2.95 m of placed wirelength, and
an estimated setup of -7.88 ns.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow
     - Note
   * - Metal2 0.65, Metal3 0.5, above 0.15
     - about 14,600
     - 80% vertical, over the SRAMs
   * - Metal2 0.5, Metal3 and above 0.15
     - 4,648
     - probe without pin access
   * - Metal3 and Metal5 at 0.05
     - 1,648
     - probe
   * - The same with the channels at 0
     - 8,377
     - a region adjustment adds to the layer's
   * - Metal1 as a signal layer too
     - 787
     - probe, setup -5.09 ns on Metal1's resistance
   * - Metal3 and Metal5 at 0.05, pin access, 20 iterations
     - 8,389
     - the stage as committed
   * - 35% density in the channels
     - not routed
     - detailed placement failed on 208 cells (DPL-0036)

The cause is the channel width that the plan fixed at 80 um, not a setting, so the global route
stage now stops when overflow is left. The fix is a floorplan change: wider RB and CB channels,
taking height from the 200 um north band, which placed-1 left nearly empty, and from the 450 um
free below the CB column. That changes the plan's floorplan and needs its own review before the
next run.

Not run
-------

Detailed routing, antenna repair, fill, the final database, GDS, the hand-off views and the
sign-off run. Repair at global routing was skipped because the estimate follows detours.
