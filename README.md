# Alness-SIB

Alness-SIB is the syntax buffer with error concealment of a broadcast HEVC decoder, implemented
in IHP SG13G2. It sits between entropy decoding and reconstruction, holds one 128-bit record per
8x8 area for 16 CTUs in SRAM, and replaces the records of every 16x16 region lost to a missing
packet with a skip record built from the co-located picture's motion, scaled per reference. The
block is one flat level with 14 SRAM macros, at 120 MHz for the base stepping and 124.4 MHz for
the ECO revision.

![Placed layout: RB and VB in the west column, CB in the east column, MS at the spine's south end](runs/placed-1.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the
floorplan and clocking, the integration notes, verification, the model check and the design
review. Run records are in `runs/`.

## Status

The design is **not signed off**, and no GDS exists yet.

Closed: the specification and interface, the RTL of every unit, the self-checking bench (12
runs, all passing, with mutants and coverage in CI), the reference model and the two Murphi
models, the constraints of both modes, and the flow through placement, scan stitching and the
clock tree on the designed floorplan.

Open: global routing overflows at the mouths of the 80 um channels between the RB strips and
between the CB strips (run route-1, finding F-1 of the design review). The floorplan needs wider
channels, which changes the plan and needs its review. A trial with 130 um channels (run exp-1)
left 2 overflow, but its estimated setup at global routing is -4.6 ns and not yet explained. Detailed routing, GDS, the hand-off
views, the whole sign-off run and the 124.4 MHz ECO follow from that. `signoff/pending` lists
every check that the first whole run cannot pass yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | placed: WNS +0.144 ns | placed-1 |
| Core clock, ECO | 124.4 MHz (8.039 ns) | placed: -0.150 ns; after the tree: -0.058 ns (estimates) | placed-1, route-1 |
| Hold, slow and fast | not negative | +0.064 ns slow, +0.041 ns fast after the tree (estimates) | route-1 |
| SRAM clock lead | about 1.0 ns | 1.01 to 1.51 ns at slow | route-1 |
| Stored records | at least 99.5 per 100 clocks | 100 | bench, `test=workload` |
| Concealed records | at least 50 per 100 clocks | 100 | bench, `test=workload` |
| Concealed record latency | at most 8 clocks | 1 (workload), 3 worst over all runs | bench |
| Cells | about 30,000 (ceiling 60,000) | 24,159 synthesized without buffers, 28,260 placed | placed-1 |
| Macros | 14, 1,613,532 um2 | 14, 1,613,532 um2 | placed-1 |
| Outline | about 1.6:1, 53% starting utilization | die 2,522.88 x 1,591.38 um, 52.9% | placed-1 |
| Scan | 8 chains, 7 on `clk`, 1 on `ring_clk` | 7 of 761 or 762 flops, 1 of 81; shift simulation passes | route-1 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30, 20 of 20 | `make function` |
| Coverage | 90% of lines and of branches | 100% lines, 99.06% branches | `make function` |
| Routing | no overflow, no DRC | 8,389 overflow at global routing | route-1 |
| Static IR drop | 3% per rail | not run | |

Placement figures come from commit `00a7530`, clock-tree and routing figures from commit
`5137588`, and function figures from the CI run of commit `2408d35`.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the reference model's self-test,
the four-state check, the function checks of the sign-off command (`signoff run
signoff/alness_sib.toml --only lock,design,bench,mutants,coverage`), the bench with two scaling
lanes, the flow through global placement with the constraint and floorplan checks, and the early
sign-off run on the placed database.

`make` runs the flow stage by stage to the hand-off views, and today stops at global routing.
`make signoff` adds the sign-off command and the project's own checks. `make model` runs the two
Murphi models (needs Debian's `rumur`), outside CI.

The project needs the installed `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and can be deleted.
