# Alness-SIB

Alness-SIB is the syntax buffer with error concealment of a broadcast HEVC decoder, implemented
in IHP SG13G2. It sits between entropy decoding and reconstruction, holds one 128-bit record per
8x8 area for 16 CTUs in SRAM, and replaces the records of every 16x16 region lost to a missing
packet with a skip record built from the co-located picture's motion, scaled per reference. The
block is one flat level with 14 SRAM macros, at 120 MHz for the base stepping and 124.4 MHz for
the ECO revision.

![Routed layout of run route-10, the base of record: RB and CB columns west and east, MS in the two south corners, VB at the spine's south end](runs/route-10.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the
floorplan and clocking, the integration notes, verification, the model check and the design
review. Run records are in `runs/`.

## Status

The RTL is frozen at commit `0a6c75d` (see the specification, section RTL freeze). The figures
below come from run route-10 (the base) and run eco-1 (the 124.4 MHz revision), both made with
the flow of commit `44818c1`, and from their whole sign-off runs with the sign-off files of
commit `5b57695` (the base's recorded in `runs/signoff.csv`); run release-1.0.1 made them again,
to the same figures, from commit `ba99b8b` in one `make signoff`. From commit `91e3321` on, the
flow builds the release 1.1 candidate instead (a clock trunk designed from the floorplan and
buffer trees for high-fanout nets; see Release 1.1 below), so `make` on this commit does not
make route-10: build release 1.0.1 from its own commit.

**The base stepping is signed off at 120 MHz**: `signoff run signoff/alness_sib.toml` gives
`SIGNOFF PASS` on route-10 (29 checks passed; `runs/route-10.rst`, `runs/route-10-signoff.txt`).
**The 124.4 MHz revision is signed off at 124.4 MHz**: five timing ECO rounds on route-10's routed
database (`make eco`, run eco-1, `runs/eco-1.rst`) touch 101 instances by the flow's count, each
round proved equivalent to the RTL, and `signoff run signoff/alness_sib_eco.toml` gives
`SIGNOFF PASS` at 8.039 ns (30 checks passed, the `[frozen]` check of the tree, macros, pins, outline, grid and TopMetal layers among them) (`runs/eco-1-signoff.txt`).

Closed: the specification and interface, the RTL, the bench (12 runs and a long
`test=write_errors` run that kills the last mutant outside CI), the reference model and the two
Murphi models, the constraints of both modes, the floorplan, the SRAM pin edges built by
construction, the wire model fitted to extraction, settings split by stage, the fix stage on the
routed base (capacitance, slew, setup at the sign-off period, hold), the sign-off clock items
(port register skew 0.411 ns, clock slew 99 ps at typical), the incremental ECO rounds, and the
hand-off views of both revisions (`make handoff`, `make handoff-eco`). The scan shift
simulation, the four-state check, the port path check and the scan and floorplan checks of the
revision pass on these databases.

Open:
- The clock tree's own targets (design review F-7, `signoff/pending`): `scripts/check_clock.tcl`
  fails on route-10 with a register skew of 0.787 ns at slow against the derived 0.45 ns (0.449
  at fast against 0.25) and an insertion delay of 3.276 ns against 2.8. Four attempts (route-7
  to route-10) have missed it; the best skew was route-8's 0.714 ns. The routed tree detours
  round the macro columns, the clock gates' branches close in fewer levels than the register
  tree, and the `clk` port drives 554 fF to the root. Sign-off's own clock checks pass. The fifth
  attempt, the designed trunk of route-11, read 0.337 ns at slow on its global routes, but its
  routed database has 102 open trunk nets (its record), so its routed 0.923 ns is no reading of
  the tree; the sixth, route-12, is in its record.
- The mutant `u_ring_node.write_errors[21]` stuck at 0 survives the CI bench (29 of 30 caught);
  `make mutants-long` kills it in about 70 minutes.
- The global routing stage of route-10 left a stray file named with a control character
  (a copy of its congestion report) in the project's root; route-11's routing stage did the same
  three times (on 24 December at 02:25 and 04:11 UTC in the build folder's runs, 04:23 UTC
  in the clean clone's), each time a copy of a congestion report of the incremental global
  route. The likeliest cause is the
  router keeping the report's file name past the command that gave it, and writing it again from
  a later incremental route inside the repair; this was not confirmed in the tool's source. The
  file was deleted each time and `build/` does not hold it.
- Runs at a fixed thread count did not repeat exactly: two runs of the same flow at 8 threads
  gave byte-identical databases up to the tree stage, then the tree stage's repair mirrored one
  cell more in one of them, and their routing went apart (run route-11).

Release 1.0.1 (commit `ba99b8b`) is the release that stands: release 1.0's databases with a `make signoff` that runs every part; see its section below. Release 1.1 (a designed clock tree) is in progress: see Release 1.1 below.

| Target | Specification | Base (route-10) | ECO revision (eco-1) | Run |
|---|---|---|---|---|
| Core clock, base | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup +0.036 ns (func), +0.161 ns (shift) | | route-10, sign-off |
| Core clock, ECO | 124.4 MHz (8.039 ns) | -0.258 ns at 8.039 ns, 186 endpoints, TNS -23.08 ns (the ECO's start) | +0.097 ns at 8.039 ns (func), +0.161 ns (shift) | route-10 `--only timing -D period=8.039`; eco-1, sign-off |
| Hold, slow and fast | not negative | +0.060 ns slow, +0.034 ns fast; 372 delay cells | +0.060 ns slow, +0.033 ns fast | sign-off |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | met at every corner in both modes | met at every corner in both modes | sign-off |
| Clock slew | at most 150 ps at typical | 99 ps | 99 ps | sign-off |
| Port register skew | within 0.5 ns of the mean | 0.411 ns | 0.411 ns | sign-off |
| Register skew, `clk` | 0.45 ns at slow (derived) | 0.787 ns (open) | frozen with the base | route-10, `make check-clock` |
| SRAM clock lead | about 1.0 ns | 0.634 to 1.036 ns at slow | frozen with the base | route-10, `make check-clock` |
| Instances touched by the ECO | at most 1,500 | | 101 (sign-off `eco_cells_touched`) | eco-1 |
| Stored records | at least 99.5 per 100 clocks | 100 | same RTL | bench, `test=workload` |
| Concealed records | at least 50 per 100 clocks | 100 | same RTL | bench, `test=workload` |
| Concealed record latency | at most 8 clocks | 1 (workload), 3 worst over all runs | same RTL | bench |
| Cells | about 30,000 (ceiling 60,000) | 24,602 synthesized, 36,434 placed and routed | 36,338 placed and routed (round 3 removes 187 buffers) | route-10, eco-1 |
| Macros | 14, 1,613,532 um2 | 14, 1,613,532 um2 | frozen | route-10 |
| Outline | about 1.6:1, 53% starting utilization, die at most 4,016,000 um2 | die 2,523.36 x 1,591.38 um (4.016 mm2), 52.9%; 60.0% routed | frozen | route-10 |
| Scan | 8 chains, 7 on `clk`, 1 on `ring_clk` | 7 of 761 or 762 flops, 1 of 81; shift simulation passes | the same chains | route-10, eco-1 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30, 20 of 20 (30 of 30 with `make mutants-long`) | same RTL | route-10, sign-off |
| Coverage | 90% of lines and of branches | 100% lines, 99.07% branches | same RTL | route-10, sign-off |
| Routing | no overflow, no DRC | 0 overflow after layer assignment; 0 router, routing-rule and DRC violations; LVS clean | 0 router, routing-rule and DRC violations; LVS clean; every round routed only its nets | route-10, eco-1 |
| Static IR drop | 3% per rail | 0.141% (worst rail) | 0.146% | sign-off |
| Power | no target | 95.41 mW on `test=workload` at typical | 98.71 mW on `test=workload` at typical | sign-off |

## Release 1.1 (in progress, not released)

Release 1.1 is to be the next stepping: the same RTL, pins, outline, macros, grid and scan chains
with a clock tree designed from the floorplan, both revisions rebuilt. It is not made, and
release 1.0.1 stands. The figures below come from commits `8a96661` (route-11) and `b7ed163`
(route-12, whose flow the later commits keep).

- The clock trunk (`clock_tree_style trunk`, `flow/clock_trunk.tcl`): a root buffer beside the
  `clk` pin and one beside the `ring_clk` pin; equal-stage, equal-wire chains that run upright
  only in the spine to hubs of taps found by region from the macro columns; clock gates placed
  among their registers and hung by their stage count, not balanced by added delay. Its design
  and the variants tried are in the floorplan page (section Designed trunk) and
  `runs/clock-study-1.rst`; `flow/clock_report.tcl` reports the latency under each hub and tap at
  the tree stage and in `make check-clock`. On route-11's slow Liberty view the `clk` pin is
  0.0236 pF and `ring_clk` 0.0225 pF (route-10: 0.5446 and 0.4034).
- High-fanout nets built as buffer trees before the placement repair (`flow/fanout_trees.tcl`):
  `mw_wready`'s gate has 4 buffers in series after repair against route-10's 7 (12 on route-10's
  final database), and placed timing at 8.039 ns went from -0.986 ns (TNS -22.77) to -0.263 ns
  (TNS -0.585) (`runs/route-11.rst`).
- route-11 (`make signoff` on a clean clone of `8a96661`) read 0.337 ns of skew at slow on its
  global routes, but its fix stage, which routes in a session of its own, left the 102 nets of
  the trunk's non-default rule (twice the width and spacing) open at their pins. Its base fails
  sign-off (`parasitics`, `routing`, `lvs`, hold -0.33 ns) and `make check-clock` (0.923 ns at
  slow, read on the open nets), and the ECO's first round stopped on the same nets
  (DRT-0206). Six hub nets also had nine loads, which the fix stage split behind one more
  buffer. `runs/route-11.rst` gives the diagnosis.
- route-12 (the flow of `b7ed163`: the trunk at the default routing rule, every trunk net one
  load under the fanout limit), the sixth attempt, routed in the build folder: `make check-clock`
  reads `clk` 2.420 to 2.927 ns at slow (skew 0.508 ns) and 1.113 to 1.387 ns at fast (0.274),
  SRAM lead 0.785 to 1.519 ns. Every figure is better than route-10's (0.787, 0.449, 3.276 and
  1.531 ns) and none meets its target; the large gates' registers come last (`runs/route-12.rst`).
  Setup at 8.039 ns after the routing stage's repair: +0.065 ns by the flow's extraction; 316
  delay cells (route-10: 372). Its base sign-off (build folder, not a clean checkout) passes 29
  parts and fails only `record`, since its figures are not route-10's recorded ones (setup
  +0.359 ns at 8.333, 105.73 mW against 95.408); by sign-off it meets 8.039 ns before any ECO
  round (+0.065 ns, hold +0.035 ns), and its hand-off views read back in OpenSTA give the
  sign-off run's figures. Its ECO rounds touch 62 instances (round 3 removes 69 buffers and adds
  60) and end at +0.215 ns by the flow. `make signoff` in the build folder then ran every part:
  only `check-clock` among the own checks, and `record` in each configuration (29 and 30 parts
  passed, `frozen` among them; ECO revision +0.215 ns at 8.039, hold +0.040 ns, 62 touched),
  failed (`runs/route-12.rst`, `runs/route-12-signoff.txt`).
- A `make signoff` on a clean clone of `cfde6cb` (route-12's flow) stopped in its routing stage
  with 14 Metal5 shorts to a VSS strap at the mouth of RB channel 1, which two rounds of
  routing the nets again did not clear; the same class stopped the build folder's run of
  route-11. Release 1.1 therefore is not made: the flow does not yet rebuild route-12 from a
  clean checkout every time, and release 1.0.1 stands.

`make signoff` on this commit builds the candidate and fails while any project check or
configuration fails.

## Release 1.0.1

Release 1.0.1 is release 1.0's two revisions with a build that works: commit `ba99b8b`. Its
databases and hand-off views are those of 1.0 (the same flow and sign-off files; the LEF abstract
has the same SHA-256, a9139fa3...16fb88, for both revisions); only the Makefile changed, and CI
gained a dry run of the whole sign-off (`make signoff-dry-run`, which fails on the 1.0 Makefile).
`make signoff` in one command on a new clone of `ba99b8b` with no `build/` (run release-1.0.1,
`runs/release-1.0.1.rst`) took 10,806 s on 8 threads, with other runs sharing the machine, and
ran every part:

- both revisions to GDS and their hand-off views, and the five ECO rounds each proved by `equiv`
  and `rtl`;
- the own checks: `check-ports`, `scan-shift`, `x-check`, `bench-lanes2` and `eco-checks` pass;
  `check-clock` fails (skew 0.787 ns at slow, 0.449 at fast; insertion 3.276 ns at slow, 1.531 at
  fast), the open item below;
- `SIGNOFF PASS alness_sib: 29 passed` (setup +0.036 ns at 8.333 ns, hold +0.034 ns, 95.408 mW)
  and `SIGNOFF PASS alness_sib_eco: 30 passed` (+0.097 ns at 8.039 ns, hold +0.033 ns, 98.715 mW,
  101 instances touched).

It ended with exit status 2 and `failed parts: check-clock`: `make signoff` fails while any
project check fails, and today that is the clock tree check alone. To build release 1.0.1 again:
`git checkout ba99b8b && make signoff` in a checkout with an empty `build/`.

## Release 1.0

Release 1.0 is the base (route-10) at 120 MHz and the ECO revision (eco-1) at 124.4 MHz, built by
the flow of commit `44818c1` and judged with the sign-off files of commit `2a8e455`; commit
`7eb2dba` holds them with its README (the landed repository keeps no tags). The release runs of
the sign-off command gave:

- `signoff run signoff/alness_sib.toml -j 7 --release`: `SIGNOFF PASS alness_sib: 30 passed`
  (the `record` check among them, against `runs/signoff.csv`).
- `signoff run signoff/alness_sib_eco.toml -D eco=build/eco -D base=build/flow -D
  eco_odb=build/eco/6_final.odb -j 14 --release`: `SIGNOFF PASS alness_sib_eco: 31 passed`.

Both notes say that the kit's extra rules were not run, as for any release over 10,000 cells.
Release 1.0's `make signoff` did not run as this section first said: on a clean checkout of
`7eb2dba` it rebuilt both revisions and stopped after 6,678 s with `No rule to make target
'/alness_sib_eco.json'`, since its `signoff` rule named a variable that `eco/eco.mk` set only
later in the Makefile. Neither configuration nor any own check ran; release 1.0.1 mends the build.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the dry run of the whole sign-off (`make signoff-dry-run`: `make -n` resolves every target of `make signoff` without running a stage), the reference model's self-test,
the four-state check, the function checks of the sign-off command (`signoff run
signoff/alness_sib.toml --only lock,design,bench,mutants,coverage`), the bench with two scaling
lanes, the flow through global placement with the constraint and floorplan checks, and the early
sign-off run on the placed database.

`make` runs the flow stage by stage to GDS and the hand-off views (about 80 minutes on 8
threads for route-10), with the floorplan, scan, clock tree and port checks. Each stage restarts only when the
content of its inputs changes; the settings are split by stage in `flow/settings/`. `make
signoff` builds both revisions to GDS with their hand-off views, runs the project's own checks
(clock tree, port paths, scan shift, four-state, two scaling lanes, and the floorplan check of the
revision), and both sign-off configurations; every part runs, and the target fails at the end if
any part failed, which today is the clock tree check (open, see above). `make eco` takes the routed base through the 124.4 MHz timing ECO rounds
into `build/eco/`, `make eco-equiv` proves each round, and `make eco-signoff` runs the revision's
sign-off (`signoff/alness_sib_eco.toml`). `make mutants-long` runs the mutant check with the long
`test=write_errors` run (about 70 minutes). `make model` runs the two Murphi models (needs
Debian's `rumur`), outside CI.

The project needs the installed `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and can be deleted.
