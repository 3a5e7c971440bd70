# Synthesis
yosys -import
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set period_ps [expr {round($repair_period_ns * 1000)}]

# Read kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
    foreach folder $sram_views {
        set view $folder/lib/${master}_$macro_corner(slow).lib
        if {[file exists $view]} { read_liberty -lib $view; break }
    }
}

# Read the RTL
read_verilog -defer -sv {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -flatten -run :fine
opt -purge

# Map generic logic
synth -top $design -run fine:check
opt_clean -purge

# Name each register after its output wire
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops
dfflibmap -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# Map logic for the repair period
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
abc -script $synth_abc_script -liberty $cell_lib(slow) -constr $build/abc.constr -D $period_ps \
    {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Write the netlist and its statistics
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
