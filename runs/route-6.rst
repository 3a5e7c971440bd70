route-6: extraction apart, two repair rounds
============================================

The run took route-5's flow with two changes to the detailed routing stage: every extraction in
the routing session runs on a saved copy in an ``openroad`` session of its own
(``extract_apart``, ``flow/extract.tcl``), so the session's wires stay as the router left them;
and the repair runs two rounds, each with the global-route stage's 20% slew and capacitance
margins. It ran from detailed routing to GDS and the hand-off views with 8 threads (detailed
routing stage 2,217 s), and the whole sign-off run followed with ``--record``.

::

   detailed routing, first pass       0 violations
   round 1, extracted                 setup slow -1.219 ns, hold slow -0.035 ns, hold fast -0.031 ns
            repair_design             111 slew, 2 fanout, 288 capacitance misses; 166 buffers in 344 nets
            repair_timing             setup -1.219 to +0.074 ns; 43 hold buffers
                                      added 271, resized 170, moved 102 cells
   round 2, extracted                 setup slow -0.296 ns, hold slow +0.053 ns, hold fast -0.001 ns
            repair_design             55 slew, 145 capacitance misses; 5 buffers in 176 nets
            repair_timing             setup -0.296 to +0.051 ns; 9 hold buffers
                                      added 27, resized 59, moved 45 cells
   antenna rounds                     133, 9, 2, 0 nets
   after routing (8.039 ns)           setup slow -0.034 ns, hold slow +0.058 ns, hold fast +0.010 ns
   final                              34,922 cells, 681,764 um2, utilization 59.0%,
                                      430 delay cells, 378 diodes, 1,649 tie cells
   clock check                        clk slow skew 0.689 ns, insertion 2.500 to 3.189 ns,
                                      SRAM clock pins lead the register mean by 0.596 to 0.963 ns

Each round closes most of what the one before left: the worst setup at 8.039 ns went from
-1.219 to -0.296 to -0.034 ns. Slew and capacitance converge less well. In round 2
``repair_design`` found 55 slew and 145 capacitance misses on the extracted wires but buffered
only 5 nets: it sizes its buffering on its own Steiner estimate of each net, which is lighter than
the routed wire, so the same nets (``rb_write_data[162]`` and ``[137]`` into the RB ``A_DIN``
pins, ``u_fetch.beat_data[102]``, the ``wire969`` and ``wire971`` repeaters) stay over their
limits round after round.

Sign-off
--------

The whole run (``signoff run signoff/alness_sib.toml -j 8 --record``) on the result::

   PASS  lock, design, size, bench, coverage, mutants
   pass  slack        every setup, hold, recovery, removal and pulse-width item in both modes
                      setup/func/slow +0.202 ns (mw_wready to u_motion_writer.skid_data[101])
                      hold/func/fast +0.048 ns, hold/func/slow +0.058 ns
   pass  clocks       clock slew 127 ps at typical (at most 150); port skew 0.422 ns at slow (at most 0.5)
   pass  routing, drc, lvs, antenna, grid, macros, placement, equiv, gatesim, structure, crossings
   pass  ir           VDD 0.134%, VSS 0.123% (at most 3%)
   pass  power        93.37 mW on test=workload at typical
   OPEN  electrical   7 of 19 items passed
         slew/func/slow_1p08V_125C: 29 pins over; worst wire4243/A 2.85 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 46 pins over; worst rb_write_data[162] Q 439.9 fF (at most 300)
         slew/func/typ_1p20V_25C: 1 pin over; u_fetch.u_bank_2.u_macro/A_DIN[29] 0.705 ns (at most 0.476)
         capacitance/func/typ_1p20V_25C: 24 pins; capacitance/func/fast_1p32V_m40C: 7 pins (and the same in shift)
   figures: die_area_um2=4.0156e+06 core_area_um2=3.8914e+06 cell_area_um2=6.8176e+05
            wire_length_um=3.8553e+06 power_mw=93.375 period_ns=8.333
            setup_slack_ns=0.20183 hold_slack_ns=0.048027 clock_skew_ns=0.689 clock_slew_ps=127.1

(The items marked ``pass`` above were reported as FAIL only because ``signoff/pending`` still held
rows from route-1 under which nothing failed.) With those rows removed and the two electrical rows
added, the whole run was repeated on the same database (``signoff run signoff/alness_sib.toml -j
8``)::

   PASS  drc          3 of 3 items passed, 1214 s
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN alness_sib (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The base meets timing at 120 MHz in both modes and corners, with routing, DRC, LVS, antennas,
the grid and IR drop clean. The slew and capacitance misses remain, on the nets named above; they
go into ``signoff/pending``. The next step for them is a repair whose buffering sees the routed
wire, such as a scaled wire model for ``repair_design`` in the repair rounds, or buffers placed by
hand on the few nets that stay over.
