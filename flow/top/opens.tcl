# ------------------------------------------------------------------------------
# opens.tcl              Route nets that the ECO routes left open
# ------------------------------------------------------------------------------
# An ECO route (hold or electrical) counts a net as open only when it has no
# wire object, and the detailed router can leave an ECO net with an empty
# wire, which is dropped when the database is written. Such nets are found here by their shapes and
# routed again, with every other wire kept.

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/routing_view.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_3_drv.odb {SS FF}

set block [ord::get_db_block]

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
# Open nets
# ------------------------------------------------------------------------------
set opens [unrouted_nets]
puts "OPENS: [llength $opens] signal nets without wires: [lmap net $opens {$net getName}]"
if {![llength $opens]} {
    write_db $build_dir/5_4_opens.odb
    exit
}

# ------------------------------------------------------------------------------
# Guides and route
# ------------------------------------------------------------------------------
# The global router passes over nets that have wires, so a full global route
# here gives guides to the open nets only. Each open net is then freed for
# the ECO route through the pin file, as a pin without access is.
foreach net $opens {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
use_routing_view
global_route -allow_congestion
foreach net $opens {
    if {![llength [$net getGuides]]} {
        error "OPENS: the global router gave [$net getName] no guides"
    }
}

set ::eco_pin_file $build_dir/5_4_opens_pins.txt
set channel [open $::eco_pin_file w]
foreach net $opens {
    set iterm [lindex [$net getITerms] 0]
    puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $channel
set ::eco_fill_prefix OPENS_FILL

set snapshot [eco_begin]
set result [eco_finish $snapshot $build_dir/reports/5_4_opens_drc.rpt use_partition_view \
    -droute_end_iter 64]

set left [unrouted_nets]
if {[llength $left] || [dict get $result open]} {
    error "OPENS: [llength $left] nets still without wires: [lmap net $left {$net getName}]"
}
puts "OPENS: [llength $opens] nets routed, every signal net has a wire"
write_db $build_dir/5_4_opens.odb
