Alness-SIB verification
=======================

The block is checked by a self-checking top-level testbench, a Python reference model, two
Murphi models, and the sign-off command ``signoff`` with its configuration in
``signoff/alness_sib.toml``. This page lists what each of them runs.

Testbench
---------

``tb/alness_sib_tb.sv`` instantiates ``alness_sib`` as ``dut`` and was written from
:doc:`specification`. Its scoreboard applies the writer rules to the records that it sends and
predicts every output record and every motion write beat. Stored records must equal the record
sent, and concealed records are rebuilt from the co-located memory image and the bank factors.
It also checks the AXI4 rules it can see (burst length 15, 256-byte alignment, ``wlast`` on the
16th beat, at most four bursts outstanding, no valid dropped before ready), the ports that must
stay low in reset, the forwarding of every ring byte, and the counters and ``STATUS`` at the end
of each run. A run that makes no transfer for 40,000 clocks fails.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - Three full pictures with a 57-CTU loss at one record a clock. Prints ``FIGURE
       stored_rate_pct``, ``FIGURE concealed_rate_pct`` and ``FIGURE conceal_latency_clocks``,
       and gives the activity for power
   * - ``test=errors``
     - Discards before the first start, dependent segments after an error, errors in areas 0
       and 63, a CTU cut short, a restart behind the commit point, out-of-sequence CTUs, CTU 511,
       records after a complete picture
   * - ``test=pictures``
     - Lost picture starts with resync below and above the last commit, a jump by two, losses
       at a picture boundary with different factors and bases, five pictures through two banks,
       then, each after a reset, pictures lost whole with their banks written after the writer
       passed their numbers (13, eight more in a lap that brings number 13 round with its bank
       committed two numbers ahead of the writer, then 1 and 4, then 8, 11, 12, 14 and 15)
   * - ``test=skip``
     - A 129-CTU loss and three losses resolved while the reader is drained, latency at most 8
   * - ``test=stress,seed=5``
     - Back-pressure on every port, an 80-clock read latency, read and write error responses
   * - ``test=core_reset``
     - ``rst_n`` alone with read and write bursts in flight, ring accesses during the reset, the
       first transfer at the third edge, discarding until an independent start
   * - ``test=ring_reset``
     - ``ring_rst_n`` alone in mid-frame and mid-picture, a frame at the second edge (not taken)
       and at the third (taken), 26 reset points across a write's crossing
   * - ``test=registers``
     - Reset values, masks, read-only and unused addresses, other node identifiers, unknown
       commands, short and back-to-back frames, a counter read while counting
   * - ``test=model``
     - Replays the reference model's vectors and compares every record and beat
   * - ``test=random,seed=1`` (2, 4)
     - Random losses, at full rate (seed 1) and with back-pressure (seeds 2 and 4)
   * - ``test=write_errors``
     - An SLVERR response to every write burst over 4,113 pictures, until ``WRITE_ERRORS``
       passes 2^21. It is not among the 12 runs of the bench check (see the mutant results
       below)

Every run also checks that ``cr_rready`` falls after each burst's last beat, and that each CTU
row is complete in its buffer before the reader could start it where the fabric meets the
requirement of :doc:`integration`. The pictures run releases banks by drain and by a jump that
passes over a committed bank, lands ``BANK_PICTURE`` writes one clock before, at and one clock
after a release, and makes the fetch guess the next picture wrongly and fetch row 0 again.

The last three parts of the pictures run program the banks as the software of :doc:`integration`
(section Programming sequence) does. A bank is written once ``STATUS`` shows it released, its
``BANK_PICTURE`` is read back, and a bank that reads released is written again for the next number.
The read-back must agree with the bench's bank model, and each part also lists the numbers that it
loses whole. The first write of a listed number must read released and every other write valid. In
the first part picture 13 is lost whole and its ``BANK_PICTURE`` write lands after picture 14 has
started, so the read-back must show the bank released. The next lap sends pictures 14, 15, 1, 4, 8
and 11 with their last ten CTUs, so its starts pass over one, two, three and two numbers. Each of
the eight numbers lost there (0, 2, 3, 5, 6, 7, 9 and 10) is written between about 3,000 and 9,500
clocks after the start that passed it, so its mark must hold that long. The writer stops after
picture 11, and once picture 11 has drained the software commits number 13, two numbers ahead of the
writer, before picture 12 starts. That read-back must show the bank valid, and the second picture 13
must read and write only through the bank written for it. In the second part pictures 1 and 4 are
lost whole, both banks are written after the writer passed those numbers, and every picture must
still come out. The third part sends picture 6 whole and then pictures 7, 9, 10, 13 and 0 with their
last ten CTUs, so its starts pass over one, two and two numbers and lose pictures 8, 11, 12, 14 and
15 whole. Each of their banks is written between about 2,500 and 6,400 clocks after the start that
passed its number, and pictures 13 and 0 must read through the banks written for them. Once picture
0 has drained, each of the five numbers is written again, after starts that must leave its mark set,
and must still read released. With the three parts, the mark of every number from 0 to 15 is held to
a late write. The software polls ``STATUS`` only while the ports move, so a block that stops still
fails the run at the 40,000-clock limit.

The bench does not check the order of read addresses within a row (only the data that arrives),
or the slot-reuse and one-picture-ahead rules other than through the data they would corrupt.
Latencies are measured from the clock that took the causing record, or from the last beat of the
row when that is later, so they are upper bounds.

The bench's bank model dates a picture start from the clock in which ``ri_`` takes the picture's
first record. The writer can hold that record in its queue while it waits for the reader, so the
block's start can come later. No case has a queued start that passes over a number, so the model
and the block agree in every run, but such a case would move the model's marks ahead of the
block's. In the first two parts every software write lands before the writer's next start, so
only the third part's writes after the drain hold a mark across starts that must keep it.

Other checks
------------

``scripts/bench_lanes2.sh`` builds the bench with a copy of the top whose ``LANES`` default is 2
and runs ``test=workload``, ``test=pictures`` and ``test=skip``. With two lanes the rates are
100 and the worst latency is 1 clock, as with four.

``scripts/x_check.sh`` runs ``tests/x_check_tb.v`` in Icarus with four-state values: both
resets, idle clocks, ring frames and records, failing if any control output is unknown after
reset. It found ``ro_conceal`` unknown for 65 clocks after the first picture started, from a
validity word read before it was written, and passes since the reader loads zero there.

``scripts/scan_shift.sh`` (``make scan-shift``) writes the netlist of the stitched or final
database and simulates shift mode in Verilator, with cells from the kit's Liberty and a model of
the clock gate. Every chain gets a random stream, then zeros and ones, and must return each bit
exactly its length later. It is zero-delay and two-state, so shift timing rests on the ``shift``
mode of static timing.

``scripts/check_clock.tcl`` (``make check-clock``) extracts the final database, loads it at
each corner with the sign-off scaling, and holds the tree to the targets of :doc:`floorplan`
(section Clocking): all 14 SRAM clock pins on the tree, their lead on the register mean within
0.5 ns of 1.0 ns at the slow corner, and the register skew and insertion delay of ``clk`` at each
corner. On route-3's final database it read the same register mean (2.790 ns) and skew
(0.607 ns) as the sign-off run, and it failed, as it should, with the lead set to 2.0 ns
(``CHECK_LEAD_NS=2.0``). On route-7 it fails on five items against the targets.

``scripts/check_ports.tcl`` (``make check-ports``) extracts the final database and reports the
worst setup and hold slack of each port group's inputs and outputs at both corners, and fails
on a negative one or on a hold cell next to an input port that feeds more than its own branch.
On route-7 it passed at 8.333 ns (``mw_`` inputs +0.165 ns, 69 hold cells next to inputs, each
on one branch), and with ``CHECK_STEM_FANOUT=0`` it failed on all 69, as it should.

``scripts/check_floorplan.tcl`` holds the placed design and the flow's settings to the outline,
starting utilization, macro orientation and channels, keep-outs, pin sides and the north pin
order, supply layers and scan flops. ``scripts/check_scan.tcl`` holds the stitched and final
databases to the chain rules. ``make eco-checks`` runs the floorplan check on the ECO revision's
final database. Its scan enable rule first failed there on all 5,409 flops, because every
``SCE`` pin of a routed database sits behind the buffers that the flow puts on ``scan_en``; the
rule now follows those buffers and delay cells, passes on route-10's and eco-1's final
databases, and fails on a copy of eco-1's with one flop's ``SCE`` moved to a net of its own
(``1 scan enables not on scan_en``).

``scripts/read_views.tcl`` (``make read-views``, ``make read-views-eco``) reads a revision's
hand-off views back in OpenSTA as a chip would, one session for each mode and corner: the
netlist, that corner's Liberty of the kit's cells and SRAMs, the corner's hand-off SPEF and the
mode's hand-off SDC. It prints the worst setup and hold slack, and fails on a missing view, on a
net with loads and no parasitics, and on a net whose parasitics do not reach every load. On
route-11's base views (``func``, slow) it failed, as it should, on 102 partially annotated nets,
the trunk nets that route-11's fix stage left open (553 drivers without parasitics drive no
load and are passed).

The mutant check of the CI run on ``6d7654b`` (``make ci``) caught 29 of 30 mutants over all
modules and 20 of 20 in control logic. Among those caught is bit 9 of the ring
node's ``passed`` marks stuck at 0, which ``test=pictures`` catches at the late write of lost
number 9. The command proved one more mutant equivalent (the enable of the concealment lanes' clock
gate with ``data_valid`` stuck at 1) and set one aside (the select of record buffer bank 1 with
``read`` stuck at 1). The coverage check of the same run covered 100% of lines and 99.07% of
branches. The uncovered branches are the reader's ``read_current`` path,
which the commit bypass and the VB read of the next CTU leave unused.

The one survivor is bit 21 of the 32-bit ``WRITE_ERRORS`` counter stuck at 0. The counter
has no preset and is cleared only by ``rst_n``, and every write burst gets exactly one response, so
the mutant shows only after 2^21 bursts. A burst carries one CTU's motion and the reader sends at
most one record a clock, so no legal input sets bit 21 in fewer than 2^21 x 64 = 134,217,728
clocks. The run ``test=write_errors`` comes within 0.03% of that bound. Each picture sends only CTU
509, the reader conceals the other 509 CTUs at one record a clock, and the write sink answers every
burst with SLVERR. After 4,113 pictures the bench reads 2,097,630 from ``WRITE_ERRORS`` at clock
134,255,372, with every record and beat checked as in the other runs. The run took 760 s of
processor time in a build made as the bench check makes it. In the mutant check's build it took
1,021 s and 1,038 s, and up to 1,912 s on a loaded machine. The scoreboard takes about 8% of the
time, so a lighter check would not shorten the run much.

The bench already has 12 runs, the most that the sign-off command takes, and the gate-level
simulation repeats every bench run eight times. ``test=write_errors`` is therefore an extra
bench of the mutant check in a configuration of its own, ``signoff/alness_sib_long.toml``, which
includes the base's and adds the run (``make mutants-long``, outside CI). An extra bench does not
count at a release. With the same entry, in a scratch copy of that configuration, the mutant check
(``--only mutants -j 4``, run ``mut3``) caught 30 of 30
mutants over all modules, bit 21 of ``WRITE_ERRORS`` by ``test=write_errors``, and 20 of 20 in
control logic. With that mutant on, the run ends with ``register 0x0014 read 0x000001de, expected
0x002001de``. The check took 67 minutes, because the run goes three times in a row: with no mutant,
again from a start of all ones, and then with the mutants that no shorter run catches (bit 21, and
the two that are then proved equivalent or set aside). ``make mutants-long`` on commit ``bfaac0c``, with the bench's
fourth pictures case, again caught 30 of 30 and 20 of 20, in 6,578 s on a machine shared with a
routing run. The coverage check with the entry (run
``cov3``) took 15 minutes and gave the same 100% of lines and 99.07% of branches. By these
figures the function checks in CI would take over an hour instead of about 3 minutes (an estimate,
since CI runs them with 8 jobs), so CI keeps the 12 runs, and at a release bit 21 still counts as a
survivor (29 of 30 by the bench alone).

Reference model and model check
-------------------------------

See :doc:`model_check`. ``make model`` runs both Murphi models (Debian package ``rumur``) outside
CI. ``python3 model/sib_model.py --self-test`` runs the model's hand-computed cases.

Sign-off
--------

``signoff run signoff/alness_sib.toml`` runs every check of the sign-off command on the routed
database; ``make signoff`` runs it after the flow and the project's own checks. The whole run on
route-6's base (``--record``, figures in ``runs/signoff.csv``) is recorded in ``runs/route-6.rst``;
what fails stands in ``signoff/pending``. CI runs the function checks (``--only
lock,design,bench,mutants,coverage``), the flow through global placement, the early constraint
check on the placed database and the floorplan check. Scripts of the project cover what the
command does not: the floorplan and scan targets (``scripts/check_floorplan.tcl``,
``scripts/check_scan.tcl``), the clock tree (``scripts/check_clock.tcl``), the constraint reading
(``scripts/check_constraints.tcl``), the scan shift simulation and the four-state check. On
route-6's final database the scan shift simulation returned every bit of all 8 chains and the
four-state check passed. The design is one flat level, so no flat-timing script across levels is
needed.

Dry run of the whole sign-off
-----------------------------

``make signoff-dry-run`` (``scripts/dry_run_signoff.sh``, the first step of ``make ci``) runs
``make -n --warn-undefined-variables signoff`` on the checkout, so that make resolves every
target and prerequisite of the whole sign-off and of the own checks that it runs, in seconds and
without running a stage. Only the recipe line that names ``$(MAKE)`` runs under ``-n`` (make runs
such a line even then); it starts the own checks under ``-n`` too, and the sign-off command
stands on lines of its own, so the dry run never starts it. The script fails when make exits
non-zero, when make writes anything to its error stream (an undefined variable or a missing
rule), when an own check's dry run fails, or when the dry run names no sign-off command for
either configuration. Run on the Makefile of release 1.0 (commit ``7eb2dba``, with the script
copied in), it failed as it should::

    dry run: make -n signoff exited 2
    dry run: make wrote to stderr:
    Makefile:242: warning: undefined variable 'ECO'
    make: *** No rule to make target '/alness_sib_eco.json', needed by 'signoff'.  Stop.
    dry run: no sign-off command for signoff/alness_sib.toml in the dry run
    dry run of make signoff: FAIL

On commit ``ba99b8b``, where ``eco/eco.mk`` is included before the ``signoff`` rule, it passes
(603 command lines).
