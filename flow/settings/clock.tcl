# Clock tree settings

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter_um 60
set cts_buffer_distance_um 200
set sram_clock_buffer sg13g2_buf_16
set sram_clock_set_spacing_um 10.0
set clock_max_fanout 8
set clock_far_sink_um 350
set clock_far_buffer sg13g2_buf_8
set clock_balance_buffer sg13g2_buf_4
set clock_balance_ns 0.06
# Rounds of buffers before early clock gates: none. route-9 ran four, which put two buffers before
# the fetch data gate: its port registers arrived 0.668 ns after the mean at sign-off (at most
# 0.5), and the register skew read 0.949 ns at slow against route-8's 0.714.
set clock_balance_rounds 0
set sram_clock_step_um 800.0
set sram_clock_inset_um 20.0
set sram_channel_pitch_um 300.0
set sram_clock_lead_ns 1.0
set hold_margin_ns 0.05
set max_hold_buffer_percent 10

# style of the register trees (flow/clock_tree.tcl): tool (route-10), pin_root or trunk
set clock_tree_style trunk
# buffer distance of the pin_root style's tree (clock-study-1, variant b3)
set cts_pin_root_buffer_distance_um 500
# trunk style (flow/clock_trunk.tcl, clock-study-1, variant c16): buffers of the trunk and of the
# one-register pads, the root's distance from the core edge, the repeater step from the root to
# the centre and along the chains, and the least height of a channel between macros
set clock_trunk_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_root_inset_um 10.0
set clock_trunk_step_um 1000.0
set clock_chain_step_um 700.0
set clock_channel_min_um 50.0
# taps: registers and span (width plus height) of a tap, and of a large gate's sub-tap
set clock_tap_sinks 64
set clock_tap_span_um 300.0
set clock_gate_tap_sinks 128
set clock_gate_tap_span_um 600.0
# a gate of this many registers or more is a large gate; the stages that a large gate and its
# buffer stand for (the gate's delay from CLK to GCLK and its buffer's fan-out, clock-study-1)
set clock_large_gate_sinks 65
set clock_gate_stages 3
# chains' upright columns stand this far apart; the trunk's wires are this many times as wide and
# as far apart on these layers
set clock_chain_column_um 6.0
set clock_trunk_layers {Metal3 Metal4 Metal5}
# loads of a trunk net: one under the Liberty fanout limit, for an antenna diode. A hub takes one
# end fewer, since the net before it carries the hub and its small gates. On route-11 six hubs of
# eight small gates put nine loads on the net before the hub, and the fix stage split those nets
# behind one more buffer: their registers came 0.15 to 0.6 ns late on the routes.
set clock_trunk_fanout 7
set clock_hub_ends 6
# (1 and 1: no rule). route-11 had 2 and 2: its fix stage, routing in a session of its own, left
# 102 of the rule's nets open at their pins, with minimum-area misses at their wire ends (sign-off
# opens, parasitics and routing), and the ECO's router stopped on them (DRT-0206). The routing
# stage, which routed them in its own session, left them whole (its extraction: no partial net).
set clock_trunk_width 2
set clock_trunk_spacing 2
