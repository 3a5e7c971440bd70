Alness-SIB integration notes
============================

Alness-SIB is delivered as one hard block, ``alness_sib``, in two revisions: the base stepping at
120 MHz and the ECO revision at 124.4 MHz. Both have the same pins, outline, macros, power grid,
clock tree and scan chains. Each comes with its GDS, LEF abstract, netlist, Liberty and SPEF at
the slow, typical and fast corners, and the SDC of each mode. This page gives what the chip around
the block must provide.

Pins
----

The die is 2,523.36 x 1,591.38 um, long edge north. The four wide interfaces enter on the north
edge on Metal2, west to east in the order of the table below, each bus in ascending bit order.
The ring, clock, reset, scan and test pins are on the west edge on Metal3, in the band above the
macro columns. Every signal pin is 0.2 um wide and 1.0 um deep. The abstract obstructs Metal1 to
TopMetal1 over the block, apart from the pins, and leaves TopMetal2 to the chip.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Layer
   * - ``ri_valid``, ``ri_ready``
     - in, out
     - 1
     - north
     - Metal2
   * - ``ri_data``, ``ri_ctu``, ``ri_pic``
     - in
     - 128, 9, 4
     - north
     - Metal2
   * - ``ri_sos``, ``ri_indep``, ``ri_err``
     - in
     - 1
     - north
     - Metal2
   * - ``ro_valid``, ``ro_ready``
     - out, in
     - 1
     - north
     - Metal2
   * - ``ro_data``, ``ro_ctu``, ``ro_area``
     - out
     - 128, 9, 6
     - north
     - Metal2
   * - ``ro_sop``, ``ro_conceal``
     - out
     - 1
     - north
     - Metal2
   * - ``cr_araddr``, ``cr_arlen``, ``cr_arvalid``, ``cr_arready``
     - out, out, out, in
     - 32, 8, 1, 1
     - north
     - Metal2
   * - ``cr_rdata``, ``cr_rresp``, ``cr_rlast``, ``cr_rvalid``, ``cr_rready``
     - in, in, in, in, out
     - 128, 2, 1, 1, 1
     - north
     - Metal2
   * - ``mw_awaddr``, ``mw_awlen``, ``mw_awvalid``, ``mw_awready``
     - out, out, out, in
     - 32, 8, 1, 1
     - north
     - Metal2
   * - ``mw_wdata``, ``mw_wlast``, ``mw_wvalid``, ``mw_wready``
     - out, out, out, in
     - 128, 1, 1, 1
     - north
     - Metal2
   * - ``mw_bresp``, ``mw_bvalid``, ``mw_bready``
     - in, in, out
     - 2, 1, 1
     - north
     - Metal2
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - Metal3
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
     - Metal3
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - west
     - Metal3
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west
     - Metal3
   * - ``scan_en``, ``test_mode``, ``clk``, ``rst_n``
     - in
     - 1
     - west
     - Metal3
   * - ``VDD``, ``VSS``
     - supply
     - 33 straps each
     - over the core
     - TopMetal1

The north pins stand at a pitch of 3.36 um, and 43.48 um separate the last pin of one interface
from the first of the next. The west pins stand at a pitch of 2.52 um and run from north to south
in the order of the table, each bus with bit 0 northmost. The spans below are those of release
1.2's abstract (route-14), whose SHA-256 is
``d579d904413cc86bda11f163ad0372141b7030a575e086e7da88962ac44d3ec0``. The pins stand where
they stood in releases 1.0 and 1.1; the file differs from theirs
(``a9139fa3...16fb88``), and how was not read, since their files were not at hand.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span (um)
     - Pins
   * - ``ri_``
     - north
     - x = 15.26 to 502.66
     - 146
   * - ``ro_``
     - north
     - x = 546.14 to 1,036.90
     - 147
   * - ``cr_``
     - north
     - x = 1,080.38 to 1,665.22
     - 175
   * - ``mw_``
     - north
     - x = 1,708.70 to 2,300.26
     - 177
   * - ring, clocks, resets, scan and test
     - west
     - y = 1,473.68 to 1,572.16
     - 40

Clocks and modes
----------------

``clk`` is the core clock and ``ring_clk`` the register ring's clock. They are asynchronous to
each other, and every crossing between them is inside the ring node.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, base
     - ``func``, ECO revision
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 8.039 ns (124.4 MHz)
     - 40 ns
     - 0.25 ns, 0.05 ns
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 40 ns
     - 0.25 ns, 0.05 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift through the eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``

Both modes derate cells and nets by 5% early and late. The Liberty arcs count from the ``clk``
and ``ring_clk`` pins and include the block's clock insertion delay. Its mean at the registers of
``clk`` is 2.571 ns at slow and 1.180 ns at fast in release 1.2 (route-14's tree report, 2.375
to 2.851 ns and 1.094 to 1.372 ns over the registers). A root buffer stands beside each clock
pin: the slow Liberty view gives the ``clk`` pin 0.0239 pF and ``ring_clk`` 0.0200 pF.

Port budgets
------------

The SDC gives the chip's share of each port path, the same in both modes and both revisions.
Each delay counts from the clock edge at the block register nearest its clock's mean arrival
(``-reference_pin`` in the SDC). An input may change at the pin from that edge on and must be
stable by its maximum delay after it. An output is valid at the pin its maximum delay before the
next edge, which leaves the chip that long between the pin and its capturing register. Every
input is driven by an ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``ri_``, ``ro_``
     - ``clk``
     - 0.0 ns, 3.2 ns
     - 0.0 ns, 3.2 ns
   * - ``cr_``, ``mw_``
     - ``clk``
     - 0.0 ns, 4.4 ns
     - 0.0 ns, 4.4 ns
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 0.0 ns, 16.0 ns
     - 0.0 ns, 16.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0.0 ns, 4.4 ns
     - 0.0 ns, 4.4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 0.0 ns, 16.0 ns
     - 0.0 ns, 16.0 ns
   * - ``rst_n``, ``ring_rst_n`` in ``func``
     - none
     - at most 4.0 ns from the pin to the reset synchronizer, no hold check
     -
   * - ``rst_n``, ``ring_rst_n`` in ``shift``
     - ``clk``, ``ring_clk``
     - 0.0 ns, 20.0 ns
     -

Most ports meet a register directly. The ready inputs of the two output streams do not, since
``ro_ready`` and ``mw_wready`` drive the enables of an output register and its skid register
through logic. ``mw_wready`` to ``u_motion_writer.skid_data`` is the worst setup path of both
revisions (route-6 and route-10 sign-off, and the ECO rounds of eco-1), so its 4.4 ns must not be exceeded. The table below
names what sits behind each port, from the RTL and route-6's netlist.

.. list-table::
   :header-rows: 1

   * - Port
     - Inside the block
   * - ``ri_data``, ``ri_ctu``, ``ri_pic``, ``ri_sos``, ``ri_indep``, ``ri_err``
     - The writer's capture register (``u_writer.capture``), without logic
   * - ``ri_valid``
     - Gated by ``ri_ready`` into ``u_writer.capture_valid``
   * - ``ri_ready``
     - A gate on the register ``u_writer.blocked`` and the core reset
   * - ``ro_valid``, ``ro_data``, ``ro_ctu``, ``ro_area``, ``ro_sop``, ``ro_conceal``
     - The reader's output register, without logic
   * - ``ro_ready``
     - Combinational to the enables of the reader's output and skid registers (293 registers
       in route-6's netlist), and sampled by ``u_reader.ready_seen``
   * - ``cr_araddr``, ``cr_arvalid``
     - The fetch's address register. ``cr_araddr[7:0]`` is tied to 0 and ``cr_arlen`` to 15.
   * - ``cr_arready``
     - One gate into the address valid register
   * - ``cr_rdata``, ``cr_rresp``, ``cr_rlast``
     - The fetch's beat register, without logic, on the fetch's gated clock
   * - ``cr_rvalid``
     - Gated by ``cr_rready`` into ``u_fetch.beat_valid``
   * - ``cr_rready``
     - A gate on the register ``u_fetch.gap`` and the core reset
   * - ``mw_awaddr``, ``mw_awvalid``, ``mw_wdata``, ``mw_wlast``, ``mw_wvalid``
     - The motion writer's address and write data output registers. ``mw_awaddr[7:0]`` is tied
       to 0 and ``mw_awlen`` to 15.
   * - ``mw_awready``
     - One gate into the address valid register
   * - ``mw_wready``
     - Combinational to the enables of the write data output and skid registers (260 registers
       in route-6's netlist)
   * - ``mw_bresp``, ``mw_bvalid``
     - The response register, without logic
   * - ``mw_bready``
     - The core reset alone
   * - ``ring_in_valid``, ``ring_in_data``
     - The ring node's forwarding register and its frame decode, through a few gates
   * - ``ring_out_valid``, ``ring_out_data``
     - The ring node's forwarding register, without logic
   * - ``scan_in``, ``scan_out``
     - The first and last flop of each chain
   * - ``rst_n``, ``ring_rst_n``
     - Their reset synchronizers. In test mode, the reset pin of every flop of the domain.

The core reset on ``ri_ready``, ``cr_rready`` and ``mw_bready`` is the synchronizer's second
stage in ``func`` and the ``rst_n`` pin itself in test mode.

Resets
------

Both resets are asynchronous, active low, and released inside the block through two-flop
synchronizers. You hold ``test_mode`` and ``scan_en`` low in normal operation.

``rst_n`` is also the ARESETn of the ``cr_`` and ``mw_`` ports. Connect it to the reset of the
fabric side of both ports, because a burst that is cut by a core reset is not completed by the
block, and a fabric that kept running would take the next burst's beats as the rest of the old
one. The ports accept their first transfer at the third rising ``clk`` edge after ``rst_n`` rises.
After a core reset you rewrite both configuration banks, and the entropy decoder should restart at
an independent slice segment, because the writer discards everything before one.

``ring_rst_n`` resets the whole ring. The node takes the first byte of a frame at the third rising
``ring_clk`` edge after ``ring_rst_n`` rises, so the ring master must send nothing before that
edge and must keep ``ring_in_valid`` low for at least one clock before its first frame. A ring
reset alone leaves the core, the picture in flight and the configuration untouched.

Fabric requirements
-------------------

The 8-clock bound on a concealed record holds only if the co-located row arrives in time. The fetch
keeps up to four read bursts of 16 beats outstanding, and the reader needs a row of 480 beats every
1,920 clocks at full rate. The fabric must therefore accept four outstanding read bursts and return
the first beat of a burst within 200 clocks of the first clock in which ``cr_arvalid`` presents its
address, with no more than one idle clock between beats on average. The motion writer keeps up to
four write bursts outstanding and needs 480 beats every 1,920 clocks, so its share of the write
fabric is a quarter of the port's bandwidth.

Both ports use a single ID, INCR bursts of 16 beats of 16 bytes, and addresses aligned to 256
bytes.

Register ring
-------------

The node answers to identifier 0x5B. Frames are given in :doc:`interface`. With ``clk`` at
100 MHz or more, frames may follow each other back to back.

Programming sequence
--------------------

#. After ``rst_n``, write bank 0's bases and factors, then ``BANK_PICTURE`` with the first
   picture's number and the valid bit.
#. Before each picture's last CTU row starts, commit the next picture's configuration in the
   other bank. The fetch loads the next picture's first row from it during that last row.
#. Rewrite a bank only after ``STATUS`` reports it released (its picture drained, or its number
   passed over by a picture lost whole).
#. Read ``BANK_PICTURE`` back after writing it. If its valid bit is clear, the writer has passed
   that number: write the bank again for the next number.

Motion write-back of picture ``p`` becomes the co-located motion of later pictures. Give each
picture's ``MOTION_BASE`` a region of 510 x 256 bytes that no bank still uses as
``COLOC_BASE``.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide, at a pitch of 75.6 um for each of
``VDD`` and ``VSS``, running north to south over the whole core. TopMetal2 belongs to the chip.
The chip's TopMetal2 straps of each net are taken to run east to west every 100 um, and the
block is fed only where they cross its TopMetal1 straps. The static IR drop limit of 3% per rail
is checked with those feed points, which ``scripts/feed_points.tcl`` writes into
``signoff/alness_sib_feed.toml``. A wider TopMetal2 pitch at the chip moves the drop, and the
chip's own drop adds to the block's. Release 1.2's sign-off runs read 0.098% on ``VDD`` and
0.085% on ``VSS`` (base, route-14), and 0.102% on ``VDD`` (ECO revision).

Release 1.2's base draws 105.28 mW at the typical corner with the activity of the testbench's
``test=workload`` run (route-14's sign-off), and its ECO revision 108.94 mW on the same workload.

Views
-----

``make handoff`` writes the base's views from ``build/flow/6_final.odb``, and ``make handoff-eco``
those of the ECO revision from ``build/eco/6_final.odb`` (``make eco-signoff`` runs it too). Each
view comes from an ``openroad`` session of its own, and a view is made again when the content of
its database, script, settings or constraints changes. Paths below are relative to the build
folder, ``build/flow`` for the base and ``build/eco`` for the ECO revision.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Made from
   * - GDS
     - ``6_final.gds``
     - ``6_final.def``, streamed by KLayout with the kit's cell and SRAM layouts
       (``flow/stream_gds.py``)
   * - LEF abstract
     - ``handoff/alness_sib.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
       (``flow/handoff_abstract.tcl``)
   * - Netlist
     - ``handoff/alness_sib.v``
     - ``write_verilog`` of ``6_final.odb`` without fill cells or supply pins
       (``flow/handoff_abstract.tcl``)
   * - SPEF per corner
     - ``handoff/alness_sib_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - OpenRCX extraction of ``6_final.odb`` with the kit's nominal rules, capacitance scaled by
       1.12 at slow, 1 at typical and 0.88 at fast, as sign-off scales it
       (``flow/handoff_corner.tcl``)
   * - Liberty per corner
     - ``handoff/alness_sib_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` on ``6_final.odb`` with that corner's cell and SRAM Liberty alone,
       that corner's SPEF and the ``func`` SDC without its input drivers, at the revision's period
       (``flow/handoff_corner.tcl``)
   * - SDC per mode
     - ``handoff/alness_sib_func.sdc``, ``alness_sib_shift.sdc``
     - ``write_sdc`` of the mode's constraints read on ``6_final.odb`` with the slow and fast SPEF
       and propagated clocks, at the revision's period (``flow/handoff_mode.tcl``)

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the
SRAMs' -55 C view). Each Liberty view is written with one corner loaded, because with several
loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the chip.
The input drivers are left out of the model because ``write_timing_model`` counts the clock
port's driver into every arc. The SPEF states the corner's scale in its ``*C_UNIT`` line
(``1.12 PF`` at slow), so read it with a reader that honours that unit. The base's final stage
writes the same netlist and abstract as it saves the database.

Read back in OpenSTA (``scripts/read_views.tcl``: netlist, corner SPEF and mode SDC), release
1.2's views give the figures of their sign-off and flow runs: the base ``func`` setup +0.232 ns
at slow, hold +0.206 ns at slow and +0.050 ns at fast; the ECO revision ``func`` setup +0.167 ns
at 8.039 ns, hold +0.205 and +0.050 ns (route-14).

Revisions
---------

The ECO revision is made from the routed base by timing ECO rounds alone (``make eco``). The
rounds add buffers and resize or move cells, and together they add, resize or move at most 1,500
instances (64 by the flow's count in release 1.2's rounds, against the base's cells). One round
also removes buffers: round 3 takes out the 82 buffers of the ``mw_wready`` enable trees and puts
60 in their place. The ECO sign-off configuration
(``signoff/alness_sib_eco.toml``) holds the revision to the base with its ``[frozen]`` check.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - ``clk`` period in ``func``
     - 8.333 ns (120 MHz)
     - 8.039 ns (124.4 MHz)
   * - Port budgets, ``shift`` mode and ``ring_clk``
     - as given above
     - the same
   * - Ports, pins, pin order, outline, clock tree, logic, TopMetal1 straps and their vias
     - routed base
     - the same, checked by ``[frozen]``
   * - Macros, every supply wire and via
     - routed base
     - the same, compared with the base by the ECO's final step
   * - Scan chains
     - eight chains
     - the same chains, checked on the ECO's final database by ``scripts/check_scan.tcl``
   * - LEF abstract
     - ``build/flow/handoff/alness_sib.lef``
     - identical to the base's (SHA-256 of both of release 1.2's, route-14)
   * - Netlist, SPEF, Liberty, SDC
     - from the base's database
     - from the ECO's database. The cells that the rounds changed differ, and the ``func`` SDC
       has the ECO period.

Because the abstract, the pins and the supply straps are the same, you can replace one revision by
the other without changing the chip's floorplan, routing or power grid. The Liberty views carry no
period, so only the ECO's changed cells move their arcs. Time the chip at 124.4 MHz only with the
ECO revision's views.
