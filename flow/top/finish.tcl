# ------------------------------------------------------------------------------
# finish.tcl             Top outputs, extraction and final timing
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_route.odb {SS TT FF}

set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_placement
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF,
# each with its own read so that the fast corner gets its own annotation.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------
set summary [open $reports/6_final_slack.txt w]
puts $summary [format "%-6s %-6s %10s %10s %10s" mode corner setup_ps tns_ps hold_ps]
foreach corner $corners {
    set setup [sta::worst_slack_corner [sta::find_corner $corner] max]
    set hold  [sta::worst_slack_corner [sta::find_corner $corner] min]
    puts $summary [format "%-6s %-6s %10.1f %10s %10.1f" $::SIGNOFF_MODE $corner $setup - $hold]
}
close $summary
puts [exec cat $reports/6_final_slack.txt]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
write_clock_report $reports/clock_tree.txt
