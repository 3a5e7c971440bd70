# Alness-SIB

Alness-SIB is the syntax buffer with error concealment of a broadcast HEVC decoder, implemented
in IHP SG13G2. It sits between entropy decoding and reconstruction, holds one 128-bit record per
8x8 area for 16 CTUs in SRAM, and replaces the records of every 16x16 region lost to a missing
packet with a skip record built from the co-located picture's motion, scaled per reference. The
block is one flat level with 14 SRAM macros, at 120 MHz for the base stepping and 124.4 MHz for
the ECO revision.

![Routed layout of run route-13, the base of release 1.1: RB and CB columns west and east, MS in the two south corners, VB at the spine's south end](runs/route-13.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the
floorplan and clocking, the integration notes, verification, the model check and the design
review. Run records are in `runs/`.

## Status

The RTL is frozen at commit `0a6c75d` (see the specification, section RTL freeze). `make`
builds release 1.1: run route-13, a `make signoff` on a clean clone of the flow of commit
`7a4221a`, made its figures (Release 1.1 below). **Release 1.1's base is signed off at 120 MHz and
its ECO revision at 124.4 MHz** (`--release`: `SIGNOFF PASS alness_sib: 30 passed` and `SIGNOFF PASS alness_sib_eco: 31
passed`). The clock tree check still fails on three items, so `make signoff` fails.

Release 1.0's figures, in the rest of this section and the table, come from run route-10 (the
base) and run eco-1 (the 124.4 MHz revision), both made with the flow of commit `44818c1`, and
from their whole sign-off runs with the sign-off files of commit `5b57695`; run release-1.0.1 made
them again, to the same figures, from commit `ba99b8b` in one `make signoff`. Build release 1.0.1
from its own commit to get them.

Release 1.0: **the base stepping is signed off at 120 MHz**: `signoff run signoff/alness_sib.toml` gives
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
  the tree; the sixth, route-12, is in its record. Release 1.1's tree (route-13) misses three
  items: 0.482 ns of skew at slow, 2.823 and 1.307 ns of insertion at slow and fast; its fast
  skew (0.248 ns) and SRAM lead meet their targets. A seventh attempt (exp-13) read worse on its
  global routes and was not routed. The large gates' registers come last, the single-register
  gates first (`runs/route-13.rst`).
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

Release 1.1 (run route-13, flow of commit `7a4221a`) is the release that stands; see its section below. The table below gives release 1.0's figures (route-10 and eco-1); release 1.1's are in its section. Release 1.0.1 (commit `ba99b8b`) stays buildable from its commit.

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

## Release 1.1

Release 1.1 is the next stepping: the same RTL (frozen at `0a6c75d`), pins and their order,
outline, macros, power grid and scan chain rules as release 1.0, with a clock tree designed from
the floorplan and both revisions rebuilt. Its flow is that of commit `7a4221a`; its recorded
figures (`runs/signoff.csv`) and this section are at the commit that follows it. Its figures come
from run route-13 (`runs/route-13.rst`, `runs/route-13-signoff.txt`, picture `runs/route-13.png`):
`make signoff` on a new clone of `7a4221a` with no `build/`, 8 threads, 10,499 s.

- Base at 120 MHz: `SIGNOFF PASS alness_sib: 29 passed` inside `make signoff` (setup +0.223 ns at
  8.333 ns, hold +0.050 ns at fast, 105.76 mW on `test=workload` at typical, static IR drop
  0.121%); 305 delay cells against route-10's 372. Its `record` check there read the figures that
  `signoff run signoff/alness_sib.toml --record` had written from the same databases, beside the
  running `make signoff`. Then `--release` (own `--out`): `SIGNOFF PASS alness_sib: 30 passed`
  (`lock` and `record` among them; the note says that the kit's extra rules were not run, as for
  any release over 10,000 cells). By sign-off at 8.039 ns (`--only timing -D period=8.039`): setup
  +0.069 ns, hold +0.050 ns, every timing part passed.
- ECO revision at 124.4 MHz: five rounds on the routed base, each proved by `equiv` and `rtl`;
  62 instances touched (round 3 removes 68 buffers of the `mw_wready` enable trees and adds 60);
  the co-located read through the scaling lanes at slow reads +0.223 ns worst (clip +0.303 ns).
  Its sign-off inside `make signoff` passed 29 parts (`frozen` among them; setup +0.150 ns at
  8.039 ns, hold +0.050 ns, 109.43 mW, IR drop 0.126%) and failed only `record`, against release
  1.0's recorded figures; after `--record`: `SIGNOFF PASS alness_sib_eco: 30 passed`.
  Then `--release` (own `--out`, 12 jobs): `SIGNOFF PASS alness_sib_eco: 31 passed` (`frozen`,
  `lock` and `record` among them; the same note on the kit's extra rules). Both revisions'
  hand-off views read back in OpenSTA give their sign-off runs' figures.
- The clock tree (`clock_tree_style trunk`, `flow/clock_trunk.tcl`; design in the floorplan page,
  section Designed trunk, and `runs/clock-study-1.rst`): a root buffer beside each clock pin
  (slow Liberty view: `clk` 0.0231 pF, `ring_clk` 0.0229 pF; release 1.0: 0.5446 and 0.4034),
  equal-stage chains to hubs of taps found by region, gates hung by their stage count. `make
  check-clock` fails on three items: `clk` skew 0.482 ns at slow (target 0.45), insertion 2.823
  ns at slow (2.8) and 1.307 ns at fast (1.2). Skew at fast (0.248 ns, target 0.25) and the SRAM
  lead (0.714 to 1.275 ns, 0.5 to 1.5) meet theirs. Every figure is better than release 1.0's
  (0.787 and 0.449 ns of skew, 3.276 and 1.531 ns of insertion), so release 1.1 goes out with the
  miss listed in `signoff/pending` (seven attempts, route-7 to route-13 and exp-13).
- The strap-slot blockages (`flow/strap_slots.tcl`): a clean clone of route-12's flow had
  stopped in routing on 14 Metal5 shorts with a VSS strap at RB bank 1's north edge. The global
  router counted tracks in the dead-end slot between the macro's edge strap and the next as tracks
  into the channel; Metal5 is now blocked over those slots at each SRAM's north and south edge.
  The abstract is unchanged: `handoff/alness_sib.lef` of route-13 has SHA-256 a9139fa3...16fb88,
  compared with the value that a clean rebuild of release 1.0 gives.
- High-fanout nets are built as buffer trees before the placement repair
  (`flow/fanout_trees.tcl`; `runs/route-11.rst` gives the longest chain, 4 buffers after repair
  against route-10's 7).

`make signoff` on the flow's commit ended with exit status 2 (`failed parts: check-clock` and the
ECO configuration's `record`, since the recorded figures were still release 1.0's). On the
release commit it fails on `check-clock` alone while that check fails; a rebuild may differ a
little from route-13, since runs at 8 threads do not repeat exactly, and the `record` check
allows 2%. Earlier attempts at this release: route-11 (open trunk nets after the fix stage) and
route-12 (the first sign-off of the designed trunk, in the build folder; its clean clone stopped
on the Metal5 shorts); their records are in `runs/`.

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
