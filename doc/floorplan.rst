Alness-SIB floorplan and clocking
=================================

The block is one flat level with 14 single-port SRAMs, all with their pins on one long edge and
Metal1 to Metal4 blocked over them. Every wide bus enters on the north edge, so the floorplan is
set by the paths from the macros to the north pins and by the channels beside the macro strips.

Size
----

The first synthesis (``make synth``, flat, ``LANES`` = 4) gives the cell area that sizes the
core. The plan's estimate was 30,000 cells at about 18 um2. The design came out smaller, with
fewer and larger cells, so the planned size is corrected here. Nothing was added or removed to
move it.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells (no buffers or ties)
     - Flops
     - Cell area (um2)
   * - ``LANES`` = 4 (chosen)
     - 21,121
     - 5,403
     - 429,505
   * - ``LANES`` = 2
     - 18,353
     - 5,277
     - 396,571

Both settings keep one concealed record a clock. ``LANES`` = 4 is the nearer to the planned
30,000 cells and stays. After the bank release change the flow's synthesis gives 24,602 cells,
24,560 of them without buffers and ties, in 443,938 um2 (run route-3), which sizes the core
below.

The core follows from 53% starting utilization (cells and macros over the core) at 1.6:1:

.. math::

   A_{core} = \frac{443{,}938 + 1{,}613{,}532}{0.53} = 3{,}882{,}020\ \mathrm{um^2},
   \qquad W = \sqrt{1.6\,A_{core}} = 2{,}492.2\ \mathrm{um},\ H = 1{,}557.6\ \mathrm{um}

The macro columns and the spine need 2,473.4 x 1,542.9 um, so the core keeps that size. Snapped
to the site grid, the core is 2,492.64 x 1,561.14 um (5,193 sites by 413 rows, 3.891 mm2) and the
die, with a 15 um margin, is 2,523.36 x 1,591.38 um (4.016 mm2), long edge north. This die is the
outline at RTL freeze. The floorplan stage takes the core from it, not from the synthesized area,
and stops when the synthesized cells and macros are off 53% of that core by more than a point or
the macro columns do not fit. The RTL of ``612952b`` (445,816 um2 of cells) fills 52.9% of it.

Macro placement
---------------

A *facing pair* is two strips whose pin edges face one channel. Five rows along each pin edge
hold the ``A_DOUT`` capture flops, the hold cells and the drivers of the SRAM inputs, and the
rest of the channel is blocked for placement, so the channel carries wires to the spine and no
other logic. The global placement stage makes this true by construction: it inserts a
``sg13g2_buf_2`` on every SRAM input that logic drives, takes each capture flop to its
``A_DOUT`` pin, and packs these cells in pin order into the edge rows, each into the row where it
lands nearest its pin. While the rest of the design is placed, the cells are held and the rest of
the edge rows is blocked. Logic drawn into a channel reaches another channel of the same column
only through the spine, which left 4,829 global-routing cells with overflow over the RB column
when the rows were open (route-7). The rows open again for legalization, repair and hold cells.
On route-7's final database every driver of an SRAM input sits within 66 um of its pin (median
10 um) and every capture flop within 27 um, against 1,011 and 281 um in route-6. A cell of other
logic in a channel would reach the rest of the block only round the macro column, since Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east to west.
Back-to-back strips stand 15 um apart (16.6 um after snapping to rows).

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Instances
     - Orientation
   * - RB, records
     - West column, two facing pairs with 130 um channels, from y = 404 to 1,454 um
     - ``u_record_buffer.u_bank_0`` to ``3``
     - R0 (pins down) above each channel, MX (pins up) below it
   * - CB, row buffers
     - East column, two facing pairs, level with RB
     - ``u_fetch.u_bank_0`` to ``3``
     - R0 and MX
   * - MS, motion staging
     - South-west and south-east corners under the columns, each facing a 198 um channel below
       the column that opens onto the spine
     - ``u_motion_writer.u_bank_0`` (west) and ``1`` (east)
     - MX (pins up)
   * - VB, validity
     - South end of the spine, a 2 x 2 cluster around one 80 um channel open east and west
     - ``u_validity.u_bank_0`` to ``3``
     - R0 above the channel, MX below it

The spine between the columns is 923 um wide and holds the writer, reader, concealment and fetch
logic. VB leaves 217 um on each side of it at the spine's south end. The band of 120 um above
the columns holds the port registers. The plan put MS at the south end of the spine and VB
below RB, with 80 um channels and a 200 um band. Routing showed that 80 um RB and CB channels
overflow at their mouths, and that MS in the spine leaves the two south corners only 70 um
passages to the spine (F-1 and F-2 in :doc:`design_review`), so the columns take 130 um channels
and the south end changed as above. The core keeps its size. Soft placement blockages 30 um
deep cover the mouths of the seven channels (eight mouths), so the placer leaves room for the
wires that leave them. The macro placement script finds every macro by its master and instance
name.

Pins
----

The four wide buses are on the north edge on Metal2, west to east in the order ``ri_``, ``ro_``,
``cr_``, ``mw_``, each bus in ascending bit order with 40 um between interfaces. This order is
fixed from the floorplan on. Clocks, resets, the ring, scan and test pins are on the west edge on
Metal3.

Power grid
----------

Metal1 rails run along the rows. TopMetal1 straps 4 um wide at a 75.6 um pitch run north to
south over the whole core and are the block's supply pins. Metal5 straps 1.8 um wide at a 20 um
pitch run over the SRAMs and cross their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
TopMetal2 is left to the chip. The plan's Metal5 straps over the rows were not built, because the
grid generator refuses Metal5 straps parallel to the Metal1 rails (PDN-0179), so the rails join
the TopMetal1 straps directly. Signals use Metal1 to Metal5.

Clocking
--------

``clk`` has one tree. The SRAM clock pins lead the register tree by about 1.0 ns, because that
lead buys most of the 1.09 ns of ``A_DIN`` hold at the slow corner and helps the read path.
``ring_clk`` has its own small tree. The kit's fanout limit of 8 binds the trees too. Clock gates
(``sib_clock_gate``) sit on the scaling lanes, the fetch data path, the motion drain and each
configuration register.

The first routing run (route-1 in ``runs/``) built the tree with the SRAM clock pins 1.01 to
1.51 ns ahead of the register mean at the slow corner, a register skew of 0.49 ns and 143 hold
buffers. Its global routing overflowed at the mouths of the 80 um RB and CB channels, which led
to the floorplan above.

The SRAM clock pins hang on a branch of their own, built after the register tree: a root buffer
beside the ``clk`` pin drives two buffers, each with at most six channel branches (the kit's
fanout limit of 8), and every branch has the same number of repeaters, one each 800 um or less.
The register tree takes a buffer every 200 um (route-8; route-7 took one every 400 um). After the
tree is legalized, each group of registers more than 350 um from the tree buffer that drives it
gets a buffer beside it; the distance counts the route round any macro that lies across both L
shapes between the two (route-9; before, the straight line, measured before legalization, missed
the registers over CB bank 0 whose leaf buffer the legalizer had moved out of the bank to the
channel below). route-9 also gave each clock gate whose registers arrived more than 0.06 ns
before the register mean at the slow corner (placement estimate) a ``sg13g2_buf_4`` before its
clock pin, one a round for four rounds (two before the fetch data gate, one each before the
motion drain gate, two configuration gates and one factor gate). That made the register skew
wider, not narrower (0.949 ns at slow against route-8's 0.714), and put the fetch data gate's
port registers 0.668 ns after the mean at sign-off, so route-10 runs no such round
(``clock_balance_rounds`` 0) and the branches stay as the tree builder closes them.

The targets below follow from the budgets. At 8.039 ns a skew of 0.45 ns at the slow corner is
5.6% of the period, which with the 0.25 ns setup uncertainty leaves every register path 92% of the
period, and keeps the registers on port paths well inside the sign-off command's 500 ps of the
mean. Insertion delay counts twice in the 5% derates, so it is held to 2.8 ns at slow (0.28 ns of
derate on a path between far registers). The SRAM lead stays at about 1.0 ns because it buys most
of the 1.09 ns of ``A_DIN`` hold at the slow corner and adds to the read path. The fast corner's
targets are about the slow ones scaled by the tree stage's ratio of fast to slow (0.47 for skew,
0.43 for insertion). On the routed trees of route-13 and route-14 the insertion's ratio is 0.46
to 0.48, so the fast insertion target is the tighter of the two, and a tree that meets 2.8 ns at
slow still reads about 1.3 ns at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - route-6, slow
     - route-7, slow
     - route-7, fast
     - route-10, slow
     - route-10, fast
   * - Register skew of ``clk``
     - 0.45 ns slow, 0.25 ns fast
     - 0.689 ns
     - 0.838 ns
     - 0.464 ns
     - 0.787 ns
     - 0.449 ns
   * - Insertion delay of ``clk``
     - at most 2.8 ns slow, 1.2 ns fast
     - 2.500 to 3.189 ns
     - 2.333 to 3.171 ns
     - 1.049 to 1.513 ns
     - 2.489 to 3.276 ns
     - 1.081 to 1.531 ns
   * - SRAM clock lead on the register mean
     - 0.5 to 1.5 ns at slow
     - 0.596 to 0.963 ns
     - 0.486 to 1.138 ns
     - 0.265 to 0.673 ns
     - 0.634 to 1.036 ns
     - not measured
   * - Register skew of ``ring_clk``
     - 0.1 ns
     - 0.037 ns
     - 0.034 ns
     - 0.041 ns
     - 0.025 ns
     - 0.026 ns

The figures come from ``scripts/check_clock.tcl`` on each run's final database, extracted and
timed at each corner. route-7 misses the targets, and the check fails on it. At the tree stage
its skew was 0.375 ns, but two things spread the routed tree. The north band over the RB column
(``u_writer`` capture and queue registers) hangs on a branch that the tree builder took through
the RB channel between banks 0 and 1, so the route goes round RB bank 0, which no vertical layer
crosses, and these registers arrive up to 0.4 ns after the mean. The ``clk`` port also drives
554 fF of wire to the tree's root, 0.76 ns at the slow corner, which adds to every insertion
delay. The flow inserted 356 delay cells for hold. route-8, with a buffer every 200 um, routed to a
skew of 0.714 ns (2.481 to 3.194 ns at slow), a lead of 0.696 to 1.195 ns and a latest register
0.358 ns after the mean, for 0.35 ns more insertion delay; the check still fails on its skew and
insertion delay. route-9's balancing buffers widened the skew to 0.949 ns. route-10, the base of
record, keeps route-9's legalize-first, route-aware far buffers without the balancing: 0.787 ns
at slow (2.489 to 3.276 ns), 0.449 ns at fast, a lead of 0.634 to 1.036 ns, port registers within
0.411 ns of the mean and at most 99 ps of clock slew at typical by sign-off. The check fails on
skew and insertion delay at both corners; the item stays open after the four attempts.

Designed trunk (release 1.1 candidate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit ``91e3321`` the flow builds ``clk`` from a trunk designed from the floorplan
(``clock_tree_style trunk``, ``flow/clock_trunk.tcl``; ``tool`` keeps route-10's tree: run on route-10's stitched database at 4 threads it gave
2.323 to 2.874 ns at slow against route-10's 2.323 to 2.875 ns). The topology follows from the
macro columns: no upright layer crosses an SRAM, so every upright run of the trunk stands in the
spine, and the channels and bands are reached by level runs from it. The regions are found from
the macro boxes by instance name.

- A ``sg13g2_buf_16`` root beside the ``clk`` pin (and one beside the ``ring_clk`` pin), so that
  each pin drives one buffer input and about 10 um of wire, then two repeaters along the north
  band and down the spine to the centre of the taps (1,263, 844).
- Four fan buffers at the centre drive 30 chains, shared out so that each carries about the same
  first-stage wire. Every chain has 8 repeaters and 2,042 um of wire: it runs level to a column
  of the spine of its own (6 um apart), upright there, past its hub's row and back where the hub
  is near, and level to the hub. Equal stage count and equal wire make the chains alike.
- A hub drives at most 6 taps or small clock gates of one region (8 up to route-11); a tap is a
  buffer at the centre of at most 64 registers within 300 um. The tree builder builds each tap's
  and gate's tree. Every trunk net keeps one load under the fanout limit of 8 for an antenna
  diode, and the net before a hub, which carries the hub and its small gates, at most 7: on
  route-11 six hubs of eight small gates had nine loads there, and the fix stage split those
  nets behind one more buffer (run route-11).
- Clock gates stand at the centre of their own registers. A small gate (at most 24 registers)
  hangs one stage before its hub; a large gate (the lanes, drain and fetch data gates) stands in a
  chain of its own, cut short by three stages for the gate and its buffer, with sub-taps of its
  registers in each region reached by chains of their own. Gated registers are balanced by where
  the gate hangs, not by added delay.
- The trunk and the SRAM branch take twice the width and spacing on Metal3 to Metal5
  (``clock_trunk_width`` and ``clock_trunk_spacing`` 2): 383 trunk nets and 63 SRAM branch nets
  on route-16. route-11 had the rule, and its fix stage, routing in a session of its own, left
  the 102 nets of the rule open at their pins (run route-11), so route-12 to route-15 took the
  default rule. On this release's router a new session that routes changed nets leaves routed
  rule nets as they are: 24 trunk nets routed at the rule on route-15's database kept their
  shapes, with no partially extracted net, through a second session that resized a buffer and
  routed its nets (run route-16). On the global routes the rule took the register skew from
  0.543 to 0.493 ns at slow and 0.315 to 0.247 ns at fast, and the insertion from 2.885 to
  2.760 ns at slow and 1.375 to 1.234 ns at fast (route-15 against route-16, whose stages before
  the tree are route-15's).

.. list-table:: Hubs of the trunk (route-12's tree stage; route-11's in brackets)
   :header-rows: 1

   * - Region
     - Hubs
     - Taps and small gates
     - Route from the centre (um)
   * - Spine
     - 25 (19)
     - 150 (150)
     - 34 to 695
   * - North band
     - 2 (1)
     - 8 (8)
     - 1,223 and 1,621
   * - RB channels 0 and 1
     - 2 (2)
     - 10 (10)
     - 929 and 1,096
   * - CB channels 0 and 1
     - 2 (2)
     - 8 (8)
     - 1,093 and 1,317
   * - South bands, RB and CB
     - 2 (2)
     - 8 (8)
     - 1,368 and 1,592
   * - VB channel
     - 1 (1)
     - 2 (2)
     - 781
   * - Large gates (drain, fetch data, lanes)
     - 3 chains
     - 7, 15 and 11 sub-taps
     - 4, 2 and 4 stages before the gate

On route-12 the centre stands at (1,153.9, 843.9), 9 stages and 2,152 um of wire from every hub
(route-11: 8 stages, 2,042 um from (1,263.0, 843.9)). Its routed tree misses the clock targets
(run route-12): the large gates' registers come last and single-register gates first.

Run clock-study-1 in ``runs/`` gives the variants and why each choice was made.

Scan
----

Eight chains are stitched by location after global placement. Chains 0 to 6 run on ``clk`` with
761 or 762 flops each, and chain 7 on ``ring_clk`` with 81. No chain crosses a domain, and each
synchronizer's first stage is followed in its chain by its second, so no chain ends on a first
stage. ``scripts/check_scan.tcl`` checks these rules on the stitched database.

Wire model
----------

Every stage times wires with ``flow/layer_rc.tcl``, which ``scripts/fit_layer_rc.py`` writes
from a routed run's DEF and nominal SPEF. Resistance is the technology LEF's sheet resistance over
the minimum width (0.515 ohm/um on Metal2 to Metal5). Capacitance is a least-squares fit of each
net's extracted capacitance to its routed length per layer, over the nets longer than 600 um,
scaled by 1.12 at slow and 0.88 at fast as the sign-off command scales extraction. From
route-6 the fit gives the following values, and the residual is within 25% for 90% of the nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted (fF/um, nominal)
     - Platform's value (fF/um)
   * - Metal2
     - 0.168
     - 0.169
   * - Metal3
     - 0.185
     - 0.183
   * - Metal4
     - 0.177
     - 0.166
   * - Metal5
     - 0.191
     - 0.086

The platform's Metal5 value halved the long east-west nets, which is where route-6's slew and
capacitance misses were. Repair also buffers every wire longer than 800 um, about half the
length that a flop can drive on Metal5 within its 300 fF limit at the slow corner.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 8.039 ns, slow corner
   * - SRAM ``A_CLK`` to capture flop
     - 8.039 - 0.25 - 1.05 x 6.59 = 0.87 ns for wire and setup, so ``A_DOUT`` goes straight into
       a flop in the channel
   * - Input port to first flop
     - 8.039 - 3.2 - 0.25 = 4.59 ns (``ri_``, ``ro_ready``), 3.39 ns (``cr_``, ``mw_``)
   * - Scaling
     - Multiply, round and clip over two stages after the co-located entry is captured
   * - Concealed record after commit
     - 2 clocks, against 8

Synthesis and placement-stage repair aim at 8.039 ns so that every register path is designed
for 124.4 MHz, and the base is signed off at 8.333 ns.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay -ignore_clock_latency 8.0`` between ``clk`` and ``ring_clk``, both ways,
       with ``set_false_path -hold``
     - both
     - Every crossing is a four-phase request or acknowledge through a two-flop synchronizer,
       and its payload is held until the acknowledge returns. The bound keeps each crossing
       path under one core period.
   * - ``set_max_delay -ignore_clock_latency 4.0`` from ``rst_n`` and ``ring_rst_n``, with
       ``set_false_path -hold``
     - ``func``
     - Both resets are asynchronous and enter through reset synchronizers.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - They select the mode.
