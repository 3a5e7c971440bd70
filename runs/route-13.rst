route-13: release 1.1 from a clean clone, with the strap-slot blockages
=======================================================================

route-13 is ``make signoff`` on 8 threads on a new clone of commit ``7a4221a`` with no ``build/``
(started 10:35 UTC, ended after 10,499 s with exit status 2 and ``failed parts: check-clock,
signoff signoff/alness_sib_eco.toml``). Its flow is route-12's (``b7ed163``) with one change: the
global routing stage blocks Metal5 over the SRAMs' dead-end strap slots (``flow/strap_slots.tcl``).
Stage times: global route 924 s, detailed route 4,373 s, fix 745 s.

The Metal5 shorts and their cure
--------------------------------

Diagnosis, read on the stopped clean clone of ``cfde6cb`` (its ``5_2_route_violations.odb``): the
14 shorts lie at y = 1,126.54 to 1,128.34 um, which is the VSS strap of RB bank 1's macro grid
0.44 um inside the macro's north edge (1,128.78 um), and between three signal nets in the slot
below it (y 1,122 to 1,125 um). Over an SRAM only Metal5 is free, so a wire in a slot between two
straps can leave only east or west. The global router's cell row at y 1,123.2 to 1,130.4 um holds
both that slot and 1.6 um of the channel north of the macro, and it counted the slot's tracks as
tracks from which a wire can turn down into the channel: ``net2632`` runs from a buffer in the
channel at (460.8, 1,134.0) to one east of the column at (804.0, 967.7), and the router took it
down into the slot and across the strap.

Cure: for each SRAM's north and south edges, a Metal5 routing blockage from the edge to the inner
side of the first strap that lies at least one routing cell (7.2 um) inside it, 28 blockages of
9.7 to 12.2 um (``STRAP SLOTS`` lines in the global routing log). The straps, the grid and the
abstract are unchanged (``handoff/alness_sib.lef`` SHA-256 a9139fa3...16fb88, release 1.0's). The
stage stops if the router's cells come out taller than the blockages allow for.

Test on the stopped database (strap-slots-1, 4 threads): with the blockages added, the wires of
the four nets of the report removed and the nets routed again (incremental global route, then
detailed route), the router ended with 0 violations. In route-13 the global route left no
overflow and the routing stage no violation.

Clock tree
----------

``make check-clock`` on the final database (the figures of the tree report, ``reports/clock_6_final.txt``):

.. list-table:: ``clk`` registers (ns), routed
   :header-rows: 1

   * - Item
     - route-13
     - route-12
     - route-10 (release 1.0)
     - Target
   * - Skew, slow
     - 0.482 (2.341 to 2.823)
     - 0.508
     - 0.787
     - 0.45
   * - Skew, fast
     - 0.248 (1.059 to 1.307)
     - 0.274
     - 0.449
     - 0.25
   * - Insertion, slow
     - 2.823
     - 2.927
     - 3.276
     - 2.8
   * - Insertion, fast
     - 1.307
     - 1.387
     - 1.531
     - 1.2
   * - SRAM lead on the register mean, slow
     - 0.714 to 1.275
     - 0.785 to 1.519
     - to 1.531
     - 0.5 to 1.5

Three items fail (skew at slow, insertion at slow and fast); skew at fast and the SRAM lead meet
their targets. ``ring_clk``: skew 0.028 ns at slow, 0.031 at fast. At the tree stage the tree read
0.435 ns (slow) and on the global routes 0.514 ns. Excerpt of ``reports/clock_taps_6_final.txt``
(slow and fast, ns)::

    # hub or tap                                     regs  slow min-max (mean)     fast min-max (mean)
    u_ring_node.gen_bank\[0\].u_gate_valid.u_cell      1  2.341-2.341 (2.341)   1.059-1.059 (1.059)
    clock_hub_8                                      180  2.341-2.548 (2.534)   1.059-1.159 (1.147)
    clock_hub_13                                      66  2.375-2.474 (2.443)   1.091-1.127 (1.114)
    clock_hub_2                                      266  2.436-2.451 (2.444)   1.100-1.111 (1.106)
    clock_hub_22                                      78  2.594-2.665 (2.624)   1.202-1.230 (1.217)
    clock_gate_u_conceal_u_gate_lanes_u_cell         362  2.462-2.703 (2.635)   1.130-1.257 (1.207)
    clock_gate_u_motion_writer_u_gate_drain_u_cell   256  2.531-2.763 (2.694)   1.151-1.274 (1.233)
    clock_gate_u_fetch_u_gate_data_u_cell            131  2.567-2.823 (2.707)   1.193-1.307 (1.251)

The cause reads as on route-12: the single-register ``u_ring_node`` valid gates come first, and
the three large gates' registers come last and spread by 0.24 ns under each gate (the latest is a
sub-tap of the fetch data gate on the spine, 2.813 to 2.823 ns).

Seventh attempt, judged at global route (exp-13, not routed): ``clock_gate_stages`` 4 and
``clock_gate_tap_sinks`` 64 (sub-taps of at most 64 registers), from route-13's stitched database
on 4 threads in a scratch clone. The tree stage read 0.339 ns at slow (route-13: 0.435) and 0.164
at fast, but the global routes read 0.458 ns at slow and 0.275 at fast with 2.962 and 1.424 ns of
insertion (route-13 on its global routes: 0.514, 0.261, 2.903, 1.346), and setup at 8.039 ns
-0.773 ns (TNS -6.42) against route-13's -0.114. It was not taken further: on the global routes
it trades fast skew and insertion for slow skew and loses 0.66 ns of setup.

Timing, cells and power
-----------------------

Final database: 36,479 cells, 305 delay cells (route-10: 372), cell area 752,838 um2, utilization
60.8%. Flow, at 8.039 ns after the fix stage: setup +0.069 ns, hold +0.222 ns at slow and +0.050
at fast.

Sign-off of the base (``make signoff``'s own run, 8 jobs): ``SIGNOFF PASS alness_sib: 29
passed``, setup +0.223 ns at 8.333 ns, hold +0.050 ns (fast), 105.76 mW on ``test=workload`` at
typical (clock 39.07 mW, macros 29.86 mW), static IR drop 0.121% (1.455 mV). Its ``record``
check read ``runs/signoff.csv`` as renewed from route-13 by ``signoff run
signoff/alness_sib.toml --record`` (own ``--out``, 4 jobs), which ran beside ``make signoff``
before the latter reached its sign-off runs.

ECO rounds at 8.039 ns, flow's extraction (``build/eco/reports``):

========  =========  ======  =======  ========  ===============
Round     Setup      Added   Removed  Touched   Since the base
========  =========  ======  =======  ========  ===============
base      +0.069     -       -        -         -
round_1   +0.153     2       0        2         2
round_2   +0.153     0       0        0         2
round_3   +0.150     60      68       60        62
round_4   +0.150     0       0        0         62
round_5   +0.150     0       0        0         62
========  =========  ======  =======  ========  ===============

Round 3 rebuilds the ``mw_wready`` enable trees (68 buffers out, 60 in). The co-located read
through the scaling lanes at slow, 8.039 ns (``reports/scaling_round_5.rpt``): row-buffer macros
+1.385 ns, component and factor registers +0.223, partial products +0.459, sign +4.727, clipped
result +0.303 ns. Each round's ``equiv`` and ``rtl`` passed.

Sign-off of the ECO revision (``make signoff``'s own run): 29 passed (``frozen`` among them),
``record`` failed against release 1.0's recorded figures (62 touched against 101, 109.43 against
98.715 mW, cell area and wire length); setup +0.150 ns at 8.039 ns, hold +0.050 ns, 109.43 mW, IR
drop 0.126%. The revision's figures were then recorded (``--record``, own ``--out``: 30 passed).

Release runs (own ``--out``, after the figures were recorded): ``signoff run
signoff/alness_sib.toml --release -j 6``: ``SIGNOFF PASS alness_sib: 30 passed``; the ECO
configuration with ``--release -j 12``: ``SIGNOFF PASS alness_sib_eco: 31 passed``. Each notes
that the kit's extra rules were not run, as for any release over 10,000 cells.

Hand-off views of the base read back in OpenSTA (``scripts/read_views.tcl``, one session a run, by
hand in the clone): ``func`` setup +0.223 ns and hold +0.222 ns at slow, hold +0.050 ns at fast;
``shift`` the same at slow and +0.050 ns hold at fast; no net partly annotated. These equal the
sign-off run's figures. The ECO revision's views, read the same way: ``func`` setup +0.150 ns and
hold +0.223 ns at slow, hold +0.050 ns at fast, ``shift`` setup +0.223 ns; equal to its sign-off
run's (+0.150, +0.223 and +0.050 ns).

Slow Liberty view of the base: ``clk`` pin 0.0231 pF, ``ring_clk`` 0.0229 pF (route-10: 0.5446
and 0.4034).

Layout picture: ``runs/route-13.png`` (``make layout-picture``, reduced to 800 pixels).
