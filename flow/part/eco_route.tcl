# ------------------------------------------------------------------------------
# eco_route.tcl          Fill, then route only the nets the ECO touched
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/eco_route.tcl

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
read_db $build_dir/eco_2_place.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Only the slivers beside the new cells are empty. They take plain fillers,
# since a decap's M1 obstruction can land against the vias of a kept wire.
set sliver_cells {}
foreach flavour [lsort -unique [list $vt_tags R]] {
    lappend sliver_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix ECO_FILL_ $sliver_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# The wires are recorded before any is removed, so the check at the end
# compares every kept net with the base. Kept wires that cross a new cell on
# M1 or M2 are routed again with the touched nets.
set snapshot [eco_snapshot]

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}

set touched {}
foreach name [read_names $build_dir/eco_1_logic.nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    lappend touched $net
}
set new_cells {}
foreach name [read_names $build_dir/eco_1_logic.cells] {
    lappend new_cells [$block findInst $name]
}
set covered [eco_covered_nets $new_cells $touched]
set routed [concat $touched $covered]
foreach net $routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The whole design is routed globally, and then the guides of every kept net
# are dropped, so the detailed router works on the routed nets alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/eco_3_congestion.rpt
write_guides $build_dir/eco_3_route.guide

# The clock trunks' non-default rule is detached while the router runs,
# because it reroutes such nets even without guides, against the rails.
proc route_pass {routed iterations drc_report} {
    set block [ord::get_db_block]
    foreach net $routed {
        set routed_name([$net getName]) 1
    }
    set trunks {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [info exists routed_name([$net getName])]} {
            continue
        }
        $net clearGuides
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend trunks $net $rule [eco_wire_shapes $net]
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO route: [llength $routed] nets to route, [expr {[llength $trunks] / 3}] trunk rules detached"
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set moved {}
    foreach {net rule shapes} $trunks {
        $net setNonDefaultRule $rule
        if {[eco_wire_shapes $net] ne $shapes} {
            lappend moved [$net getName]
        }
    }
    return $moved
}

# Signal nets named in the router's violation report
proc violation_nets {drc_report} {
    set block [ord::get_db_block]
    set channel [open $drc_report]
    set names {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                set net [$block findNet [string range $source 4 end]]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
                    dict set names [$net getName] $net
                }
            }
        }
    }
    close $channel
    return [dict values $names]
}

proc violation_count {drc_report} {
    set channel [open $drc_report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Should violations remain after the first pass, the kept nets that they name
# are freed too, and every routed net is routed again from the same guides.
set moved [route_pass $routed 8 $reports/eco_3_route_first_drc.rpt]
set first_violations [violation_count $reports/eco_3_route_first_drc.rpt]
set freed 0
if {$first_violations > 0} {
    foreach net [violation_nets $reports/eco_3_route_first_drc.rpt] {
        if {[lsearch -exact $routed $net] < 0} {
            lappend routed $net
            incr freed
        }
    }
    foreach net $routed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$block getNets] {
        $net clearGuides
    }
    read_guides $build_dir/eco_3_route.guide
    set moved [lsort -unique [concat $moved [route_pass $routed 64 $reports/eco_3_route_drc.rpt]]]
} else {
    file copy -force $reports/eco_3_route_first_drc.rpt $reports/eco_3_route_drc.rpt
}
set last_violations [violation_count $reports/eco_3_route_drc.rpt]
puts "ECO route: $first_violations violations after the first pass, $freed kept nets freed,\
      $last_violations violations left, [llength $moved] trunks moved"

# ------------------------------------------------------------------------------
# Kept wires
# ------------------------------------------------------------------------------
set check [eco_wire_check $snapshot $routed]
set report [open $reports/eco_3_route.txt w]
puts $report [format "%-28s %d" "nets touched by the ECO" [llength $touched]]
puts $report [format "%-28s %d" "kept nets over new cells" [llength $covered]]
puts $report [format "%-28s %d" "kept nets freed" $freed]
puts $report [format "%-28s %d" "clock trunks moved" [llength $moved]]
puts $report [format "%-28s %d" "violations, first pass" $first_violations]
puts $report [format "%-28s %d" "violations left" $last_violations]
puts $report [format "%-28s %d" "nets left open" [dict get $check open]]
puts $report [format "%-28s %d" "kept wires equal" [dict get $check equal]]
puts $report [format "%-28s %d" "kept wires changed" [llength [dict get $check differ]]]
puts $report ""
puts $report [join [dict get $check differ] "\n"]
close $report
if {[dict get $check open] > 0} {
    error "ECO route: [dict get $check open] touched nets were left open"
}

write_db $build_dir/eco_3_route.odb
