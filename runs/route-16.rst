route-16: the clock trunk at twice the width and spacing again (ninth clock tree attempt)
=========================================================================================

route-16 is the flow of route-15 (commit ``8b36360``) with one setting changed: the trunk and SRAM
branch nets take twice the width and spacing on Metal3 to Metal5 (``clock_trunk_width`` and
``clock_trunk_spacing`` 2), as on route-11. Commit ``ca5af2b`` holds this flow. It ran as one
``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` in a new clone on 8 threads, started
at 11:42 UTC, with route-15's databases up to the stitched placement copied in (same flow, so
make started at the tree stage). The fix stage's and the ECO rounds' scripts in the clone were
brought to those of ``ca5af2b`` while the routing stage ran; they equal ``8b36360``'s.

Why the rule again
------------------

On the global routes route-11, with the rule, read 0.337 ns of register skew at slow, against
0.513 ns for route-12 at the default rule, and the global routes have read within 0.05 ns of the
routed trees since. route-11's routed reading was lost to its fix stage, which left the 102 rule
nets open at their pins (run route-11); route-12 to route-15 therefore took the default rule. The
routed trees of route-13 to route-15 read a fast-to-slow insertion ratio of 0.46 to 0.48, and wire
resistance is the part of the insertion that the corner does not scale, so halving it is the one
change that moves both insertions and the skew together.

The router in a new session
---------------------------

Read in the router's source of this release: a new session reads a routed net's wires at each
layer's default width (it passes over the rule of each path) and writes every signal net that it
holds back at its end, with the net's rule. Two tests, in scratch folders on 4 threads, from
route-15's routing-stage database:

- a2: 24 trunk nets given the rule, their wires removed and routed again in the same session
  (0 violations); extraction of the saved result: 0 partially annotated nets.
- b, from a2 in a new session, as the fix stage works: one ``sg13g2_buf_2`` sized up, its nets'
  wires removed, incremental global route, detailed route (2 violations, cleared). The 24 rule
  nets' shapes equal a2's, and extraction finds no partially annotated net.
- b2, the same with every routed rule net held aside as special wires of its own shapes during
  the detailed route (commit ``e699a43``): the router stopped in its first iteration with
  ``DRT-0053 updateGCWorker cannot find frNet in DRWorker``. That hold was taken out
  (``ca5af2b``).

So this release's router leaves a routed rule net as it is where it does not route it again. The
test does not cover a rule net that the session changes, nor what the fix stage of route-11 did
besides routing (it split ten clock nets over the fanout limit, which the trunk no longer has).

The tree
--------

Tree stage 58 s, its repair 124 s, global route 2,758 s. The tree stage reads the same figures as
route-15's (its estimate does not see the rule). On the global routes, after the stage's repair
(``reports/clock_5_1_grt.txt``):

=============================  ================  ================  ==========
Figure                         route-15          route-16          Target
=============================  ================  ================  ==========
Register skew, slow            0.543             0.493             0.45
Register skew, fast            0.315             0.247             0.25
Insertion, slow                2.342 to 2.885    2.267 to 2.760    2.8
Insertion, fast                1.060 to 1.375    0.988 to 1.234    1.2
SRAM lead, slow                0.739 to 1.286    0.977 to 1.243    0.5 to 1.5
``ring_clk`` skew, slow        0.083             0.024             0.1
=============================  ================  ================  ==========

route-15's routed tree read 0.045 ns less skew and 0.13 ns less insertion at slow than its global
routes. Setup at 8.039 ns on the global routes after the stage's repair read -0.733 ns
(route-15: -2.349 ns). Two cells of the two-dimensional grid overflowed after the repair's incremental route;
routed again, none after layer assignment.

Routing stage
-------------

The first detailed route (32,589 violations in its first iteration, route-15 23,531) cleared;
extracted, setup read -0.677 ns at 8.039 ns and hold +0.031 ns at fast. Repair round 1 touched
160 cells and round 2 61; the routing after each cleared (after round 1 in its twelfth
iteration). The antenna repair
then added 176 diodes, and the routing after it fell from 7,426 violations to 67 (47 shorts and
20 spacing misses on Metal2 to Metal5) and stood at 8 to 10 from its thirteenth to its twentieth
iteration (16:44 UTC; 5 shorts on Metal2, Metal4 and Metal5 and 3 spacing misses on Metal4 and
Metal5), at seven to nine minutes an iteration. Which nets these are was not read.

Result
------

The routing stage had not ended at the end of the session, so route-16 has no routed clock
figure, fix stage, ECO revision or sign-off. Its run dies with the session; a new run of the same
flow starts the routing stage again from the global-route database.
