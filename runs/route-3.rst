route-3: the first routed base and the first whole sign-off run
===============================================================

The run took the floorplan of F-2 in the design review (channels blocked but for five rows per
pin edge, MS in the two south corners, VB at the spine's south end) from synthesis to GDS and the
hand-off views, with 8 threads, in 40 minutes (detailed routing 1,609 s). The whole sign-off run
(``signoff run signoff/alness_sib.toml -j 8``) followed on the result, in 26 minutes.

Flow
----

::

   FLOORPLAN core 2492.64 x 1561.14 um, die 2523.36 x 1591.38 um
   FLOORPLAN utilization 52.9%
   placed timing at 8.039 ns   WNS +0.032 ns        at 8.333 ns   WNS +0.326 ns
   TIE 1318 high, 331 low cells for 4542 and 1675 pins, widest group 25.0 um

   after the tree (8.039 ns, estimate)
   setup  slow  WNS -0.370 ns TNS -0.563 ns
   hold   slow  WNS 0.137 ns     hold   fast  WNS 0.048 ns     hold buffers 234
   clk      slow   5328 registers, insertion delay 2.462 to 3.130 ns, mean 2.678 ns, skew 0.668 ns
   clk      slow     14 SRAM clock pins at 1.215 to 1.876 ns, lead on the register mean 0.803 to 1.464 ns

   global routing
   Total          2244304        521777           23.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4538786 um
   before repair  setup  slow  WNS -2.699 ns TNS -206.517 ns (estimate)
   after repair   setup  slow  WNS -0.289 ns, hold slow -0.050 ns, hold fast -0.015 ns, 333 hold buffers

   detailed routing   0 violations, 1 antenna net left (u_fetch.beat_data[90])

Global routing reached no overflow, which route-1 and route-2 did not. Each SRAM net now
leaves its channel at a mouth that opens onto the spine, and the logic between the columns
reaches the channels without passing round a column.

Sign-off
--------

::

   PASS  lock, design, size, bench, coverage, mutants
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   1 of 19 items passed
   OPEN  slack        38 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  sdc          19 of 21 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  record       0 of 1 items passed
   FAIL  gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
         drc, lvs, corners, parasitics, constrained, exceptions, goals:
         each only "nothing fails under the pending row: remove the row"
   figures: die_area_um2=4.0156e+06 core_area_um2=3.8914e+06 cell_area_um2=6.6893e+05
            wire_length_um=3.8512e+06 power_mw=92.773 period_ns=8.333
            setup_slack_ns=-1.7399 hold_slack_ns=-0.015163 clock_skew_ns=0.607 clock_slew_ps=540.3

DRC, LVS, routing, the supply grid, the macros, equivalence, gate-level simulation and the
crossings pass on the first routed base. What fails, with the cause read from the reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix in the next run
   * - slack, setup
     - -1.740 ns, 22 endpoints
     - ``u_ring_node.payload_address`` (``ring_clk``) to ``u_ring_node.read_value`` under the
       8 ns maximum delay of the qualified crossing. A ``nor4_1`` drives 123 fF with 3.19 ns of
       slew: the wires are longer than the global-route estimate, and nothing repaired after
       detailed routing.
     - Repair on the extracted routes (``flow/route_repair.tcl``)
   * - slack, hold
     - -0.015 ns at fast, 4 endpoints
     - scan paths into ``rb_write_data`` (SCD pins)
     - the same
   * - electrical
     - 157 slew, 233 capacitance pins at slow; 12 SRAM ``A_DIN`` slews at typical and fast
     - long nets driven by small cells and input buffers; the global-route estimate reads
       them lighter than extraction
     - the same, and 20% slew and capacitance margins in the global-route repair
   * - electrical, fanout
     - 12 on ``sram_clock_root/X`` (at most 8)
     - all 12 SRAM channel branches hang on one root buffer
     - the root drives two sets of at most 6 branches
   * - clocks, slew
     - 540 ps at typical (at most 150), 6 pins
     - registers up to 928 um from the tree buffer that drives them
     - a buffer beside each group of registers more than 350 um from their tree buffer
   * - antenna
     - 1 net, ratio 334.8 (at most 200)
     - ``u_fetch.beat_data[90]`` on Metal4, left after two antenna rounds
     - the repair stage's own antenna rounds
   * - sdc
     - scan ports in ``func``
     - the ``[[timing.port]]`` entries of the scan ports named only ``shift``
     - entries for both modes
   * - ir
     - a VSS feed point on no wire
     - the committed feed-point file held a point that the generator does not write
     - the file written again by ``scripts/feed_points.tcl``
   * - record
     - no row
     - the run was not recorded
     - the release run records

The flow's own timing at the final stage read hold at -0.391 ns, because it extracted once in a
session with both corners loaded. The repair stage and the final report now extract once and
load the result at each corner with the sign-off scaling (capacitance x1.12 slow, x0.88 fast),
and read -1.740 ns setup and -0.015 ns fast hold on this database, as sign-off did.

A trial of buffering every clock wire over 250 um (``repair_clock_nets``) added 140 buffers along
the trunks and raised the register skew after the tree from 0.67 to 1.44 ns (setup -0.94 ns), so
only the far registers get buffers.
