Alness-SIB design review
========================

Two rounds of findings against the plan came before design work, each from the requirements and
the plan alone, and each worked through a concrete failing case. The table gives the case, its severity,
the fix now in :doc:`specification`, and the bench run or flow run that covers it. Bench runs are
named as ``signoff`` names them (their plusargs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The reader waits for CTU 5, which is committed as skipped. Reading validity back from VB,
       then the co-located entry, then scaling, puts the concealed record 10 to 11 clocks after
       its turn, against 8. A resync that commits 149 skipped CTUs can hold the VB read back.
     - high
     - The concealment unit scales every region ahead of the merge without waiting for
       validity. The reader takes a waiting CTU's word from the commit and has priority on VB.
     - ``test=skip`` (latency and a skip run of over 100 CTUs), ``FIGURE
       conceal_latency_clocks`` of ``test=workload``
   * - DR-2
     - One configuration bank for units that work on two pictures: row 0 of picture p+1 is
       fetched late, or picture p's tail is concealed and written with p+1's factors and base.
     - high
     - Two banks tagged with picture numbers. Each unit uses the bank of its own picture. The
       fetch loads row 0 of p+1 during p's last row.
     - ``test=pictures`` (losses at the boundary, different factors and bases per picture)
   * - DR-3
     - A lost picture start deadlocks the record buffer or shifts every later picture by one
       bank.
     - high
     - ``ri_pic`` replaces a picture-start flag. A new number first commits the rest of the old
       picture as skipped.
     - ``test=pictures`` (resync below and above the last committed CTU, a jump by two)
   * - DR-4
     - A core reset in mid-burst leaves the fabric expecting the rest of a burst.
     - high
     - ``rst_n`` is the ARESETn of both AXI4 ports. The bench's fabric models reset with it.
     - ``test=core_reset``
   * - DR-5
     - Configuration in the ring domain is cleared or switched by a ring reset alone.
     - high
     - Both banks live in the ``clk`` domain under ``rst_n``, written through a four-phase
       crossing.
     - ``test=ring_reset``
   * - DR-6
     - The ring cannot refuse a byte, so a frame during the node's reset release is lost.
     - medium
     - The first ``ring_clk`` edge that takes a frame is stated (the third after release).
     - ``test=ring_reset`` (a frame at that edge and one an edge earlier)
   * - DR-7
     - Scaling each record instead of each region multiplies the lane work by four.
     - medium
     - Each region is scaled once and held for its four areas.
     - ``FIGURE concealed_rate_pct`` of ``test=workload``, cell counts of both ``LANES`` settings
       in :doc:`floorplan`
   * - DR-8
     - The east column with three facing pairs is 1,418 um tall under a 200 um band, in a core
       1,594 um high.
     - high
     - MS moves to the south end of the spine, and each column holds two pairs. F-2 below
       later moves MS into the two south corners under the columns.
     - Floorplan check in ``make flow-ci``, global route overflow at the channel mouths
   * - DR-9
     - A base repaired at 8.333 ns leaves lane stages up to 294 ps short at 8.039 ns, which the
       ECO's 1,500 instances cannot recover.
     - medium
     - Synthesis and placement-stage repair aim at 8.039 ns.
     - Placed timing at 8.039 ns in ``runs/``, ECO round record
   * - DR-10
     - About 0.3 ns of hold is missing on each of the 704 SRAM data inputs after OCV.
     - low
     - The SRAM clock pins lead the register tree by about 1.0 ns, and about 700 hold cells are
       budgeted in the channels.
     - Hold at slow and fast after the clock tree, with the count of hold cells

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A CTU cut short by an error is neither complete nor skipped, so it never commits and the
       output hangs.
     - high
     - An error commits the CTU in progress at once with the regions whose four records were
       stored (validity 0x001F for 20 good records).
     - ``test=errors``
   * - R2-2
     - A slice restarts at a CTU that is already committed. The writer either runs past 509 or
       overwrites slots in use.
     - high
     - The writer drops records of committed CTUs and stores from the first uncommitted one.
     - ``test=errors``
   * - R2-3
     - The concealment unit, two regions ahead, scales CTU 0 of picture p+1 with picture p's
       factors.
     - medium
     - Each region carries its picture number, and the factors come from that picture's bank.
     - ``test=pictures``
   * - R2-4
     - After a core reset in mid-CTU the writer counts areas from 0 and stores records in the
       wrong areas.
     - high
     - The writer leaves reset discarding until an independent start. The reader starts at CTU 0
       of that picture with the earlier CTUs skipped.
     - ``test=core_reset``
   * - R2-5
     - A ring reset after the first synchronizer stage has taken the request lets the bank
       capture a cleared payload.
     - medium
     - The payload is held in flops without reset that change only while request and
       acknowledge are both low. No new request starts until acknowledge is low.
     - ``test=ring_reset``
   * - R2-6
     - With one outstanding burst and 80 clocks of fabric latency a row takes 2,880 clocks, and a
       committed concealed CTU waits about 960 clocks at the row start.
     - medium
     - The fetch keeps four bursts outstanding, and the fabric's latency and bandwidth are stated
       in :doc:`integration`.
     - ``test=stress,seed=5`` (80-clock read latency)

Found by runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - About 320 nets leave each RB channel and 285 each CB channel, against about 360
       horizontal tracks in an 80 um channel of which the SRAM nets take 280. Global routing
       overflows at the channel mouths and detours over the SRAMs.
     - high
     - The RB and CB channels are 130 um wide, with the height taken from the north band (120
       um instead of 200 um) and from the space below the CB column. The VB and MS channels
       stay at 80 um or more. The core keeps the size that 53% utilization gives.
     - Runs route-1, exp-1 and route-3 in ``runs/``, and the floorplan check
       (``scripts/check_floorplan.tcl``) of every channel width
   * - F-2
     - With the wider channels the placer filled them with writer, reader and fetch logic. A
       cell in a channel reaches the spine or another channel only round the macro column, so
       exp-1 routed 334 um nets with 0.25 pF and estimated -4.6 ns at global routing. Blocking
       the channels pushed that logic into the corners beside the MS pair, whose only way to
       the spine was two passages of 70 um between MS and the columns, and global routing
       overflowed 7,746 times over the nearest SRAMs (route-2).
     - high
     - Each channel keeps five rows along each pin edge for its SRAMs' cells, and the rest is
       blocked. The MS banks move from the south end of the spine into the two south corners
       under the columns, pins up, each facing a 198 um channel that opens onto the spine. VB
       moves from below RB to the south end of the spine, where it leaves 217 um on each side.
       No corner is left that reaches the spine only through a narrow passage.
     - Runs route-2 and route-3 in ``runs/``, and the floorplan check of the channels and their
       mouths
   * - F-3
     - The global-route estimate reads long nets lighter than extraction. On the first routed
       base the sign-off run found 157 slew and 233 capacitance misses at the slow corner, 12
       SRAM ``A_DIN`` slews over the macro's limit and -1.74 ns on the ring node's read path
       under its 8 ns crossing bound, none of which the flow had seen.
     - high
     - Every stage times wires with per-layer values fitted to extraction
       (``flow/layer_rc.tcl``: the platform's Metal5 capacitance was half the extracted one). A
       buffer beside every driven SRAM input and each capture flop at its ``A_DOUT`` pin are
       placed by construction before global placement, with the rest of the edge rows blocked
       to other logic while it runs. Repair buffers every wire over 800 um. The routing stage
       extracts on a saved copy, repairs in two rounds and routes the changes in the same
       session, and a fix stage buffers what is left over a limit.
     - Runs route-3 to route-7 in ``runs/``, and the sign-off run's ``electrical`` check
   * - F-4
     - The SRAM clock root drove all 12 channel branches, over the kit's fanout limit of 8.
     - medium
     - The root drives two buffers, each with at most 6 branches, west to east.
     - Runs route-4 to route-6, the sign-off run's ``electrical`` check
   * - F-5
     - Registers up to 928 um from the tree buffer that drives them; one had 540 ps of clock
       slew at the typical corner (at most 150).
     - medium
     - After the tree, each group of registers more than 350 um from its tree buffer gets a
       buffer beside it. Buffering every clock wire over 250 um instead raised the skew from
       0.67 to 1.44 ns.
     - Runs route-4 to route-6, the sign-off run's ``clocks`` check
   * - F-6
     - Extraction in a session rewrites the wires it reads and loses the router's minimum-area
       patches: route-4 and route-5 saved their routed databases after extracting and had over
       9,000 minimum-area misses at sign-off (27,000 by the kit's DRC deck), which the router's
       own report did not show.
     - high
     - Every stage saves its database before it extracts, and extraction inside the routing
       session runs on a saved copy in a session of its own.
     - Runs route-4 to route-6, the sign-off run's ``routing`` and ``drc`` checks
   * - F-7
     - The register skew of ``clk`` was 0.689 ns at the slow corner in route-6 and 0.838 ns in
       route-7. The branches behind the motion drain and fetch data clock gates came up to
       0.4 ns early, and the north band over the RB column comes 0.4 ns late, because its branch
       is routed through the RB channel and round RB bank 0, which no vertical layer crosses.
       The ``clk`` port itself drives 554 fF to the tree's root.
     - high
     - Open in part. The sign-off clock items are closed on route-10: port registers within
       0.411 ns of the mean and at most 99 ps of clock slew at typical, by tree buffers legalized
       before the far-register rule and a rule that measures by the route round the macros. The
       derived targets in :doc:`floorplan` stand in ``scripts/check_clock.tcl``, which fails on
       all four attempts: a buffer every 400 um (route-7, 0.838 ns at slow), every 200 um
       (route-8, 0.714 ns, the best), buffers before early clock gates (route-9, 0.949 ns) and
       route-10 (0.787 ns at slow, 0.449 ns at fast, insertion 3.276 ns against 2.8). The item
       stays in the pending list with that figure and cause. A fifth attempt, different in kind,
       builds a trunk designed from the floorplan: a root beside each clock pin, equal-stage and
       equal-wire chains that run upright only in the spine, taps by region, and gates hung by
       their stage count (clock-study-1). On its global routes, route-11 read 0.337 ns at slow
       and 0.153 ns at fast, with 2.605 ns of insertion delay, but its fix stage left the 102
       nets of the trunk's wide-wire rule open, so its routed figure is no reading (route-11).
       The sixth attempt, route-12, keeps the trunk at the default rule and every trunk net one
       load under the fanout limit: routed 0.508 ns at slow and 0.274 ns at fast, insertion
       2.927 and 1.387 ns, SRAM lead up to 1.519 ns, better than route-10 on every figure and
       still outside each target; the large gates' registers come last (route-12). route-13,
       the same flow rebuilt from a clean clone (release 1.1), routed 0.482 ns at slow and
       0.248 ns at fast, insertion 2.823 and 1.307 ns, SRAM lead 0.714 to 1.275 ns: fast skew
       and the SRAM lead meet their targets, slow skew and both insertions do not. A seventh
       attempt (exp-13: one more stage for large gates, sub-taps of at most 64 registers) read
       worse on its global routes at fast and in setup and was not routed (route-13).
       route-14 missed on all four and route-15 on three. A ninth attempt, route-16, gives the
       trunk its twice-wide rule again, since this release's router leaves a routed rule net as
       it is in a later session (two scratch tests, run route-16): on its global routes 0.493 ns
       of skew at slow and 0.247 ns at fast, insertion 2.760 and 1.234 ns, against route-15's
       0.543, 0.315, 2.885 and 1.375 ns. Its routing stage had not ended when the session did,
       so it has no routed figure.
     - Runs route-7 to route-16, exp-13, clock-study-1, ``make check-clock``, sign-off ``clocks``
   * - F-8
     - The worst setup path of route-6 at 8.039 ns runs from ``mw_wready`` into the skid and
       ``mw_wdata`` enables. It holds no hold cell: the capture registers sit behind the drain
       gate, whose branch came 0.53 ns before the port budget's reference register, and the
       pin is 1.3 mm from the logic. The flow read the path 0.18 ns better than sign-off,
       because its constraints were read before the extracted wires.
     - medium
     - The routing stage reads the constraints again after each extraction, so its port budgets
       match sign-off. ``scripts/check_ports.tcl`` reports each port group's slack and fails on a
       hold cell on an input stem that feeds more than its own branch (none in route-6 or
       route-7, 69 hold cells next to inputs, each on one branch).
     - Runs route-6 and route-7, ``make check-ports``
   * - F-9
     - Every stage hashed the whole settings file, so a routing change ran synthesis again.
     - low
     - Settings are split by stage (``flow/settings/``), and each stage's stamp hashes its own
       stage's settings and those before it. route-7 changed the clock tree settings and
       restarted at the clock tree stage.
     - Run route-7
   * - F-10
     - Picture 12 arrives cut short and 13 is lost whole. The bank that the software writes for
       13 after picture 11 drains lands after the writer has started 14. The release by a
       passed number acted only in the clock of the picture change, so the bank stays valid:
       sixteen pictures later picture 13 is concealed with its bases, and two such losses leave
       no bank for the pictures that follow, so the block stops.
     - high
     - A number stays passed until the writer starts it or one of the two numbers before it. A
       bank valid with a passed number is released in any clock, and a ``BANK_PICTURE`` write of
       a passed number leaves the bank released. The programming sequence reads the bank back
       and writes it for the next number when it reads released. Marks kept for one number
       ahead only dropped a legal write two numbers ahead, as a bench probe and the message
       model both showed, so two are kept.
     - ``test=pictures`` (the lost-picture cases), the message model (:doc:`model_check`,
       section Decisions)
