# ------------------------------------------------------------------------------
# hold_eco.tcl           Last hold misses on the routed partition
# ------------------------------------------------------------------------------
# Hold is repaired at the tree on placement estimates, and a few scan paths
# between branches of the tree can end a fraction of a picosecond short on
# extracted wires. Such misses get hold buffers here, and only the nets that
# they change are routed again (flow/common/eco_route.tcl).

source flow/common/load.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
set eco_corners {SS FF}
load_stage $build_dir/5_route.odb $eco_corners

set reports $build_dir/reports
set block   [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]

proc read_parasitics {spef} {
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
    puts [exec grep -E "^(Before|After|worst|tns)" $file]
}

read_parasitics $build_dir/5_route.spef
slack_report $reports/5_3_hold_before.txt "Before the hold ECO"

# A routed database that already holds goes on unchanged
unset_case_analysis $test_controls
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
if {$worst_hold >= $::env(ECO_HOLD_MARGIN_PS)} {
    puts [format "ECO: worst hold slack %.1f ps with the test controls free, no repair" $worst_hold]
    write_db $build_dir/5_3_hold.odb
    exit
}

# ------------------------------------------------------------------------------
# Hold repair and incremental route
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set ::eco_pin_file $build_dir/5_3_hold_pins.txt
# Filler pieces of this stage get a prefix that no instance uses yet: on the
# functional ECO's layout the base's hold ECO (HOLD_FILL_N) and the ECO route
# (ECO_FILL_N) have both left fillers, and a restored filler whose name is
# taken cannot be made.
set names [lmap inst [$block getInsts] {$inst getName}]
set ::eco_fill_prefix HOLD_FILL
for {set round 2} {[lsearch -glob $names ${::eco_fill_prefix}_*] >= 0} {incr round} {
    set ::eco_fill_prefix HOLD${round}_FILL
}
set snapshot [eco_begin]

set cells_before [llength [$block getInsts]]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 10 \
    -max_buffer_percent 1 -verbose
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO: $added hold buffers"

set result [eco_finish $snapshot $reports/5_3_hold_drc.rpt {} -droute_end_iter 64]

# ------------------------------------------------------------------------------
# Nets left open
# ------------------------------------------------------------------------------
# The detailed router can leave an ECO net without wires (on the functional
# ECO's layout, one of the five nets of its hold buffer). As the top's stage
# 5_4_opens does, a full global route, which passes over nets that have wires,
# gives such nets guides, and a second ECO route takes them, freed through
# the pin file, with every other wire kept.
proc open_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL" || ![llength [eco_wire_shapes $net]]} {
            lappend nets $net
        }
    }
    return $nets
}
set opens [open_nets [dict get $result changed]]
if {[llength $opens]} {
    puts "ECO: [llength $opens] nets without wires: [lmap net $opens {$net getName}]"
    foreach net $opens {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -allow_congestion
    foreach net $opens {
        if {![llength [$net getGuides]]} {
            error "ECO: the global router gave [$net getName] no guides"
        }
    }
    set channel [open $::eco_pin_file a]
    foreach net $opens {
        set iterm [lindex [$net getITerms] 0]
        puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    close $channel
    set ::eco_fill_prefix ${::eco_fill_prefix}_OPENS
    set snapshot [eco_begin]
    set result [eco_finish $snapshot $reports/5_3_hold_opens_drc.rpt {} -droute_end_iter 64]
    set left [open_nets [lmap net $opens {$net getName}]]
    if {[llength $left]} {
        error "ECO: [llength $left] nets still without wires: [lmap net $left {$net getName}]"
    }
    puts "ECO: [llength $opens] nets routed again, every one has a wire"
}
if {[dict get $result open]} {
    error "ECO route left [dict get $result open] nets open"
}
write_db $build_dir/5_3_hold.odb
