# ------------------------------------------------------------------------------
# finish.tcl             Top outputs, extraction and final timing
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/clock.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_4_opens.odb {SS TT FF}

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

# The constraints are read again on the extracted wires. Their port budgets
# take the register nearest the mean clock arrival as the reference when they
# are read (at_mean_arrival, as sign-off reads them), and the first read, at
# load, saw estimated wires: st_ready then timed 25.6 ps worse than sign-off
# (run 019, section 6). With three corners loaded one register serves all of
# them, which put the reference 3.4 ps off sign-off's at SS there.
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------
# Worst over the loaded corners; the sign-off run gives each corner and mode.
sta::redirect_file_begin $reports/6_final_slack.txt
puts "Mode $::SIGNOFF_MODE, corners $corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
sta::redirect_file_end
puts [exec cat $reports/6_final_slack.txt]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
write_clock_report $reports/clock_tree.txt
