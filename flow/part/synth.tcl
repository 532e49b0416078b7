# ------------------------------------------------------------------------------
# synth.tcl              Partition synthesis to ASAP7 at SS
# ------------------------------------------------------------------------------

yosys -import
source flow/common/libraries.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
set flow_home $::env(FLOW_HOME)

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
# Kit cells and the bank macro stand as black boxes for the RTL's instances
foreach file $liberty(SS) {
    read_liberty -lib -overwrite $file
}

read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The banks and lanes are mapped each on its own, so that ABC shortens the
# bank's forwarded add and the lane's products against their own depth and
# not against the deepest path of the whole partition. Slang names every
# module after its instance.
foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 "${module}\$*"
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# The kit's full and half adders are slow at SS, so adders are left to ABC and
# no generic ABC pass runs before it. Booth recoding and carry-save trees
# shorten the lane's multiply and reduce stages, and adders get a Kogge-Stone
# carry network.
synth -top $design -flatten -noabc -booth -arith_tree \
    -extra-map $flow_home/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach file $liberty(SS) {
    lappend liberty_args -liberty $file
}

dfflibmap -liberty [sequential_liberty [lindex $vt_tags 0] SS] {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

abc -script $flow_home/scripts/abc_speed.script -constr $build_dir/abc.constr \
    -D $period_ps {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
# A tie cell for each constant load, placed beside it, since a single tie net
# would cross the die and repair_design leaves tie nets alone
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
