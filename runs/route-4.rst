route-4: repair on the extracted routes
=======================================

The run took route-3's flow with the fixes its sign-off run called for (findings F-3 to F-5 of
the design review) from synthesis to GDS, with 8 threads:

- the SRAM clock root drives two buffers, each with at most 6 channel branches;
- after the tree, each group of registers more than 350 um from its tree buffer gets a buffer
  beside it (12 buffers);
- the global-route repair keeps 20% of each slew and capacitance limit in hand;
- a new stage, ``flow/route_repair.tcl``, extracts the routed design, loads the result at each
  corner with the sign-off scaling (capacitance x1.12 slow, x0.88 fast), repairs slew,
  capacitance, setup at 8.039 ns and hold, and routes again from the global routes;
- the scan ports have port budgets in both modes, and the feed-point file is written again by its
  script.

Tries
-----

The repair stage (a stage of its own after detailed routing, which routed the whole design again
after the repair) took three tries, each read before the next:

.. list-table::
   :header-rows: 1

   * - Try
     - What was seen
     - Change
   * - Wires kept, only changed nets routed again (as the ECO helper scripts first did)
     - the router routed every guide again over the kept wires: 586,421 violations in its first
       pass, where a full routing has about 20,000
     - every signal wire is removed and the design is routed again from its global routes
   * - Clock nets held from the repair during antenna repair
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
       clknet_5_2_0_u_fetch.data_clock``
     - the clock nets are released before routing
   * - Repair with the global-route estimate for changed nets, margin 0.05 ns
     - the repair reached +0.055 ns before routing again and -0.884 ns after; the global-route
       estimate of the routed database read 0.017 pF for a net that extraction read at 0.170 pF
     - placement estimates for changed nets, a 0.3 ns setup margin, antenna repair on the global
       routes before detailed routing, three antenna rounds

Result
------

::

   after the tree   setup slow -0.370 ns, hold slow +0.137 ns, hold fast +0.048 ns, 241 hold buffers
                    clk slow skew 0.692 ns, SRAM lead 0.743 to 1.435 ns
   global routing   0 overflow, wirelength 4,546,548 um
                    before repair setup slow -2.394 ns (estimate); 206 slew and 254 capacitance misses
                    after repair  setup slow -0.266 ns, hold slow -0.153 ns (estimates), 378 hold buffers
   detailed routing 1,023 s, 0 violations
   route repair     extracted at the start: setup slow -1.218 ns, hold slow -0.017 ns, hold fast -0.016 ns
                    28 slew, 5 fanout and 120 capacitance misses found by repair_design
                    after the repair and routing again (1,328 s): setup slow -0.613 ns,
                    hold slow +0.068 ns, hold fast +0.030 ns; 0 router violations, 0 antenna nets
   final            34,763 cells, 677,668 um2, utilization 58.9%, 366 diodes, 417 delay cells
   clock check      clk slow skew 0.713 ns, insertion 2.503 to 3.216 ns,
                    SRAM clock pins lead the register mean by 0.615 to 0.990 ns at slow

All slack above is at 8.039 ns, the flow's repair period. The worst path after the repair is
``u_fetch.data_select`` to ``u_conceal.gen_lane[0].factor[10]``: the row-buffer select fans out
through buffers across the CB column to the SRAM output mux, and the lane's 32-entry factor table
mux follows in the same clock. The ring node's read path, -1.740 ns in route-3, is +0.056 ns.

Sign-off
--------

The whole run with ``--record`` (``signoff run signoff/alness_sib.toml -j 7 --record``) on the
result::

   OPEN  routing      5 of 10 items passed
         rules/Min_Area/Metal2: 8117, Metal3: 1022, Metal4: 599; Metal_Spacing/Metal2: 4; NS_Metal/Metal2: 1
   OPEN  drc          3 of 8 items passed
         M2.d 27272, M3.d 2985, M4.d 1813 (minimum area), M2.a 2, M2.b 2
   OPEN  slack        41 of 42 items passed
         setup/func/slow: -0.319 ns, u_fetch.data_select to u_conceal.gen_lane[0].factor[10]; 9 endpoints, -1.333 ns in all
   OPEN  electrical   11 of 19 items passed
         slew/slow: 42 pins, worst wire953/A 2.96 ns; capacitance/slow: 84 pins, worst rb_write_data[137] Q 449.9 fF
   figures: cell_area_um2=6.7767e+05 wire_length_um=3.8525e+06 power_mw=93.297
            setup_slack_ns=-0.31887 hold_slack_ns=0.048611

Hold, the clocks (clock slew and the SRAM root's fanout), antennas, the port budgets of the scan
ports and the supply feed points pass now, and the ring node's read path meets its bound. But
routing the whole design again in a new session left thousands of minimum-area shapes on Metal2
to Metal4, which the router's own report (0 violations) did not show and both the routing rules
and the kit's DRC deck did. The first detailed routing of the same flow, in route-3, had none.

Decision
--------

Not adopted. The repair moves into the detailed routing stage: the router runs, the design is
extracted and repaired in the same session, and the router runs again there, where it routes
only the changed nets (57 violations in its first pass, as in each antenna round). That is
run route-5.
