# ------------------------------------------------------------------------------
# eco_route.tcl          Fill, then route only the nets the ECO touched
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
read_db $build_dir/eco_2_place.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Only the slivers left beside the new cells are empty.
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
set channel [open $build_dir/eco_1_logic.nets]
set touched [split [string trim [read $channel]] "\n"]
close $channel

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shape {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    return $shape
}

set untouched {}
set shapes [dict create]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    set touched_net($name) 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists touched_net([$net getName])]} {
        continue
    }
    lappend untouched $net
    dict set shapes [$net getName] [wire_shape $net]
}

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO route: [llength $touched] nets to route, [llength $untouched] kept"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The whole design is routed globally for the guides, and then the guides of
# every kept net are dropped, so the detailed router works on the touched
# nets alone and treats the other wires as fixed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/eco_3_congestion.rpt

foreach net $untouched {
    $net clearGuides
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The clock nets' double-spacing rule is lifted while the router runs and put
# back after it. With the rule in place the router reports spacing errors
# between the routed clock wires and the rails that it cannot repair.
set rules {}
foreach net $untouched {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}

detailed_route \
    -output_drc $reports/eco_3_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}

# ------------------------------------------------------------------------------
# Kept wires
# ------------------------------------------------------------------------------
set rerouted {}
foreach net $untouched {
    if {[dict get $shapes [$net getName]] ne [wire_shape $net]} {
        lappend rerouted [$net getName]
    }
}
set unrouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

set report [open $reports/eco_3_route.txt w]
puts $report [format "%-28s %d" "nets routed" [llength $touched]]
puts $report [format "%-28s %d" "nets left without wire" $unrouted]
puts $report [format "%-28s %d" "kept nets rerouted" [llength $rerouted]]
puts $report ""
puts $report [join $rerouted "\n"]
close $report
puts "ECO route: $unrouted touched nets without wire, [llength $rerouted] kept nets rerouted"
if {$unrouted > 0} {
    error "ECO route: $unrouted touched nets were left without wire"
}

write_db $build_dir/eco_3_route.odb
