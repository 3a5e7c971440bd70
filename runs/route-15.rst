route-15: the floorplan on the frozen outline, from an empty build
===================================================================

route-15 is the flow of commit ``7c9e6f8`` on the RTL of ``612952b``: the floorplan stage takes
the core from the outline at RTL freeze instead of the synthesized area, the final stage no
longer trims the die, and the placement repair sources ``flow/buffer_chains.tcl``. It ran as one
``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` in a new clone with an empty
``build/``, on 8 threads, started at 05:29 UTC beside route-14's ``make signoff`` (4 threads) and
the bench work. Commits after ``7c9e6f8`` that the clone took during the run change no stage's
input (bench, documents, Makefile targets).

Floorplan
---------

The floorplan stage's log:

::

   FLOORPLAN standard cells 445816 um2, 14 macros 1613532 um2
   FLOORPLAN core 2492.64 x 1561.14 um (5193 sites, 413 rows), die 2523.36 x 1591.38 um
   FLOORPLAN macro columns and spine need 2473.4 x 1542.9 um
   FLOORPLAN utilization 52.9%, derived core 2493.4 x 1558.4 um

Before the run, the stage stopped as it should on a die width off the site grid (2,523.00 um), on
one that put the utilization at 47.6% (2,800.32 um), and on one too narrow for the macro columns
(2,400.48 um).

Stages
------

Synthesis gives the same netlist as route-14 (the files compare equal). Stage times: synthesis
36 s, global placement 78 s, placement repair 236 s, tree 75 s, tree repair 140 s, global route
2,391 s, detailed route 10,820 s.

==================  ==============  ==============  =================================
Database            Setup, slow     Hold, fast      Note
==================  ==============  ==============  =================================
3_2_repair          -0.45 (est.)    -               no rebuffer run left after pass 1
4_2_repair          +0.076          +0.046          route-14: -0.282
5_1_grt             -2.349          -0.015          0 overflow; route-14: -0.203
5_2_route, start    -2.561          0.000           route-14: -0.542
5_2_route, round 1  -0.762          -               171 touched
5_2_route           -0.181          +0.047          50 touched; route-14: -1.501
==================  ==============  ==============  =================================

Setup is at 8.039 ns by the flow's own timing. At global route the worst path ran from the core
reset synchronizer through a ``nor2_1`` that drives 0.331 pF to ``wire1945`` (4.2 ns of slew)
to ``cr_rready``; the routing stage's repair took it away. Its detailed routing ran five times (the
first pass, after each of two repair rounds, and after an antenna round of 114 diodes), the last
pass with 85 violations for five iterations before it cleared them.

The routed tree (``reports/clock_5_2_route.txt``) reads a register skew of 0.498 ns at slow and
0.289 ns at fast, insertion up to 2.756 and 1.316 ns, an SRAM lead of 0.756 to 1.253 ns, and a
``ring_clk`` skew of 0.101 ns against its 0.1 ns target (0.014 ns at the tree stage).

The fix stage (878 s) removed one run of 7 rebuffer cells and added 20 buffers, and read +0.115
ns at 8.333 ns and hold +0.051 ns at fast. Final database: 36,853 cells, 448 delay cells, 261
diodes, cell area 758,261 um2, utilization 61.0%, die 2,523.36 x 1,591.38 um (4,015,635 um2), no
trim. The routed tree now reads a ``ring_clk`` skew of 0.024 ns (``reports/clock_6_final.txt``).

Base sign-off
-------------

Inside the same ``make``, ``signoff run signoff/alness_sib.toml --release -j 6`` gave ``SIGNOFF
PASS alness_sib: 30 passed`` (``record`` among them, against route-14's rows of
``runs/signoff.csv``):

======================  ============  ============
Figure                  route-14      route-15
======================  ============  ============
Setup at 8.333 ns       +0.232        +0.114
Hold, fast              +0.050        +0.051
Power, typical (mW)     105.28        105.29
Static IR drop          0.098%        0.166%
Port register skew      0.280         0.239
Clock slew, typical     96.9 ps       74.3 ps
Cell area (um2)         757,467       758,261
======================  ============  ============

The worst setup path runs from ``mw_wready`` to ``mw_wdata[121]``, the enable trees that the ECO's
third round rebuilt on route-14.

ECO rounds
----------

The five rounds ran at 8.039 ns on the routed base beside the base's sign-off (flow's extraction,
``build/eco/reports``):

========  =========  ======  =======  =====  =======  ========  ===============
Round     Setup      Added   Resized  Moved  Removed  Touched   Since the base
========  =========  ======  =======  =====  =======  ========  ===============
base      -0.179     -       -        -      -        -         -
round_1   -0.013     3       3        1      0        7         7
round_2   +0.077     0       1        0      0        1         8
round_3   +0.134     60      0        0      92       60        61
round_4   +0.134     0       0        0      0        0         61
round_5   +0.134     0       0        0      0        0         61
========  =========  ======  =======  =====  =======  ========  ===============

Rounds 1 to 5 took 634, 653, 493, 372 and 426 s. Each round's ``equiv`` and ``rtl`` passed in the
same ``make`` (``eco-equiv``). Hold stays +0.232 ns at slow and +0.051 ns at fast.

Revision sign-off
-----------------

``signoff run signoff/alness_sib_eco.toml --release -j 6`` in the same ``make`` gave ``SIGNOFF
FAIL alness_sib_eco (not signed off): 30 passed; failed: record``. Every other check passed,
``frozen`` among them (no change to ports, pins, outline, clock tree or logic): setup +0.134 ns at
8.039 ns (``u_fetch.data_select`` to a scaling lane's factor), hold +0.051 ns, 108.95 mW, IR drop
0.172%. The ``record`` check failed on one figure: ``eco_cells_touched fail 61, recorded as 63
(within 1.26)``. ``runs/signoff.csv`` holds route-14's figures, which are release 1.2's, and was
not renewed from this run.

Own checks and verdict
----------------------

``check-ports`` (117 hold cells next to input ports, none on a shared stem), the scan shift
through eight chains, ``x-check``, ``bench-lanes2`` and the revision's floorplan check passed. The
clock tree check failed on three items:

::

   CHECK clk      slow  5344 registers, insertion delay 2.258 to 2.756 ns, mean 2.517 ns, skew 0.498 ns
   CHECK fail: clk skew 0.498 ns at slow, over 0.450 ns
   CHECK clk      fast  5344 registers, insertion delay 1.028 to 1.316 ns, mean 1.149 ns, skew 0.289 ns
   CHECK fail: clk skew 0.289 ns at fast, over 0.250 ns
   CHECK fail: clk insertion delay 1.316 ns at fast, over 1.200 ns

``make`` ended at 10:47 UTC with ``failed parts: check-clock`` and the revision's sign-off. The
whole run, from an empty folder to both verdicts, took 5 h 18 min with the base's sign-off beside
the ECO rounds. Route-15 shows that the committed flow rebuilds both revisions from nothing with
one command and that the floorplan holds the frozen outline. It is not signed off (clock tree
targets, and the revision's record against release 1.2's figures).

Not run
-------

- ``signoff --record`` on route-15, which would make its figures the recorded ones.
- The hand-off views' read-back in OpenSTA.
