# Alness-SIB

Alness-SIB is the syntax buffer with error concealment of a broadcast HEVC decoder, implemented
in IHP SG13G2. It sits between entropy decoding and reconstruction, holds one 128-bit record per
8x8 area for 16 CTUs in SRAM, and replaces the records of every 16x16 region lost to a missing
packet with a skip record built from the co-located picture's motion, scaled per reference. The
block is one flat level with 14 SRAM macros, at 120 MHz for the base stepping and 124.4 MHz for
the ECO revision.

![Routed layout of run route-6: RB and CB columns west and east, MS in the two south corners, VB at the spine's south end](runs/route-6.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the
floorplan and clocking, the integration notes, verification, the model check and the design
review. Run records are in `runs/`.

## Status

The RTL is frozen at commit `0a6c75d` (see the specification, section RTL freeze). After it, an
RTL change needs a reason from a report, a review or a failing test.

The base stepping is routed to GDS, and the whole sign-off run has run on it (run route-6). It
is **not signed off**: it meets timing at 120 MHz in both modes and at every corner, and passes
routing, DRC, LVS, antennas, the grid and IR drop, but 29 pins miss their slew limit and 46
their capacitance limit at the slow corner. The whole run ends `SIGNOFF OPEN`: 29 checks pass
and `electrical` is open. `signoff/pending` lists its failing items with figure and cause.

Closed: the specification and interface, the RTL of every unit, the self-checking bench (12
runs, all passing, with mutants and coverage in CI), the reference model and the two Murphi
models, the constraints of both modes, the floorplan (findings F-1 and F-2 of the design review),
and the flow from synthesis through scan, the clock tree, global routing, detailed routing with
repair on the extracted routes, fill, GDS and the hand-off views. Equivalence, gate-level
simulation, the crossings, the scan shift simulation through all 8 chains, the four-state check
and the clock tree check pass on the routed base.

Open: the slew and capacitance misses of the base (design review F-3): the repair's buffering
sizes each net on its own estimate, lighter than the routed wire. The 124.4 MHz revision has not
been run: its scripts (`eco/`, `make eco`, `signoff/alness_sib_eco.toml`) route each round's
design afresh in a new session, as route-4 did, and have not been run since extraction moved to a
session of its own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup +0.202 ns (func), +0.278 ns (shift) | route-6, sign-off |
| Core clock, ECO | 124.4 MHz (8.039 ns) | not run; the flow's own timing of the base at 8.039 ns: -0.034 ns | route-6, flow |
| Hold, slow and fast | not negative | +0.058 ns slow, +0.048 ns fast | route-6, sign-off |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 29 slew and 46 capacitance misses at slow; fanout met | route-6, sign-off |
| Clock slew | at most 150 ps at typical | 127 ps | route-6, sign-off |
| SRAM clock lead | about 1.0 ns | 0.596 to 0.963 ns at slow | route-6, `make check-clock` |
| Stored records | at least 99.5 per 100 clocks | 100 | bench, `test=workload` |
| Concealed records | at least 50 per 100 clocks | 100 | bench, `test=workload` |
| Concealed record latency | at most 8 clocks | 1 (workload), 3 worst over all runs | bench |
| Cells | about 30,000 (ceiling 60,000) | 24,602 synthesized (24,560 without buffers and ties), 34,922 routed | route-6 |
| Macros | 14, 1,613,532 um2 | 14, 1,613,532 um2 | route-6 |
| Outline | about 1.6:1, 53% starting utilization | die 2,523.36 x 1,591.38 um (4.016 mm2), core 2,492.64 x 1,561.14 um, 52.9%; 59.0% routed | route-6 |
| Scan | 8 chains, 7 on `clk`, 1 on `ring_clk` | 7 of 761 or 762 flops, 1 of 81; shift simulation passes on the final database | route-6 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30, 20 of 20 | route-6, sign-off |
| Coverage | 90% of lines and of branches | 100% lines, 99.07% branches | route-6, sign-off |
| Routing | no overflow, no DRC | 0 overflow; 0 router, routing-rule and DRC violations; LVS clean | route-6 |
| Static IR drop | 3% per rail | 0.134% VDD, 0.123% VSS | route-6, sign-off |
| Power | no target | 93.4 mW on `test=workload` at typical | route-6, sign-off |

The route-6 figures come from the flow of commit `3877446` (RTL of `0a6c75d`) and from the whole
sign-off run with the sign-off files of the commit that adds this table; the function figures
(bench, mutants, coverage) come from the same sign-off run.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the reference model's self-test,
the four-state check, the function checks of the sign-off command (`signoff run
signoff/alness_sib.toml --only lock,design,bench,mutants,coverage`), the bench with two scaling
lanes, the flow through global placement with the constraint and floorplan checks, and the early
sign-off run on the placed database.

`make` runs the flow stage by stage to GDS and the hand-off views (about an hour on 8
threads), with the floorplan, scan and clock tree checks. `make signoff` adds the project's own
checks (scan shift, four-state, clock tree) and the whole sign-off run. `make eco` takes the
routed base through the 124.4 MHz timing ECO into `build/eco/`, and `make eco-signoff` runs the
revision's sign-off (`signoff/alness_sib_eco.toml`). `make model` runs the two Murphi models
(needs Debian's `rumur`), outside CI.

The project needs the installed `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and can be deleted.
