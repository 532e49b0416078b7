# ------------------------------------------------------------------------------
# global_route.tcl       Top global route and repair on its parasitics
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb {SS FF}

set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Over the partitions only M6 in their reserved bands and M7 are free, so the
# load and store buses that cross partitions 0 and 1 from the north edge run
# down on M7 and jog in the bands. The spine and channels keep the kit's
# derating on every layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------------------
# Routing view of the partitions
# ------------------------------------------------------------------------------
source flow/top/routing_view.tcl
set block [ord::get_db_block]
use_routing_view

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
# The routing view has the partition's own timing under the copy's name, so
# repair sees the real arcs. Repair inside an incremental route took minutes
# for each pass here, so the repairs run on the first route's parasitics and
# the design is then routed again from scratch. Hold repair on global-route
# parasitics stalled at its first pass, so hold waits for the extracted
# parasitics of the routed database and its own ECO stage.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
detailed_placement

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

use_partition_view

check_placement

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this check is expected to
# find nothing, and repair runs only if it does.
if {[check_antennas -report_file $reports/antenna_global_route.txt]} {
    repair_antennas -iterations 5
    check_antennas -report_file $reports/antenna_global_route.txt
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $reports/5_1_grt_slack.txt
report_tns -max -digits 1 >> $reports/5_1_grt_slack.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $reports/5_1_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
