# ------------------------------------------------------------------------------
# eco.tcl                Top hold ECO on the routed database
# ------------------------------------------------------------------------------
# Hold at the top is repaired at the tree on placement estimates. The routed
# clock reaches some port registers later than the mean arrival that the port
# budgets count from, so the last hold misses show only on extracted wires.
# This stage times the routed database as sign-off does (parasitics extracted,
# then the SDC read, so each port budget counts from the routed tree), adds
# hold buffers and legalizes them into the filler gaps. The detailed router
# does not keep the old wires of a design that it routes again (a trial on
# the partition left 690,970 violations by its first iteration), so every
# signal wire is removed and the design is routed afresh on the updated
# global route.

source flow/common/load.tcl
source flow/top/views.tcl
set ::clock_tree_built 1
set eco_corners {SS FF}
load_stage $build_dir/5_route.odb $eco_corners

set reports $build_dir/reports
set block   [ord::get_db_block]
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set test_controls [get_ports {scan_en test_mode}]

# Extracted parasitics at every corner, then the constraints read again.
proc extract_and_time {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::sdc_file
}

proc slack_report {file title} {
    sta::redirect_file_begin $file
    puts "$title, mode $::SIGNOFF_MODE, corners $::eco_corners"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
    puts [exec grep -E "^(Mode|worst|tns)" $file]
}

extract_and_time $build_dir/5_3_eco_before.spef
slack_report $reports/5_3_eco_before.txt "Before the ECO"

# A routed database that already holds goes on unchanged.
unset_case_analysis $test_controls
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
if {$worst_hold >= 0} {
    puts [format "ECO: worst hold slack %.1f ps with the test controls free, no repair" $worst_hold]
    write_db $build_dir/5_3_eco.odb
    file copy -force $build_dir/5_3_eco_before.spef $build_dir/5_3_eco_after.spef
    slack_report $reports/5_3_eco_after.txt "After the ECO (no repair needed)"
    exit
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# The fillers come out so the new buffers have room. The design is routed
# globally once, and the incremental router then follows every change (new
# buffers, moved cells, split nets). Hold is repaired with the test controls
# free, as at the tree.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

source flow/top/routing_view.tcl
use_routing_view
remove_fillers
global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_congestion_start.rpt
global_route -start_incremental

set cells_before [llength [$block getInsts]]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 2 \
    -max_buffer_percent 5 -verbose
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO: $added hold buffers"

# The clock tree and its sinks stay where they are while the new buffers are
# legalized.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" &&
        ([[$inst getMaster] isSequential] || [drives_clock $inst])} {
        $inst setPlacementStatus FIRM
        lappend fixed_cells $inst
    }
}
detailed_placement -max_displacement {20 4}
foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
use_partition_view

# ------------------------------------------------------------------------------
# Fill and route
# ------------------------------------------------------------------------------
set fill_cells {}
foreach flavour {L R} {
    foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${pattern}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

set cleared 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: wires of $cleared nets removed"

detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db $build_dir/5_3_eco.odb

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
extract_and_time $build_dir/5_3_eco_after.spef
slack_report $reports/5_3_eco_after.txt "After the ECO ($added hold buffers)"
