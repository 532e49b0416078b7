# ------------------------------------------------------------------------------
# synth.tcl              Top synthesis, partitions as black boxes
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
# The partition's RTL is read for its ports only: its four instances stay
# black boxes, so the top's netlist does not wait for the partition's views.
foreach file $liberty(SS) {
    read_liberty -lib -overwrite $file
}

read_slang -D SYNTHESIS --top $design --ignore-assertions \
    --blackboxed-module galeras_part {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Register arrays become flops word by word before synthesis can widen them,
# so each flop keeps its RTL name (array, word and bit) and the formal
# comparison with the RTL pairs it by name. A widened array named word 1 of
# current_pass as bits 6 to 11 of word 0, and 1,201 registers went unproved.
procs
memory_collect
memory_map
opt_clean

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
synth -top $design -flatten -noabc -booth -arith_tree \
    -extra-map $flow_home/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# The reset synchronizers assert asynchronously, and DFFASRHQNx1 is the only
# ASAP7 flop with a reset pin, so the top allows it. Every other flop still
# maps to a cell with a scan twin.
set top_dont_use [lsearch -all -inline -not -exact $dont_use_cells DFFASRHQNx1*]

set dont_use_args {}
foreach cell $top_dont_use {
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

# One tie cell for each constant load, so no tie net spans the spine
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# The black-boxed partition keeps its RTL parameters on each instance, which a
# hardened block does not take: they are dropped from the netlist.
set file [open $build_dir/synth.v]
set text [read $file]
close $file
set count [regsub -all {galeras_part #\(\n(    \.[A-Za-z_]+\(32'b[01]+\),?\n)+  \)} $text "galeras_part" text]
if {$count != 4} {
    error "expected 4 partition instances with parameters, found $count"
}
set file [open $build_dir/synth.v w]
puts -nonewline $file $text
close $file
