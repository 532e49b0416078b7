# ------------------------------------------------------------------------------
# global_route.tcl       Global route, repair and antennas
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage $build_dir/4_cts.odb {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_file

set block   [ord::get_db_block]
set reports $build_dir/reports

proc report_to {file commands} {
    sta::redirect_file_begin $file
    uplevel 1 $commands
    sta::redirect_file_end
}

proc report_timing {stage} {
    report_to $::reports/${stage}_slack.txt {
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
    }
    report_to $::reports/${stage}_paths.txt {
        report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
        report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::reports/${stage}_electrical.txt
    puts [exec cat $::reports/${stage}_slack.txt]
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals route on M2 to M6 and the clock on M4 to M6. The reserved M6 bands
# are routing blockages from the power grid stage, so the router counts them
# as full already.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_timing 5_1_grt_before_repair

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------
# Same order as after the tree: electrical limits, setup in the functional
# mode, then hold with the test controls free. Each round is legalized and its
# nets routed again incrementally.
set setup_margin 5
set hold_margin  10
set test_controls [get_ports {scan_en test_mode}]

# Electrical limits with the test controls free (scan_en is held constant by
# case analysis otherwise and its tree would be left alone). The margin covers
# the step from global-route estimates to extracted wires, which took a
# repeater's input to 0.3226 ns at FF against the 0.32 ns limit.
set_max_fanout 24 [current_design]
unset_case_analysis $test_controls
repair_design -slew_margin 10
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a technology file with rules is repaired and not missed.
repair_antennas
check_antennas -report_file $reports/5_1_antennas.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_timing 5_1_grt
check_placement

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
