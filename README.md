# Alness-SIB

Alness-SIB is the syntax buffer with error concealment of a broadcast HEVC decoder, implemented
in IHP SG13G2. It sits between entropy decoding and reconstruction, holds one 128-bit record per
8x8 area for 16 CTUs in SRAM, and replaces the records of every 16x16 region lost to a missing
packet with a skip record built from the co-located picture's motion, scaled per reference. The
block is one flat level with 14 SRAM macros, at 120 MHz for the base stepping and 124.4 MHz for
the ECO revision.

The documents are in `doc/` (reStructuredText): the specification, the interface, the
floorplan and clocking, the integration notes, verification, the model check and the design
review. Run records are in `runs/`.

![Placed layout: RB and VB in the west column, CB in the east column, MS at the spine's south end](runs/placed-1.png)

## Status

The design is **not signed off**. The trial netlist is placed on the designed floorplan, and the
function checks pass. The clock tree, routing, GDS, the full sign-off run and the 124.4 MHz ECO
are open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | placed: WNS +0.144 ns | placed-1 |
| Core clock, ECO | 124.4 MHz (8.039 ns) | placed: WNS -0.150 ns (repair aim) | placed-1 |
| Stored records | at least 99.5 per 100 clocks | 100 | bench, `test=workload` |
| Concealed records | at least 50 per 100 clocks | 100 | bench, `test=workload` |
| Concealed record latency | at most 8 clocks | 1 (workload), 3 worst over all runs | bench |
| Cells | about 30,000 (ceiling 60,000) | 24,159 without buffers, 28,260 placed | placed-1 |
| Macros | 14, 1,613,532 um2 | 14, 1,613,532 um2 | placed-1 |
| Outline | about 1.6:1, 53% starting utilization | die 2,522.88 x 1,591.38 um, 52.9% | placed-1 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30, 20 of 20 | `make function` |
| Coverage | 90% of lines and of branches | 100% lines, 99.06% branches | `make function` |
| Static IR drop | 3% per rail | not run | |

Placement figures come from run placed-1 on commit `00a7530` (RTL before the reader's reset fix
in `0a6c75d`), and function figures from the CI run of commit `2408d35`.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs the reference model's self-test,
the function checks of the sign-off command (`signoff run signoff/alness_sib.toml --only
lock,design,bench,mutants,coverage`), the flow through global placement with the constraint and
floorplan checks, and the early sign-off run on the placed database.

`make` runs the flow to the placed database and its timing report. `make model` runs the two
Murphi models (needs Debian's `rumur`), outside CI.

The project needs the installed `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and can be deleted.
