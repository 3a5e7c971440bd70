Runs
====

One row per run of the flow that decided something. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and the locked uncertainties. Placement-stage figures use estimated
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Period (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placed-1
     - Detailed placement
     - 8.039
     - -0.150
     - -0.289
     - not timed (no tree)
     - not routed
     - not routed
     - 561,898
     - :doc:`placed-1`
   * - placed-1
     - Detailed placement
     - 8.333
     - +0.144
     - 0
     - not timed (no tree)
     - not routed
     - not routed
     - 561,898
     - :doc:`placed-1`
   * - route-1
     - Clock tree
     - 8.039
     - -0.058
     - -0.058
     - +0.064 slow, +0.041 fast
     - not routed
     - not routed
     - not measured
     - :doc:`route-1`
   * - route-1
     - Global routing (stopped)
     - 8.039
     - -7.88 (detours)
     - not read
     - not read
     - 8,389
     - not routed
     - not measured
     - :doc:`route-1`
   * - exp-1
     - Global routing (trial floorplan)
     - 8.039
     - -4.607 (estimate)
     - -1523.3 (estimate)
     - +0.181 slow, +0.043 fast after the tree
     - 2
     - not routed
     - not measured
     - :doc:`exp-1`
   * - route-2
     - Global routing (stopped)
     - 8.039
     - not read
     - not read
     - not read
     - 7,746
     - not routed
     - not measured
     - :doc:`route-2`
   * - exp-2
     - Global routing (trial, legalization stopped)
     - 8.039
     - -0.366 (after the tree)
     - not read
     - not read
     - 0
     - not routed
     - not measured
     - :doc:`exp-2`
   * - route-3
     - GDS and whole sign-off run
     - 8.333 (sign-off)
     - -1.740
     - -6.676
     - +0.091 slow, -0.015 fast
     - 0
     - 0
     - 668,933
     - :doc:`route-3`
   * - route-4
     - GDS and whole sign-off run
     - 8.333 (sign-off)
     - -0.319
     - -1.333
     - +0.049 (worst of both corners)
     - 0
     - 0 by the router; 9,739 minimum-area and 5 other routing-rule misses at sign-off
     - 677,668
     - :doc:`route-4`
   * - route-5
     - GDS and whole sign-off run
     - 8.333 (sign-off)
     - -0.115
     - -0.179
     - +0.041 (worst of both corners)
     - 0
     - 0 by the router; 9,733 minimum-area and 2 other routing-rule misses at sign-off
     - 677,488
     - :doc:`route-5`
   * - route-6
     - GDS and whole sign-off run
     - 8.333 (sign-off)
     - +0.202
     - 0
     - +0.058 slow, +0.048 fast
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - 681,764
     - :doc:`route-6`
   * - route-7 (first try)
     - Global routing (stopped)
     - 8.039
     - not read
     - not read
     - not read
     - 4,829 (over RB banks 0 and 1)
     - not routed
     - not measured
     - :doc:`route-7`
   * - route-7
     - GDS and whole sign-off run
     - 8.333 (sign-off)
     - +0.166
     - 0
     - +0.016 slow, +0.043 fast
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - 716,401
     - :doc:`route-7`
   * - route-7 with the fix stage
     - GDS and whole sign-off run
     - 8.333 (sign-off)
     - +0.161
     - 0
     - +0.077 slow, +0.051 fast
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - 716,581
     - :doc:`route-7`
   * - eco-try-1
     - Two ECO rounds on route-6, GDS, sign-off checks
     - 8.039 (sign-off)
     - -0.035
     - -0.848
     - +0.053 slow and fast
     - 0
     - 0 (router and the kit's DRC deck)
     - not measured
     - :doc:`eco-try-1`
   * - eco-try-2
     - Two ECO rounds on route-7, GDS
     - 8.039 (flow)
     - -0.133
     - -6.626
     - +0.077 slow, +0.051 fast
     - 0
     - 0 (router)
     - not measured
     - :doc:`eco-try-2`
   * - route-8
     - GDS and whole sign-off run (not recorded)
     - 8.333 (sign-off)
     - +0.179
     - 0
     - +0.102 slow, +0.011 fast
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - 720,237
     - :doc:`route-8`
   * - route-9
     - GDS and whole sign-off run (lock not run, not recorded)
     - 8.333 (sign-off)
     - -0.035
     - not kept
     - +0.171 slow, +0.039 fast (flow)
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - not kept
     - :doc:`route-9`
   * - route-10
     - GDS and whole sign-off run (recorded)
     - 8.333 (sign-off)
     - +0.036
     - 0
     - +0.060 slow, +0.034 fast
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - 719,571
     - :doc:`route-10`
   * - route-10 at 8.039
     - sign-off timing only
     - 8.039 (sign-off)
     - -0.258
     - -23.08
     - +0.060 slow, +0.034 fast
     - 
     - 
     - 719,571
     - :doc:`route-10`
   * - eco-1
     - Five ECO rounds on route-10, GDS and whole sign-off run (recorded)
     - 8.039 (sign-off)
     - +0.097
     - 0
     - +0.060 slow, +0.033 fast
     - 0
     - 0 (router, routing rules and the kit's DRC deck)
     - 716,233
     - :doc:`eco-1`
   * - release-1.0.1
     - ``make signoff`` in one command from a clean checkout of ``ba99b8b``: both revisions, all own checks, both sign-off configurations
     - 8.333 and 8.039 (sign-off)
     - +0.036 and +0.097
     - 0
     - +0.034 and +0.033 (fast)
     - 0
     - 0
     - 719,571 and 716,233
     - :doc:`release-1.0.1`
   * - clock-study-1
     - Clock tree stage and global-route probe of tree variants on route-10's stitched database
     - 8.039
     - not timed
     - not timed
     - not timed
     - 0 after layer assignment (c10)
     - not routed
     - 
     - :doc:`clock-study-1`
   * - route-11
     - Whole flow of ``8a96661`` from a clean clone (``make signoff``, 8 threads); stopped in the ECO's first round (DRT-0206). Base: 102 open nets with the trunk's non-default rule after the fix stage
     - 8.333 and 8.039 (sign-off)
     - setup met at 8.333; -0.001 at 8.039 (on the open nets)
     - -0.001 at 8.039
     - -0.330 slow, -0.333 fast (sign-off)
     - 0 after layer assignment
     - 0 (router); sign-off routing: 102 opens, 192 minimum-area and 2 spacing misses
     - 748,810
     - :doc:`route-11`
   * - route-11 (build folder)
     - The same flow in the project's build folder from the tree stage's repair on; stopped in the routing stage after 90 minutes with 2 to 11 Metal5 shorts to a VSS strap
     - 8.039
     - not timed
     - not timed
     - not timed
     - 0 after layer assignment
     - 11 Metal5 shorts when stopped
     - 
     - :doc:`route-11`
   * - route-12
     - Whole base flow of ``b7ed163`` in the build folder from the tree stage, then ``make signoff``: base 29 and ECO revision 30 parts passed, ``record`` (differs from release 1.0's figures) and ``check-clock`` failed; a clean clone of the same flow stopped in routing on 14 Metal5 shorts
     - 8.333 and 8.039 (sign-off)
     - +0.359 at 8.333; +0.065 at 8.039
     - 0
     - +0.035 fast (sign-off)
     - 0 after layer assignment
     - 0 (router, routing rules and the kit's DRC deck)
     - 753,280
     - :doc:`route-12`
   * - strap-slots-1
     - route-12's stopped clean-clone database (``cfde6cb``) with the Metal5 strap-slot blockages added and the four nets of its short report routed again (4 threads)
     - 8.333
     - not timed
     - not timed
     - not timed
     - 
     - 0 (router), from 14 Metal5 shorts
     - 
     - :doc:`route-13`
   * - route-13
     - ``make signoff`` on a clean clone of ``7a4221a`` (8 threads, 10,499 s): base ``SIGNOFF PASS`` 29; ECO revision 29 passed, ``record`` failed until recorded; ``check-clock`` failed (3 items); then ``--record`` and ``--release``
     - 8.333 and 8.039 (sign-off)
     - +0.223 at 8.333; +0.069 at 8.039; ECO +0.150 at 8.039
     - 0
     - +0.050 fast (sign-off)
     - 0 after layer assignment
     - 0 (router, routing rules and the kit's DRC deck)
     - 752,838
     - :doc:`route-13`
   * - exp-13
     - route-13's stitched database, tree stage to global route with ``clock_gate_stages`` 4 and ``clock_gate_tap_sinks`` 64 (4 threads, scratch clone); clk skew 0.458 / 0.275 ns on the global routes
     - 8.039
     - -0.773 (global routes)
     - -6.418
     - +0.013 fast (global routes)
     - 0
     - not routed
     - 
     - :doc:`route-13`
   * - route-14
     - The flow of release 1.1 on the RTL of ``612952b`` (8 threads, new clone); the fix stage with rebuffer runs removed (``3918092``, run on 4 threads in a scratch folder) and the final stage holding the frozen die (``cdd8560``); base ``SIGNOFF PASS`` 29 by ``--record``; ECO revision ``SIGNOFF PASS`` 30 by ``--record``; ``check-clock`` fails (4 items)
     - 8.333 and 8.039 (sign-off)
     - +0.232 at 8.333; -0.062 at 8.039 (flow); ECO +0.167 (flow) at 8.039
     - 0
     - +0.050 fast (sign-off)
     - 0 after layer assignment
     - 0 (router, routing rules and the kit's DRC deck)
     - 757,467
     - :doc:`route-14`
   * - route-15
     - The flow of ``7c9e6f8`` (floorplan on the frozen outline) on the RTL of ``612952b``, one ``make -j3 signoff SIGNOFF_FLAGS=--release`` from an empty ``build/`` (8 threads); base ``SIGNOFF PASS`` 30 with the release bars; ECO revision ``SIGNOFF FAIL`` on ``record`` alone (61 touched against the recorded 63), 30 passed; ``check-clock`` fails (3 items)
     - 8.333 and 8.039 (sign-off)
     - +0.114 at 8.333; -0.179 at 8.039 (flow); ECO +0.134 (sign-off) at 8.039
     - 0
     - +0.051 fast (sign-off)
     - 0 after layer assignment
     - 0 (router, routing rules and the kit's DRC deck)
     - 758,261
     - :doc:`route-15`
   * - route-16
     - The flow of ``ca5af2b``: route-15's with the clock trunk and SRAM branch at twice the width and spacing (383 and 63 nets), from route-15's stitched placement, one ``make -j3 signoff SIGNOFF_FLAGS=--release`` (8 threads); clk skew 0.493 / 0.247 ns, insertion 2.760 / 1.234 ns on the global routes; routing stage not ended at the end of the session
     - 8.039 (flow)
     - -0.733 (global routes); -0.503 (routed, after repair round 1)
     - -11.347 (global routes)
     - +0.031 fast (global routes)
     - 0 after layer assignment
     - 9 in the antenna round's routing, iteration 16
     - 
     - :doc:`route-16`
