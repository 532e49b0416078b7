# ------------------------------------------------------------------------------
# clock_arrivals.tcl     Clock arrivals at macro pins, leaves and registers
# ------------------------------------------------------------------------------
# Run by make clock-arrivals (flow/checks.mk) with the level's environment:
# BUILD_DIR, DESIGN, SDC_FILE and CORNER (one corner a session, SS by
# default). Reads final.odb and final.spef of the build folder and prints,
# for each clock, the late rising arrival at:
#   - each partition clock pin and SRAM clock pin, one line each;
#   - each leaf: a clock buffer or clock gate output that drives register
#     clock pins (min, mean and max over the leaves, and each leaf with
#     --leaves);
#   - the register clock pins below the tree (min, mean, max, count).
# Any clock with no register, or a pin without an arrival, fails the run.

source flow/common/load.tcl
set ::clock_tree_built 1
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
load_stage $build_dir/final.odb [list $corner]
read_spef $build_dir/final.spef
set print_leaves [expr {[info exists ::env(LEAVES)] && $::env(LEAVES)}]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [format "min %7.1f  mean %7.1f  max %7.1f  spread %6.1f  count %d" \
        [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}

puts "Clock arrivals of $design at $corner, mode $::SIGNOFF_MODE ($build_dir/final.odb, final.spef)"
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    set leaves [dict create]
    foreach pin [all_registers -clock $name -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        if {[string match galeras_part $master] || [string match fakeram* $master] || [string match sram* $master]} {
            lappend macros [list [get_full_name $pin] $master [arrival $pin]]
            continue
        }
        lappend registers [arrival $pin]
        # The leaf is the driver of the register's clock net
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict lappend leaves [get_full_name $driver] [arrival $pin]
        }
    }
    # Hardened partitions have timing-model views, whose clock pins are no
    # register clock pins to OpenSTA: their clock pins are taken by name.
    foreach inst [get_cells -filter "ref_name == galeras_part"] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            foreach pin_clock [get_property $pin clocks] {
                if {[get_name $pin_clock] eq $name} {
                    lappend macros [list [get_full_name $pin] galeras_part [arrival $pin]]
                }
            }
        }
    }
    if {![llength $registers]} {
        puts "FAIL: clock $name reaches no register"
        set failed 1
        continue
    }
    puts "\nclock $name"
    foreach macro [lsort -index 0 $macros] {
        lassign $macro pin master value
        puts [format "  macro    %-44s %-16s %7.1f" $pin $master $value]
    }
    set leaf_arrivals {}
    dict for {leaf values} $leaves {
        set value [arrival [get_pins $leaf]]
        lappend leaf_arrivals $value
        if {$print_leaves} {
            puts [format "  leaf     %-44s %7.1f  (%d registers)" $leaf $value [llength $values]]
        }
    }
    puts "  leaves     [stats $leaf_arrivals]"
    puts "  registers  [stats $registers]"
}
puts [expr {$failed ? "FAIL: clock arrivals" : "PASS: clock arrivals"}]
