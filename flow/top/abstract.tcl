# ------------------------------------------------------------------------------
# abstract.tcl           Top abstract, timing views and resolved SDC
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl

set view      $::env(ABSTRACT)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The top routes every layer up to M7 across the whole die, so each occupied
# layer is blocked entirely and only M8 and above stay free over the engine.
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Resolved constraints, one mode a session
# ------------------------------------------------------------------------------
# The port budgets name the register nearest the mean clock arrival, so the
# SDC is resolved on the extracted tree with every corner loaded, and the
# chosen register holds at all three.
set ::clock_tree_built 1

if {$view eq "sdc"} {
    read_timing_libraries $corners
    read_db $build_dir/final.odb
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final.spef
    }
    read_sdc $sdc_file
    write_sdc -no_timestamp -digits 3 $views_dir/${design}_$::SIGNOFF_MODE.sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing model, one corner a session
# ------------------------------------------------------------------------------
# write_timing_model adds an input's driving cell into every arc from that
# input (25 ps on the clock), so the model is timed with the functional SDC
# less its set_driving_cell commands. As in the partition's model, the OCV
# derates are taken off, because the chip derates the model's arcs itself.
set driven_sdc   $views_dir/${design}_func.sdc
set undriven_sdc $build_dir/${design}_func_undriven.sdc

set input  [open $driven_sdc]
set output [open $undriven_sdc w]
set command ""
foreach line [split [read $input] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    if {![string match "set_driving_cell *" [string trimleft $command]]} {
        puts -nonewline $output $command
    }
    set command ""
}
close $input
close $output

read_timing_libraries $view
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $undriven_sdc

unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
