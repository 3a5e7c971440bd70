# Alness-SIB

Alness-SIB is the syntax buffer with error concealment of a broadcast HEVC decoder, implemented
in IHP SG13G2. It sits between entropy decoding and reconstruction, holds one 128-bit record per
8x8 area for 16 CTUs in SRAM, and replaces the records of every 16x16 region lost to a missing
packet with a skip record built from the co-located picture's motion, scaled per reference. The
block is one flat level with 14 SRAM macros, at 120 MHz for the base stepping and 124.4 MHz for
the ECO revision.

![Routed layout of run route-14, the base of release 1.2: RB and CB columns west and east, MS in the two south corners, VB at the spine's south end](runs/route-14.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the
floorplan and clocking, the integration notes, verification, the model check and the design
review. Run records are in `runs/`.

## Status

The design counts as signed off when one `make signoff` gives `SIGNOFF PASS` for both
configurations, the base at 120 MHz and the ECO revision at 124.4 MHz, with every own check
passing. **Release 1.2 (run route-14) is not signed off by that definition**: one `make signoff`
with the release bars gave `SIGNOFF PASS` for both configurations and passed every own check but
the clock tree check, which fails on four items (open, below). Release 1.2 is made from route-14
as the best routed database, as release 1.1 was from route-13.

Release 1.2 is built from the RTL of commit `612952b` (the specification, section RTL freeze).
Its one change since release 1.1 is the release of configuration banks whose picture number the
writer has passed, in any clock and whenever the bank was written, so that a bank written late for
a picture lost whole neither goes stale nor leaves the block without a bank (design review F-10).
The bench checks it in `test=pictures`: three cases each fail on an earlier ring node, and a
fourth holds, with them, the passed mark of every picture number to a late write. The message
model shows the earlier rules failing and this one passing (`make model`).

Its figures come from run route-14 (`runs/route-14.rst`, `runs/route-14-signoff.txt`,
`runs/route-14-make-signoff.txt`, picture `runs/route-14.png`): the flow of commit `cdd8560` on 8
threads in a new clone. `make signoff SIGNOFF_FLAGS=--release` then ran as one command in that
clone at commit `28c472c`, which changes no stage's input, so no stage ran again. The flow is
release 1.1's with two changes that route-14 asked for: the fix stage removes runs of rebuffer
cells that the routing stage's repair strung on one wire (one of 38 held a scaling lane 1.5 ns
short at 8.039 ns), and the final stage trimmed the die's east margin to the outline at RTL
freeze. Since commit `7c9e6f8` the floorplan stage takes the core from that outline instead, so a
rebuild from a later commit makes a new layout, not route-14's (runs route-15 and route-16, below). Release 1.2
rebuilds from commit `28c472c`.

- Base at 120 MHz: `SIGNOFF PASS alness_sib: 30 passed` in `make signoff` with the release bars
  (setup +0.232 ns at 8.333 ns, hold +0.050 ns at fast, 105.28 mW on `test=workload` at typical,
  static IR drop 0.098%, port register skew 0.280 ns, clock slew 97 ps at typical, die 4,015,635
  um2); `--record` wrote these figures to `runs/signoff.csv` before. Its hand-off views read back
  in OpenSTA give the same setup and hold. By the flow at 8.039 ns: -0.062 ns.
- ECO revision at 124.4 MHz: five rounds on the routed base, each proved by `equiv` and `rtl`; 64
  instances touched (round 3 removes 82 buffers of the `mw_wready` enable trees and adds 60);
  setup +0.167 ns at 8.039 ns by the flow. `SIGNOFF PASS alness_sib_eco: 31 passed` in the same
  `make signoff` (`frozen` among them; setup +0.167 ns at 8.039 ns, hold +0.050 ns, 108.94 mW, IR
  drop 0.102%, 63 instances touched by its count).
- Own checks in that `make signoff`: `check-ports`, `scan-shift` (eight chains), `x-check`,
  `bench-lanes2` and the revision's floorplan check (`eco-checks`) pass; `check-clock` fails on
  four items. The revision's hand-off views read back give setup +0.167 ns and hold +0.050 ns at
  fast.
- The bench and documents changed after that run (the fourth case of `test=pictures`); the CI
  run on `6d7654b` passed the bench, mutants (29 of 30, 20 of 20) and coverage with them.

Run route-15 (`runs/route-15.rst`, picture `runs/route-15.png`) rebuilt the flow of commit `7c9e6f8` (unchanged up to `8b36360`), the
floorplan on the frozen outline, with one `make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6` from an empty `build/` on 8 threads (05:29 to 10:47 UTC). Base: `SIGNOFF
PASS alness_sib: 30 passed` (setup +0.114 ns at 8.333 ns, hold +0.051 ns, 105.29 mW, IR drop
0.166%). ECO revision: five rounds, 61 instances touched by the flow's count, setup +0.134 ns at
8.039 ns by the flow, each round proved. Its sign-off gave `SIGNOFF FAIL alness_sib_eco: 30 passed; failed: record`, every check but `record` passing (setup +0.134 ns, hold +0.051 ns, 108.95 mW, IR drop 0.172%): the command counts 61 instances touched, and `runs/signoff.csv` holds route-14's 63, beyond its 2%. The file keeps release 1.2's figures. Its own checks pass but the clock
tree check, which fails on three items (0.498 and 0.289 ns of skew, 1.316 ns of insertion at
fast; 2.756 ns at slow meets its target), so route-15 is not signed off either. Release 1.2 stays
route-14, whose figures the integration notes give; route-15 is recorded as the rebuild of commit
`8b36360`.

The flow since commit `ca5af2b` gives the clock trunk and the SRAM branch twice the width and
spacing again, the ninth attempt at the clock tree targets (run route-16, `runs/route-16.rst`).
On its global routes the register skew reads 0.493 ns at slow and 0.247 ns at fast and the
insertion 2.760 and 1.234 ns (route-15: 0.543, 0.315, 2.885 and 1.375 ns). Two scratch tests show
that this release's router keeps a routed net of the rule as it is through a later session's
routing that does not route it again; what left route-11's rule nets open in its fix stage was
not reproduced. route-16's routing stage had not ended when the
session did, so it has no routed clock figure, ECO revision or sign-off; a rebuild from this
commit is route-16's flow, not route-15's.

Open:
- The clock tree's own targets (design review F-7, `signoff/pending`): route-14 routes 0.476 ns of
  skew at slow (target 0.45) and 0.277 ns at fast (0.25), and 2.851 and 1.372 ns of insertion
  (2.8 and 1.2); its SRAM lead meets its target. route-15 reads 0.498 and 0.289 ns of skew and
  2.756 ns (met) and 1.316 ns of insertion. Seven attempts before route-14 missed these targets;
  the best figures are release 1.1's (route-13: 0.482 and 0.248 ns, 2.823 and 1.307 ns). The
  large gates' registers come last and spread about 0.24 ns under each gate, and the
  single-register gates come a stage early. The fast targets scale the slow ones by the tree
  stage's ratio of fast to slow insertion (0.43), while the routed trees read 0.46 to 0.48, so a
  tree that meets 2.8 ns at slow would still read about 1.3 ns at fast. The ninth attempt,
  route-16 (the trunk's twice-wide rule again), reads 0.493 and 0.247 ns of skew and 2.760 and
  1.234 ns of insertion on its global routes; it has no routed figure yet.
- The mutant `u_ring_node.write_errors[21]` stuck at 0 survives the CI bench (29 of 30 caught);
  `make mutants-long` kills it (30 of 30 on `bfaac0c`, 6,578 s beside a routing run).
- The bench's bank model dates a picture start from the first record that `ri_` takes, which can
  be earlier than the block's start when the writer queues that record; no case passes over a
  number with a queued start (`doc/verification.rst`).
- The placement repair removes runs of single-fanout rebuffer cells only; route-14 kept a run of
  12 rebuffer cells that each drive one load and the next on one net up to the routing stage
  (`runs/route-14.rst`).
- Runs at a fixed thread count do not repeat exactly (run route-11), so a rebuild may differ a
  little from route-14; the `record` check allows 2%. route-14's fix stage ran on 4 threads.
- A stray file named with a control character (a copy of a congestion report) appeared in the
  project's root during the global routing of route-10 and route-11, and in route-16's clone
  during the routing stage's second repair round (a global-route congestion report of one net);
  it was deleted each time, and its cause was not confirmed.

| Target | Specification | Base (route-14) | ECO revision | Run |
|---|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), ECO 124.4 MHz (8.039 ns), at slow | setup +0.232 ns | +0.167 ns at 8.039 ns | sign-off |
| Hold, slow and fast | not negative | +0.206 ns slow, +0.050 ns fast; 337 delay cells | +0.205 ns slow (views), +0.050 ns fast | sign-off, flow |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | met at every corner in both modes | met at every corner in both modes | sign-off |
| Clock slew, port register skew | 150 ps at typical, 0.5 ns | 97 ps, 0.280 ns | frozen with the base | sign-off |
| Register skew, `clk` (derived) | 0.45 ns slow, 0.25 ns fast | 0.476 and 0.277 ns (open) | frozen with the base | `check-clock` |
| Insertion, `clk` (derived) | 2.8 ns slow, 1.2 ns fast | 2.851 and 1.372 ns (open) | frozen with the base | `check-clock` |
| SRAM clock lead | 0.5 to 1.5 ns | 0.743 to 1.445 ns | frozen with the base | `check-clock` |
| Instances touched by the ECO | at most 1,500 | | 64 by the flow's count, 63 by sign-off's | ECO rounds, sign-off |
| Stored and concealed records | 99.5 and 50 per 100 clocks | 100 and 100 | same RTL | bench, `test=workload` |
| Concealed record latency | at most 8 clocks | 1 (workload) | same RTL | bench |
| Cells | about 30,000 (ceiling 60,000) | 24,869 synthesized (24,709 counted by sign-off), 36,791 placed and routed | | route-14 |
| Outline | die at most 4,016,000 um2 | 2,523.36 x 1,591.38 um (4,015,635 um2), 60.9% routed | frozen | route-14 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | same RTL | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.07% branches | same RTL | sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 router and DRC violations, LVS clean | 0 router and DRC violations; LVS clean | sign-off |
| Static IR drop | 3% per rail | 0.098% | 0.102% | sign-off |
| Power | no target | 105.28 mW at typical | 108.94 mW at typical | sign-off |

## Earlier releases

Each earlier release carries the bank release fault that release 1.2 mends (a bank written after
the start that passed its number stays valid).

- Release 1.1 (commit `c69d529`; RTL of `0a6c75d`, flow of `7a4221a`, run route-13): both
  revisions passed `--release` (`SIGNOFF PASS alness_sib: 30 passed`, `SIGNOFF PASS
  alness_sib_eco: 31 passed`); `make signoff` failed on the clock tree check (three items). Its
  figures are in `runs/route-13.rst`.
- Release 1.0.1 (commit `ba99b8b`): release 1.0's databases with a Makefile whose `make
  signoff` runs; `runs/release-1.0.1.rst`.
- Release 1.0 (commit `7eb2dba`; flow of `44818c1`, runs route-10 and eco-1): both revisions
  passed `--release`; its `make signoff` stopped on a missing rule, which 1.0.1 mends.

To build an earlier release, check out its commit and run `make signoff` with an empty
`build/`.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the dry run of the whole sign-off (`make signoff-dry-run`: `make -n` resolves every target of `make signoff` without running a stage), the reference model's self-test,
the four-state check, the function checks of the sign-off command (`signoff run
signoff/alness_sib.toml --only lock,design,bench,mutants,coverage`), the bench with two scaling
lanes, the flow through global placement with the constraint and floorplan checks, and the early
sign-off run on the placed database.

`make` runs the flow stage by stage to GDS and the hand-off views (about three hours on 8
threads for route-14), with the floorplan, scan, clock tree and port checks. Each stage restarts only when the
content of its inputs changes; the settings are split by stage in `flow/settings/`. `make
signoff` builds both revisions to GDS with their hand-off views, runs the project's own checks
(clock tree, port paths, scan shift, four-state, two scaling lanes, and the floorplan check of the
revision), and both sign-off configurations; every part runs, and the target fails at the end if
any part failed, which today is the clock tree check (open, see above). Under `make -j3` the
base's sign-off runs beside the ECO rounds, and `SIGNOFF_FLAGS=--release` adds the release bars.
`make eco` takes the routed base through the 124.4 MHz timing ECO rounds
into `build/eco/`, `make eco-equiv` proves each round, and `make eco-signoff` runs the revision's
sign-off (`signoff/alness_sib_eco.toml`). `make mutants-long` runs the mutant check with the long
`test=write_errors` run (about 70 minutes). `make model` runs the two Murphi models (needs
Debian's `rumur`), outside CI.

The project needs the installed `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and can be deleted.
