route-11: the designed clock trunk and the high-fanout trees, the base of the release 1.1 candidate
==================================================================================================

route-11 is the whole base flow of commit ``e429544`` on 8 threads (``make``), from global
placement on (synthesis and floorplan are those of route-10), with two changes:

- the clock trunk designed from the floorplan (``clock_tree_style trunk``; the floorplan page,
  section Designed trunk, and run clock-study-1 say why each choice was made);
- the nets of 32 loads or more built as buffer trees before the placement repair
  (``flow/fanout_trees.tcl``): 90 nets, 1,578 ``sg13g2_buf_8``, which the repair then sizes.

A first build of this run (commit ``91e3321``) also built trees on the clock gates' nets, since at
global placement nothing marks them as clock nets: the trunk then found no large gate, and the
tree stage read 0.852 ns of skew at slow. It was stopped in detailed routing; ``e429544`` leaves
every net into a clock pin, and the gates' nets, to the tree stage.

High-fanout nets
----------------

The longest run of buffers in series from a net's driver to a load, from
``reports/fanout_3_2_repair.txt`` (``report_fanout_depths``), on route-10 (its repaired database
and its final one, the same report run on them) and on route-11's repaired database:

.. list-table::
   :header-rows: 1

   * - Net (driver, loads)
     - route-10, repaired
     - route-10, final
     - route-11, repaired
   * - ``mw_wready``'s first gate ``_29212_`` (``nor2_2``, 261)
     - 7
     - 12
     - 4
   * - ``ro_ready``'s first gate ``_33031_`` (``nor2b_2``, 148)
     - 7
     - 7
     - 3
   * - ``_04054_`` (``nor2_2``, 287)
     - 8
     - 13
     - 7
   * - ``_10155_`` (``nor2_2``, 403)
     - 8
     - 11
     - 4
   * - ``net1163`` (``inv``, 1,643)
     - 8
     - 8
     - 5
   * - nets of 32 loads or more with 6 or more buffers in series
     - 25 of 95
     - not counted
     - 3 of 95

The other port inputs (``cr_arready``, ``cr_rvalid``, ``mw_awready``, ``mw_bvalid``) reach no gate
with 8 or more loads past its buffers on either run, so they have no such chain. The runs left on
route-11 (``_10826_``, 8; ``_04054_`` and ``_10827_``, 7) are repeaters on the long wire from a
weak driver to its tree's top buffers, which the repair adds for slew. Placed timing at 8.039 ns
(estimate, ideal clock): route-10 WNS -0.986 ns, TNS -22.77 ns, 30,008 cells; route-11 WNS
-0.263 ns, TNS -0.585 ns, 29,706 cells.

The clock tree
--------------

.. list-table:: Register latency of ``clk`` (ns)
   :header-rows: 1

   * - Stage
     - route-10, slow
     - route-10, fast
     - route-11, slow
     - route-11, fast
   * - Tree stage (estimate)
     - 2.323 to 2.875 (0.552)
     - 0.987 to 1.233 (0.247)
     - 2.168 to 2.539 (0.371)
     - 0.959 to 1.138 (0.180)
   * - Global routes, after the stage's repair
     - 2.521 to 3.311 (0.790)
     - 1.100 to 1.589 (0.489)
     - 2.268 to 2.605 (0.337)
     - 0.986 to 1.138 (0.153)
   * - Routed, ``scripts/check_clock.tcl``
     - 2.489 to 3.276 (0.787)
     - 1.081 to 1.531 (0.449)
     - 1.824 to 2.747 (0.923), on 102 open trunk nets (below)
     - 0.776 to 1.343 (0.567), on the same

Setup at 8.039 ns (estimate): after the tree and its repair -0.258 ns (route-10 +0.081); on
the global routes before and after the stage's repair -1.086 ns (TNS -142.4) and -0.124 ns (TNS
-0.42), against route-10's -0.923 and -0.454 ns.

The routed result (clean checkout of ``8a96661``)
------------------------------------------------

The routed figures come from ``make signoff`` on a clean clone of commit ``8a96661`` (the flow of
``e429544`` with the scaling report of the ECO rounds), 8 threads, started at 03:15 UTC. Its
synthesis, placement and tree-stage databases are byte for byte those of the same flow run in the
project's build folder; from the tree stage's repair on they differ (the detailed placer mirrored
16,024 cells against 16,025), and the two runs then went apart: the build folder's routing stage
met 2 to 11 Metal5 shorts to a VSS strap at y = 1,451.6 um (``net5886``, ``net5615``) for over 90
minutes of iterations and was stopped; the clean run routed with none left (routing stage
5,021 s, fix stage 455 s). A fixed thread count did not make the runs repeat here.

``make signoff`` stopped in the ECO's first round (below). Read on its base:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``make check-clock``
     - fails: ``clk`` 1.824 to 2.747 ns at slow (skew 0.923 ns), 0.776 to 1.343 ns at fast (skew
       0.567, insertion over 1.2); SRAM lead 0.822 to 1.089 ns; ``ring_clk`` skew 0.029 ns
   * - ``signoff run signoff/alness_sib.toml`` (own ``--out``)
     - fails ``parasitics`` (102 of 36,548 loaded nets with no or partial parasitics),
       ``routing`` (102 open nets; minimum-area misses on Metal3 to Metal5 at the wire ends of
       the same nets; two Metal4 spacing misses on ``sram_clock_motion_writer_0_1_3_clock``),
       ``lvs`` (the same 102 opens) and ``slack`` (hold -0.330 ns at slow, -0.333 ns at fast, on
       scan paths of ``u_conceal.table_0/1``); setup met at 8.333 ns
   * - the whole sign-off, completed
     - ``SIGNOFF FAIL alness_sib``: 23 passed; failed ``routing``, ``drc`` (the kit's deck:
       Metal3, Metal4 and Metal5 minimum area at 90, 91 and 11 places, one Metal4 spacing),
       ``lvs``, ``parasitics``, ``slack`` and ``record``; excerpt in ``runs/route-11-signoff.txt``
   * - ``--only timing -D period=8.039`` (own ``--out``)
     - setup -0.001 ns (one endpoint, ``u_reader.queue_read[1]`` to ``u_reader.skid_data[4]``),
       hold -0.330 ns as above; figures on the open nets
   * - ECO round 1
     - 204 hold buffers and 2 resizes, then the router stopped at its end: ``[ERROR DRT-0206]
       checkConnectivity error``, 91 nets with ``pin not visited``, all of them trunk, fan, hub,
       gate-chain and SRAM branch nets with the trunk's non-default rule
   * - ``scripts/read_views.tcl`` on the base's hand-off views (``func``, slow)
     - fails: 553 unannotated drivers, none with a load, and 102 partially annotated nets

Diagnosis
~~~~~~~~~

The 102 open nets are the nets with the trunk's non-default rule (twice the width and spacing on
Metal3 to Metal5). Each stage's own extraction, read back on its database with
``report_parasitic_annotation``, gives: after the routing stage (extracted in its session) 0
partially annotated nets, and the routing stage's database read in a new session and extracted
again also 0; after the fix stage 102, and the final database 102. The fix stage routes its
changes in an openroad session of its own, as every ECO round does; its router left the rule's
nets open at their pins and cut their wire ends under the minimum area, and reported nothing. The
ECO round's router, in the same situation, stopped on them. The routed clock figures above are
therefore read on open nets, and say little about the designed tree.

A second cause is in the design of the trunk: the fix stage split ten clock nets over the fanout
limit (``FIX ... loads split into 2 sets``). Six are the nets before the hubs 11, 12 and 14 to 17
in the spine, whose groups held eight small gates: the net before the hub carried the hub's
buffer and the eight gates, nine loads, and the hub's buffer drove nothing. The other four are
the roots of the tool's trees under four large-gate sub-taps (16 loads each). A split puts one
more buffer, at the centre of its loads, in front of them. Read at each trunk buffer's input
(slow, routed): the hubs without a split 1.436 to 1.639 ns, the six split hubs 1.680 to 2.257 ns;
the registers under unsplit hubs 1.850 to 2.151 ns, under hub 16 2.633 to 2.747 ns.

Fixes taken into the next run (route-12, commits ``c91cdc4`` and ``b7ed163``): every trunk net
keeps one load under the fanout limit (``clock_trunk_fanout`` 7, hubs of at most 6 ends, so the
net before a hub carries at most 7), and the trunk has no non-default rule (width and spacing
factors 1).

Tree report per hub, routed (slow and fast register latency of ``clk``, ns, from
``reports/clock_taps_6_final.txt``; excerpt)::

    # hub or tap                                     regs  slow min-max (mean)     fast min-max (mean)
    clock_hub_0                                      310  1.850-1.908 (1.895)   0.818-0.846 (0.839)
    clock_hub_5                                      356  1.896-1.931 (1.916)   0.833-0.857 (0.848)
    clock_hub_1                                      356  1.960-1.993 (1.975)   0.865-0.878 (0.872)
    clock_gate_u_motion_writer_u_gate_drain_u_cell   256  1.824-2.052 (1.983)   0.776-0.890 (0.848)
    clock_gate_u_fetch_u_gate_data_u_cell            131  1.835-2.083 (1.997)   0.807-0.948 (0.890)
    clock_hub_2                                      354  2.037-2.067 (2.054)   0.879-0.911 (0.899)
    clock_hub_18                                      62  2.055-2.151 (2.110)   0.914-0.949 (0.935)
    clock_hub_11                                     104  2.094-2.199 (2.139)   0.923-0.969 (0.946)
    clock_gate_u_conceal_u_gate_lanes_u_cell         362  2.018-2.287 (2.206)   0.892-1.018 (0.977)
    clock_hub_15                                     104  2.264-2.321 (2.287)   1.032-1.064 (1.045)
    clock_hub_17                                     104  2.259-2.341 (2.313)   1.046-1.084 (1.072)
    clock_hub_16                                     104  2.633-2.747 (2.685)   1.295-1.343 (1.318)

The base's slow Liberty view (``handoff/alness_sib_slow.lib``) gives the ``clk`` pin 0.0236 pF
and the ``ring_clk`` pin 0.0225 pF, each pin's wire and one root buffer's input (route-10:
0.5446 and 0.4034 pF). The two pin nets are not among the open nets (the root buffers' output nets are).

Cells on the final database: 36,378 (9,187 buffers, 1,342 clock buffers, 183 delay cells, 288
diodes), cell area 748,810 um2, utilization 60.7%.
