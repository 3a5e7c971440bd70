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
to the site grid, the core is 2,492.64 x 1,561.14 um (3.891 mm2) and the die, with a 15 um margin,
is 2,523.36 x 1,591.38 um (4.016 mm2), long edge north. These are the figures of the floorplan
stage (``FLOORPLAN`` lines of its log) and of the sign-off run's placement check in route-3.

Macro placement
---------------

A *facing pair* is two strips whose pin edges face one channel. Five rows along each pin edge
hold the ``A_DOUT`` capture flops, the hold cells and the drivers of the SRAM inputs, and the
rest of the channel is blocked for placement, so the channel carries wires to the spine and no
other logic. A cell of other logic in a channel would reach the rest of the block only round the
macro column, since Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east to west.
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
fanout limit of 8), and every branch has the same number of repeaters, one each 500 um or less.
After the tree, each group of registers more than 350 um from the tree buffer that drives it gets
a buffer beside it (12 in route-6). On route-6's final database, extracted and timed at each
corner (``scripts/check_clock.tcl``), the registers of ``clk`` sit at 2.500 to 3.189 ns at the
slow corner (mean 2.767 ns, skew 0.689 ns) and 1.089 to 1.484 ns at the fast corner, and the SRAM
clock pins lead the register mean by 0.596 to 0.963 ns at the slow corner. ``ring_clk`` has a skew
of 0.037 ns. The flow inserted 430 delay cells for hold, against about 700 budgeted.

Scan
----

Eight chains are stitched by location after global placement. Chains 0 to 6 run on ``clk`` with
761 or 762 flops each, and chain 7 on ``ring_clk`` with 81. No chain crosses a domain, and each
synchronizer's first stage is followed in its chain by its second, so no chain ends on a first
stage. ``scripts/check_scan.tcl`` checks these rules on the stitched database.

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
