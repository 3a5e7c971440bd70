route-12: the designed trunk without the non-default rule, one load under the fanout limit
=========================================================================================

route-12 is the base flow of commit ``b7ed163`` on 8 threads (``make``) in the project's build
folder, from the tree stage on (synthesis to scan stitching are route-11's, byte for byte the same
as the clean run of ``8a96661``). It is the sixth attempt at the clock tree's own targets, with the
two fixes that route-11's diagnosis gave (:doc:`route-11`):

- every trunk net keeps one load under the Liberty fanout limit of 8 (``clock_trunk_fanout`` 7,
  hubs of at most 6 taps or small gates, so the net before a hub carries at most 7);
- the trunk and the SRAM branch take the default routing rule (width and spacing factors 1), so
  that a router in a session of its own (the fix stage, every ECO round) finds them as the
  routing stage left them.

The tree builder's output: 9 stages and 2,152 um of wire from the centre (1,153.9, 843.9) to every
hub (route-11: 8 and 2,042 um from 1,263.0, 843.9), 34 hubs (27), 6 fans, and the three large
gates with 4, 2 and 4 stages before them. Stage times: global route 808 s, detailed route 3,938 s,
fix 711 s.

Clock tree
----------

.. list-table:: Register latency of ``clk`` (ns), min to max (skew)
   :header-rows: 1

   * - Stage
     - route-12, slow
     - route-12, fast
     - route-11, slow
     - route-10, slow
   * - Tree stage after its repair (estimate)
     - 2.247 to 2.682 (0.435)
     - 0.983 to 1.184 (0.202)
     - 2.168 to 2.539 (0.371)
     - 2.323 to 2.875 (0.552)
   * - Global routes, after the stage's repair
     - 2.438 to 2.951 (0.513)
     - 1.121 to 1.399 (0.278)
     - 2.268 to 2.605 (0.337)
     - 2.521 to 3.311 (0.790)
   * - Routed, ``make check-clock``
     - 2.420 to 2.927 (0.508)
     - 1.113 to 1.387 (0.274)
     - 1.824 to 2.747 (0.923), on open nets
     - 2.489 to 3.276 (0.787)

``make check-clock`` fails on five items: ``clk`` skew 0.508 ns at slow (target 0.45) and 0.274 ns
at fast (0.25), insertion 2.927 ns at slow (2.8) and 1.387 ns at fast (1.2), and the SRAM clock
lead 0.785 to 1.519 ns at slow (0.5 to 1.5). ``ring_clk`` skew is 0.029 ns. Every figure is better
than route-10's, the base of release 1.0, and none meets its target. The global routes read within
0.03 ns of the routed result, as on route-10.

The fix stage split no trunk net this time. It split four root nets of the tool's trees under
large-gate sub-taps (16 loads each; ``FIX ... 16 loads split into 2 sets``), as on route-11.

Where the skew comes from (routed, ``reports/clock_taps_6_final.txt``, slow; excerpt)::

    # hub or tap                                     regs  slow min-max (mean)     fast min-max (mean)
    clock_hub_8                                      180  2.420-2.629 (2.612)   1.113-1.211 (1.198)
    u_ring_node.gen_bank\[0\].u_gate_valid.u_cell      1  2.420-2.420 (2.420)   1.113-1.113 (1.113)
    clock_hub_4                                      269  2.520-2.536 (2.528)   1.158-1.174 (1.166)
    clock_hub_2                                      266  2.527-2.543 (2.534)   1.159-1.171 (1.165)
    clock_hub_0                                      221  2.517-2.580 (2.562)   1.162-1.195 (1.185)
    clock_hub_13                                      66  2.644-2.744 (2.709)   1.249-1.282 (1.270)
    clock_gate_u_conceal_u_gate_lanes_u_cell         362  2.567-2.802 (2.741)   1.194-1.311 (1.269)
    clock_gate_u_motion_writer_u_gate_drain_u_cell   256  2.633-2.861 (2.806)   1.221-1.324 (1.299)
    clock_gate_u_fetch_u_gate_data_u_cell            131  2.731-2.927 (2.842)   1.279-1.387 (1.345)

- The three large gates' registers come last: 2.567 to 2.927 ns, against 2.485 to 2.748 ns under
  the hubs. Each large gate stands for ``clock_gate_stages`` = 3 chain stages (the gate and its
  buffer); on these routes the gated registers' means come 0.1 to 0.2 ns (about one stage) after
  the hubs', and under each gate they spread by 0.2 to 0.24 ns. That spread was not taken apart
  by sub-tap in this session; the sub-tap chains differ in length and take up to 128 registers
  each, and the fix stage split four of the tool's trees under them.
- The earliest registers are those of single-register small gates (``u_ring_node`` valid gates,
  2.420 ns), which hang one stage before their hub as a small gate does; with one register they
  are about one stage early.
- The other hubs (all but hub 8, which holds those gates) span 2.485 to 2.748 ns (0.26 ns),
  inside the target.
- Insertion: 9 stages of ``sg13g2_buf_16`` over 2,152 um of single-width wire from the centre,
  plus 1,761 um and 2 repeaters from the root, plus the tool's leaf trees.

Not tried in this session (each needs a run from the tree stage, about 1 h 40 min to routing):
one more stage for a large gate (``clock_gate_stages`` 4), single-register gates hung at the hub
like a tap, and sub-taps of at most 64 registers.

Timing and cells
----------------

Setup at 8.039 ns (the repair period), flow's extraction: after the tree's repair on the global
routes -0.214 ns (TNS -5.11; route-11 -0.246), routed and repaired +0.065 ns; hold +0.206 ns at
slow and +0.035 ns at fast. Final database: 36,516 cells (9,193 buffers, 1,342 clock buffers, 316
delay cells against route-10's 372, 287 diodes), cell area 753,275 um2, utilization 60.8%, no
router violation.

Layout picture: ``runs/route-12.png`` (``make layout-picture``, reduced to 800 pixels).

Sign-off and the ECO revision (build folder, not a clean checkout)
------------------------------------------------------------------

- ``signoff run signoff/alness_sib.toml`` on route-12 (own ``--out``, 3 jobs): 29 parts passed;
  ``record`` failed, because the figures differ from the recorded ones of route-10, the base of
  record (setup +0.359 against +0.036 ns, power 105.73 against 95.408 mW, cell area 753,280
  against 719,570 um2, wire 4.275 against 4.137 m, 4,222 excepted endpoints against 4,220).
  Hold +0.035 ns at fast. The clock tree draws about 10 mW more than route-10's by that reading;
  it was not split by net. Excerpt in ``runs/route-12-signoff.txt``.
- ``--only timing -D period=8.039`` (own ``--out``): setup +0.065 ns, hold +0.035 ns, every
  timing part passed: the base meets 124.4 MHz before any ECO round.
- ``scripts/read_views.tcl`` on the base's hand-off views (run by hand in the build folder, one
  session each): ``func`` setup +0.359 ns slow and hold +0.206 / +0.035 ns (slow / fast),
  ``shift`` setup +0.391 ns, hold the same; no net without or with partial parasitics. The
  ``func`` figures equal the sign-off run's.
- ECO rounds (``make signoff`` in the build folder, after ``make``), at 8.039 ns by the flow's
  extraction; touched and removed instances against the base:

  ========  =========  ======  =======  ========  ===============
  Round     Setup      Added   Removed  Touched   Since the base
  ========  =========  ======  =======  ========  ===============
  base      +0.065     -       -        -         -
  round_1   +0.242     1       0        2         2
  round_2   +0.242     0       0        0         2
  round_3   +0.215     60      69       60        62
  round_4   +0.215     0       0        0         62
  round_5   +0.215     0       0        0         62
  ========  =========  ======  =======  ========  ===============

  Round 3 rebuilds the ``mw_wready`` enable trees: it removes 69 buffers and adds 60. The
  co-located read through the scaling lanes (``reports/scaling_<round>.rpt``, slow, 8.039 ns)
  reads the same in every round: row-buffer macros +1.401 ns, into the component and factor
  registers +0.308, partial products +0.342, sign +4.631, clipped result +0.442 ns.
- ``make signoff`` in the build folder (after ``make``) then ran every part: each round's
  ``equiv`` and ``rtl`` passed; of the own checks only ``check-clock`` failed; the base's
  configuration 29 passed and the ECO revision's 30 passed (``frozen`` among them: setup
  +0.215 ns at 8.039 ns, hold +0.040 ns, 109.41 mW, 62 touched), each failing only ``record``
  against release 1.0's recorded figures. Excerpt in ``runs/route-12-signoff.txt``.
- The same flow from a clean clone of ``cfde6cb`` (``make signoff``, 8 threads, started 06:35
  UTC) stopped in its routing stage at about 09:00 UTC: ``the router left 14 violations``, all Metal5
  shorts of three signal nets (``net2632``, ``net5552``, ``rb_write_data[95]``) with each other
  and with the VSS strap at y = 1,126.5 to 1,128.3 um, over the RB column's edge at the mouth of
  RB channel 1; two rounds of removing those nets' wires and routing them again did not clear
  them. The build folder's run of route-11 met the same class at y = 1,451.6 um, and route-7 at a
  Metal5 strap too. The runs do not repeat exactly (:doc:`route-11`), so whether a run meets it
  is a matter of which run: the flow cannot yet be said to rebuild route-12 from a clean
  checkout. Not fixed in this session; a cure to try is a Metal5 routing blockage over the
  straps' ends at the channel mouths, or routing the last attempt with the strap's nets' shapes
  as obstructions.
