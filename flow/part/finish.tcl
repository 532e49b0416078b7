# ------------------------------------------------------------------------------
# finish.tcl             Final database, extraction and timing reports
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage $build_dir/5_3_hold.odb {SS TT FF}
set ::clock_tree_built 1
read_sdc $sdc_file

set block   [ord::get_db_block]
set reports $build_dir/reports

proc report_to {file commands} {
    sta::redirect_file_append_begin $file
    uplevel 1 $commands
    sta::redirect_file_end
}

proc note {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The rows were filled before detailed routing. This pass only catches a gap
# left by a later edit, and reports one as an error.
set before [llength [$block getInsts]]
filler_placement -prefix FILLER_FINISH_ $::env(FILL_CELLS)
set late_fill [expr {[llength [$block getInsts]] - $before}]
if {$late_fill > 0} {
    puts "Error: $late_fill gaps were left unfilled after detailed routing"
}
check_placement

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
# Cells added after the power grid stage (hold buffers, repair buffers,
# fillers) have their supply pins joined to VDD and VSS here, by the rules
# that the grid stage stored. Written ahead of extraction, which drops the
# router's patches.
global_connect
write_db  $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/final.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/final.spef
}

# The constraints are read again on the extracted wires, as in the top's final
# stage: the port budgets take their reference register (the one nearest the
# mean clock arrival) when they are read, and the first read saw estimated
# wires.
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Timing of the mode that the flow repaired
# ------------------------------------------------------------------------------
# read_sdc adds to the constraints already read, so a second mode read in the
# same session mixes the two (a shift-mode read on top of the functional one
# reported -5,960 ps that a session of its own does not show). Each mode is
# timed in a session of its own: this one times SIGNOFF_MODE, and the
# sign-off runs time both.
set timing_report $reports/6_final_timing.txt
file delete $timing_report
note $timing_report "Mode $::SIGNOFF_MODE\n"
foreach corner {SS TT FF} {
    note $timing_report "Corner $corner"
    report_to $timing_report {
        report_checks -path_delay max -scenes $corner -format end -group_path_count 1
        report_checks -path_delay min -scenes $corner -format end -group_path_count 1
    }
}
report_to $timing_report {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

file delete $reports/6_final_paths.txt
report_to $reports/6_final_paths.txt {
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1
}
file delete $reports/6_final_write_data.txt
set write_pins [get_pins -hierarchical */wd_in*]
report_to $reports/6_final_write_data.txt {
    report_checks -path_delay max -scenes SS -to $write_pins -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes FF -to $write_pins -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/6_final_electrical.txt

# ------------------------------------------------------------------------------
# Clock tree on extracted parasitics
# ------------------------------------------------------------------------------
# Same layout as the clock tree stage writes, so the targets read the routed
# figures once this stage has run.
set tree_report $reports/clock_tree.txt
file delete $tree_report
foreach corner {FF TT SS} {
    note $tree_report "Corner $corner\n"
    report_to $tree_report {
        report_clock_latency -digits 1 -scenes $corner
        report_clock_skew -setup -digits 1 -scenes $corner
        report_clock_skew -hold -digits 1 -scenes $corner
    }
}

set arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set hold_named 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_named
    }
}
note $tree_report [format "%-24s %.1f" clock_insertion_ps [lindex $arrivals end]]
note $tree_report [format "%-24s %.1f" clock_skew_ps [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
note $tree_report [format "%-24s %d" clock_sinks [llength $arrivals]]
note $tree_report [format "%-24s %d" hold_buffers $hold_named]

report_design_area
puts [exec cat $timing_report]
