# ------------------------------------------------------------------------------
# metal_route.tcl        Route the nets of the metal-only ECO
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/routing_view.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
load_stage $build_dir/metal_1_logic.odb {SS FF}

set block   [ord::get_db_block]
set reports $build_dir/reports

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL" || ![llength [eco_wire_shapes $net]]} {
            lappend nets $net
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# Every cell stays where it is, fill included, so only wires change. A pin
# that the router found without access on an earlier try (DRT-1231) frees
# its net too.
set snapshot [eco_snapshot]
set routed {}
foreach name [read_names $build_dir/metal_1_logic.nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal route: no net $name"
    }
    lappend routed $net
}
set touched [llength $routed]
set ::eco_pin_file $build_dir/metal_2_route_pins.txt
set freed [eco_pin_nets $routed]
lappend routed {*}$freed

set opens_before [llength [unrouted_nets]]
foreach net $routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The ECO connections were made in the logic stage's session, where no
# incremental router was listening, so the routed nets are found by their
# missing wires instead: the global router passes over every net that has
# one. It works on the partitions' routing view.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
use_routing_view
global_route -allow_congestion -congestion_report_file $reports/metal_2_congestion.rpt
use_partition_view

foreach net $routed {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
        error "metal route: the global router gave [$net getName] no guides"
    }
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Kept nets get the guides of their own wires in place of the global
# route's, and the clock trunks lose their non-default rule, which the
# router would otherwise take as leave to reroute them. The router moves
# kept nets beside the new wires, and a kept net without guides has nowhere
# to go: on run 025's final top, with the kept nets' guides cleared, the
# route ended with 9, 24 and 58 violations between moved kept nets around
# the sequencer (three spare choices). The hold ECO's later rounds give
# every net such guides and keep every wire that they do not need to move.
set trunks {}
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} {
        continue
    }
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
        eco_guides_from_wire $net
        incr guided
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunks $net $rule [eco_wire_shapes $net]
        $net setNonDefaultRule NULL
    }
}
puts "metal route: $touched nets touched, [llength $freed] freed for pins,\
      $guided kept nets given the guides of their wires,\
      [expr {[llength $trunks] / 3}] trunk rules detached"

set start [clock milliseconds]
eco_detailed_route "metal route" -output_drc $reports/metal_2_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "metal route: detailed route in [eco_seconds $start] s"

set moved {}
foreach {net rule shapes} $trunks {
    $net setNonDefaultRule $rule
    if {[eco_wire_shapes $net] ne $shapes} {
        lappend moved [$net getName]
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set channel [open $reports/metal_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set check [eco_wire_check $snapshot $routed]
set opens [unrouted_nets]

set report [open $reports/metal_2_route.txt w]
puts $report [format "%-32s %d" "nets touched by the ECO" $touched]
puts $report [format "%-32s %d" "nets freed for pin access" [llength $freed]]
puts $report [format "%-32s %d" "nets routed" [llength $routed]]
puts $report [format "%-32s %d" "violations left" $violations]
puts $report [format "%-32s %d" "nets without wires, before" $opens_before]
puts $report [format "%-32s %d" "nets without wires, after" [llength $opens]]
puts $report [format "%-32s %d" "clock trunks moved" [llength $moved]]
puts $report [format "%-32s %d" "kept wires equal" [dict get $check equal]]
puts $report [format "%-32s %d" "kept wires changed" [llength [dict get $check differ]]]
puts $report ""
puts $report "Nets routed"
foreach net $routed {
    puts $report [format "  %-60s %s" [$net getName] [expr {$net in $freed ? "freed" : "touched"}]]
}
puts $report "Kept nets whose wires changed"
foreach name [concat $moved [dict get $check differ]] {
    puts $report "  $name"
}
close $report

if {[llength $opens]} {
    error "metal route: [llength $opens] nets without wires: [lmap net $opens {$net getName}]"
}
if {$violations > 0} {
    error "metal route: $violations routing violations left ($reports/metal_2_route_drc.rpt)"
}
puts "metal route: [llength $routed] nets routed, every signal net has a wire, no violations"
write_db $build_dir/metal_2_route.odb
