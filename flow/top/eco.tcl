# ------------------------------------------------------------------------------
# eco.tcl                Top hold ECO on the routed database
# ------------------------------------------------------------------------------
# Hold at the top is repaired at the tree on placement estimates, and the
# routed clock reaches some port registers later than the mean arrival that
# the port budgets count from, so the last misses show only on extracted
# wires. This stage times the routed database on the parasitics that the
# extraction stage wrote, adds hold buffers, and routes only the nets that
# they change (flow/common/eco_route.tcl). Every other wire stays as routed.

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/routing_view.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
set eco_corners {SS FF}

# Each round is a session of its own. The first starts from the routed
# database and the parasitics of the extraction stage, and each later one
# from the database and parasitics that the round before it wrote.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
    set start_odb  $build_dir/5_route.odb
    set start_spef $build_dir/5_route.spef
} else {
    set start_odb  $build_dir/5_3_eco.odb
    set start_spef $build_dir/5_3_eco_after.spef
}
file delete $build_dir/5_3_eco.done
load_stage $start_odb $eco_corners

set reports $build_dir/reports
set block   [ord::get_db_block]
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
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

read_parasitics $start_spef
slack_report $reports/5_3_eco_before_$round.txt "Before ECO round $round"

# A routed database that holds by the guard (ECO_HOLD_GUARD_PS) goes on
# unchanged.
unset_case_analysis $test_controls
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
if {$worst_hold >= $::env(ECO_HOLD_GUARD_PS)} {
    puts [format "ECO: round %d, worst hold slack %.1f ps with the test controls free, no repair" \
        $round $worst_hold]
    if {$round == 1} {
        write_db $build_dir/5_3_eco.odb
        file copy -force $start_spef $build_dir/5_3_eco_after.spef
    }
    slack_report $reports/5_3_eco_after.txt "After ECO round $round (no repair needed)"
    close [open $build_dir/5_3_eco.done w]
    exit
}

# ------------------------------------------------------------------------------
# Hold repair and incremental route
# ------------------------------------------------------------------------------
# Hold is repaired with the test controls free, as at the tree. The global
# router works on the partitions' routing view, and the detailed router on
# their real abstract.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
use_routing_view

# A routed database keeps global-route guides only on the nets that the
# round before it routed (eco_finish clears the others), and the detailed
# router leaves a net without guides open: run 017's second round left 50
# of its 134 nets open, all of them kept nets freed under new cells. A full
# global route does not help, as the global router passes over nets that
# already have wires (5 nets routed on the first round's database). So a
# later round gives every routed net without guides the guides of its own
# wire, one global-routing cell wider on each side for the detour round a
# new cell, as the first round had them from the global route.
proc guides_from_wires {} {
    set nets 0
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]]} {
            continue
        }
        incr guides [eco_guides_from_wire $net]
        incr nets
    }
    puts "ECO: $guides guides from their own wires on $nets routed nets without guides"
}
if {$round > 1} {
    guides_from_wires
}
set ::eco_pin_file $build_dir/5_3_eco_pins.txt
set ::eco_fill_prefix ECO${round}_FILL
set snapshot [eco_begin]

set cells_before [llength [$block getInsts]]
# The setup margin covers the difference between the repair's estimate of a
# new buffer's wire and its routed wire. With 2 ps, a buffer on the ld_sel[1]
# input net took the path to ld_ready from +53.9 to -2.8 ps once routed (run
# 025), so the partition's 10 ps is used here too.
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 10 \
    -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO: round $round, $added hold buffers"

# The repair times a new buffer on the extracted wires of the nets around it
# and on no wire for the net that it drives, since that net has no extracted
# wire yet, and it places the buffer halfway between the driver and the
# loads. On a long net the routed buffer then drives half of the old wire,
# which the repair never saw: in run 025 one placed 51 um from the ld_sel[1]
# port and 53 um from input175 took the path to u_load_port.ld_ready from
# +53.9 to -2.8 ps once routed, at a setup margin of 2 ps and of 10 ps
# alike. Each new buffer is put at the centre of its loads instead, so that
# it drives the short wire that it was timed with, and the wire before it
# stays with the driver that had it before the repair.
set moved 0
set farthest 0.0
foreach inst [eco_new_cells $snapshot] {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        continue
    }
    set cx [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $cx) \
                         + abs(([$box yMin] + [$box yMax]) / 2 - $cy)) / 1000.0}]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    set farthest [expr {max($farthest, $distance)}]
    incr moved
}
puts [format "ECO: %d new cells put at the centre of their loads, the farthest %.1f um away" \
    $moved $farthest]

set result [eco_finish $snapshot $reports/5_3_eco_drc.rpt use_partition_view \
    -droute_end_iter 64]
if {[dict get $result open]} {
    error "ECO route left [dict get $result open] nets open"
}
write_db $build_dir/5_3_eco.odb

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_3_eco_after.spef
read_parasitics $build_dir/5_3_eco_after.spef
slack_report $reports/5_3_eco_after.txt "After ECO round $round ($added hold buffers)"
