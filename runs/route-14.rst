route-14: release 1.2 candidate, the RTL with the passed-number bank release
============================================================================

route-14 is the flow of release 1.1 on the RTL of commit ``612952b``, whose ring node releases a
bank whose picture number the writer has passed, in any clock (specification, Configuration
banks). It ran on 8 threads in a new clone with no ``build/``: ``make handoff handoff-eco
layout-picture eco-equiv check-clock check-ports``, started at 23:47 UTC. Stage times: synthesis
28 s, placement repair 320 s, global route 1,686 s, detailed route 7,554 s. Two flow changes came
out of it, each run from the stage that it changed: the fix stage removes runs of rebuffer cells
(``3918092``), and the final stage holds the die to the outline at RTL freeze (``cdd8560``).

Synthesis gives 24,869 cells (route-13: 24,602), 16 of the new flops being the passed marks.

Rebuffer runs after routing
---------------------------

The routing stage's two repair rounds took setup at 8.039 ns from -0.542 to -1.240 and then
-1.501 ns. The worst path, from ``u_conceal.gen_lane[3].u_lane.product_low[6]`` to
``result[10]``, ran through a run of 38 ``buf_1`` rebuffer cells (about 4.7 ns) that the repair
had strung on one wire. Runs of four or more single-fanout rebuffer cells (the list procedure of
the placement repair, now also in ``flow/buffer_chains.tcl``):

===============  =========================================
Database         Runs (lengths)
===============  =========================================
4_2_repair       3 (30, 10, 4)
5_1_grt          3 (24, 10, 4)
5_2_route        8 (49, 38, 25, 20, 11, 5, 4, 4)
6_final          0
===============  =========================================

The fix stage as it stood reached -1.086 ns at 8.333 ns. It now removes those runs (156 buffers)
before it buffers drivers by capacitance and slew and repairs setup. Run on route-14's routed
database in a scratch folder on 4 threads with the committed ``flow/fix.tcl``, it gave +0.232 ns
at 8.333 ns, hold +0.206 ns at slow and +0.050 ns at fast, 17 cells added and no router
violation (1,046 s). Its database, SPEF, reports and log were put in the build folder with the
stamp that make computes for them, and make went on from the fill stage.

Die outline
-----------

The floorplan derives the core from the synthesized area at 53% starting utilization. The new
RTL came out one site pair wider: core 2,493.60 x 1,561.14 um, die 2,524.32 x 1,591.38 um, 4,017,163
um2 against the die area goal of at most 4,016,000 um2. No pin stands on the east edge, and
route-14's shapes end at x = 2,518.23 um, so the final stage now sets the die to the frozen
2,523.36 um width (``FINAL die trimmed on the east edge to 2523.36 um, shapes end at 2518.225
um``), leaving an east margin of 14.40 um. The pins stand where the integration notes give them
(the spans of the abstract match the table); the abstract's SHA-256 is
``d579d904413cc86bda11f163ad0372141b7030a575e086e7da88962ac44d3ec0``, not release 1.1's, and its
other contents were not compared with release 1.1's file, which this machine no longer holds.
A floorplan that holds the frozen outline from the start needs a full run and was not made.

Clock tree
----------

Tree report of the final database (``reports/clock_6_final.txt``):

.. list-table:: ``clk`` registers (ns), routed
   :header-rows: 1

   * - Item
     - route-14
     - route-13 (release 1.1)
     - Target
   * - Skew, slow
     - 0.476 (2.375 to 2.851)
     - 0.482
     - 0.45
   * - Skew, fast
     - 0.277 (1.094 to 1.372)
     - 0.248
     - 0.25
   * - Insertion, slow
     - 2.851
     - 2.823
     - 2.8
   * - Insertion, fast
     - 1.372
     - 1.307
     - 1.2
   * - SRAM lead on the register mean, slow
     - 0.743 to 1.445
     - 0.714 to 1.275
     - 0.5 to 1.5

At the tree stage the tree read 0.397 ns at slow and 0.179 at fast, on the global routes 0.551
and 0.321. The routed skew at fast misses again, where route-13 met it. ``scripts/check_clock.tcl`` on the final database fails
on four items (``runs/route-14-signoff.txt``). The cause reads as on route-13 (excerpt of
``reports/clock_taps_6_final.txt``, slow and fast, ns)::

    u_ring_node.gen_bank\[0\].u_gate_valid.u_cell      1  2.375-2.375 (2.375)   1.094-1.094 (1.094)
    clock_hub_2                                      270  2.439-2.463 (2.449)   1.103-1.130 (1.113)
    clock_gate_u_conceal_u_gate_lanes_u_cell         362  2.582-2.836 (2.707)   1.194-1.369 (1.259)
    clock_gate_u_motion_writer_u_gate_drain_u_cell   256  2.552-2.796 (2.736)   1.197-1.304 (1.282)
    clock_gate_u_fetch_u_gate_data_u_cell            131  2.598-2.851 (2.743)   1.219-1.372 (1.295)

The single-register valid gates come first, and the three large gates' registers come last and
spread by about 0.25 ns under each gate; the latest are sub-taps of the fetch data gate on the
spine.

Timing, cells and power
-----------------------

Final database: 36,791 cells, 337 delay cells, 277 diodes, cell area 757,467 um2, utilization
60.9%, 0 router violations, no rebuffer run. Flow, at 8.039 ns: setup -0.062 ns (TNS -0.170),
hold +0.206 ns at slow and +0.050 at fast.

Sign-off of the base: ``signoff run signoff/alness_sib.toml --record -j 6`` (own ``--out``) in
the build folder gave ``SIGNOFF PASS alness_sib: 29 passed`` (``record`` not applicable, since
it wrote the figures): setup +0.232 ns at 8.333 ns, hold +0.050 ns (fast), 105.28 mW on
``test=workload`` at typical, static IR drop 0.098% (1.18 mV), port register skew 0.280 ns, clock
slew 96.9 ps at typical, die 4,015,635 um2 (the goal passes), DRC and LVS clean. The mutant check
caught 29 of 30 and 20 of 20. The hand-off views read back in OpenSTA give setup +0.232 ns and hold
+0.206 / +0.050 ns in ``func``.

Own checks on the base, run one by one: ``check_ports.tcl`` passes (71 hold cells next to input
ports, none on a shared stem), the scan shift simulation passes through all eight chains,
``x-check`` and ``bench-lanes2`` pass.

ECO rounds at 8.039 ns, flow's extraction (``build/eco/reports``):

========  =========  ======  =======  ========  ===============
Round     Setup      Added   Removed  Touched   Since the base
========  =========  ======  =======  ========  ===============
base      -0.062     -       -        -         -
round_1   +0.152     1       0        1         1
round_2   +0.152     0       0        0         1
round_3   +0.167     60      82       60        61
round_4   +0.167     2       0        2         63
round_5   +0.167     0       0        0         64
========  =========  ======  =======  ========  ===============

Each round's ``equiv`` and ``rtl`` passed (``make eco-equiv``). Rounds 1 to 4 took 658, 535, 583
and 1,133 s beside the base's sign-off run. The revision's abstract has the base's SHA-256, its
floorplan check passes, and its views read back give setup +0.167 ns and hold +0.205 / +0.050 ns
in ``func``. Its ``signoff run signoff/alness_sib_eco.toml --record -j 10`` (own ``--out``) gave
``SIGNOFF PASS alness_sib_eco: 30 passed`` (``frozen`` among them): setup +0.167 ns at 8.039 ns,
hold +0.050 ns, 108.94 mW, IR drop 0.102%, 63 instances touched by its count.

make signoff
------------

Afterwards ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran as one command in the
route-14 clone at commit ``28c472c``, whose flow is ``cdd8560``'s, so every stage was up to date
and none ran again (05:31 to 06:29 UTC, ``runs/route-14-make-signoff.txt``). The clock tree check
failed on the same four items. ``check-ports``, the scan shift, ``x-check``, ``bench-lanes2`` and
the revision's floorplan check passed. Both sign-off runs, with the release bars, gave ``SIGNOFF
PASS alness_sib: 30 passed`` (``record`` among them) and ``SIGNOFF PASS alness_sib_eco: 31
passed``, with the figures above. The target failed at the end on ``check-clock`` alone.

Not run
-------

- ``make mutants-long``.
- The longest buffer chains of the high-fanout nets after the placement repair
  (``reports/fanout_3_2_repair.txt``) read 14 buffers in series on ``_10957_`` (a ``nand2_2`` of
  the writer's queue control, 279 loads) and 7 on two more nets. Traced afterwards in
  ``3_2_repair.odb``: 12 of the 14 are ``rebuffer`` cells (``sg13g2_buf_1``) within 15 um of each
  other, each driving one load and the next, ahead of two fan-out tree buffers. The placement
  repair lists only runs of single-fanout rebuffer cells, so it leaves such a run. In
  ``6_final.odb`` the run is gone and the net's deepest path has 11 buffers, most of them wire
  repeaters across the writer's queue.
- The fix stage's result comes from a run on 4 threads in a scratch folder, not from make in the
  build folder.
