include = ["signoff/alness_sib.limits.toml", "signoff/alness_sib_feed.toml", "signoff/alness_sib_common.toml"]
design = "build/eco/alness_sib_eco.json"
patience = 4

# The ECO changes no function, so the frozen synthesized netlist stays the reference.
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alness_sib_func.sdc"]
vars = { PERIOD = "8.039" }

[[mode]]
name = "shift"
sdc = ["constraints/alness_sib_shift.sdc"]

# routed base at 120 MHz
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "logic"]

# instances touched over all ECO rounds
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 1500

