# ------------------------------------------------------------------------------
# port_leaves_trial.tcl  Trial: port input registers on leaves of their own
# ------------------------------------------------------------------------------
# Run by 'make LEVEL=galeras_part port-leaves-trial' (flow/checks.mk) on the
# partition's 4_1_tree.odb; the flow itself does not use it. It moves the port
# input registers as described below, then runs the rest of the partition's
# clock tree stage (flow/part/cts.tcl from its section "Constraints from the
# built tree" on: scan order, repair, reports) with BUILD_DIR set to the
# trial's folder, so that hold buffers and skew compare with the stage's own.
# PORT_LEAF_FANOUTS gives the leaf sizes tried, smallest first.
# The port budgets count from the mean clock arrival at the registers, with the
# early derate on that reference and the late derate on the capturing
# register, so a port input register whose clock comes at or after the mean
# needs hold delay on its input. The port registers sit in a row along the
# south edge, on wide leaves of up to 30 registers, and arrive some 16 ps
# after the mean at SS. Here the input registers on the free branch leave
# those leaves for smaller, faster leaves of their own beside the free head,
# so that they arrive earlier, but no earlier than the earliest other
# register, so that the register skew does not grow. Sourced by the
# trial after the branches are balanced; uses flow/common/clock_tree.tcl.

# Clock pins (odb) of the registers whose data input an input port reaches,
# the clock, reset, scan and test inputs left out.
proc port_input_register_clocks {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_name $port]
        if {$name in {clk rst_n scan_en test_mode} || [string match scan_in* $name]} {
            continue
        }
        lappend inputs $port
    }
    set clocks [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            dict set clocks $clock 1
        }
    }
    return [dict keys $clocks]
}

proc late_mean {pins arrivals} {
    set values [lmap pin $pins {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
    return [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
                 [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Moves the port input registers below free_head onto leaves of their own,
# fed beside the free head from the net that feeds it, and returns the moved
# clock pins. An old leaf left with few registers would clock them early and
# widen the skew, so its registers join the port leaves. The leaves take the
# smallest fanout of fanouts (the fastest leaves) whose earliest port register
# still arrives no earlier than the earliest other register (SS, placement
# estimates), so that the register skew does not grow.
proc build_port_branch {free_head leaf_master driver_master fanouts prefix} {
    set below [registers_below [output_net $free_head]]
    set free_pins [dict create]
    foreach pin $below {
        dict set free_pins $pin 1
    }
    set ports {}
    set elsewhere 0
    foreach pin [port_input_register_clocks] {
        if {[dict exists $free_pins $pin]} {
            lappend ports $pin
        } else {
            incr elsewhere
        }
    }
    puts [format "port branch: %d port input registers on the free branch, %d on gated branches stay" \
        [llength $ports] $elsewhere]
    if {![llength $ports]} {
        return {}
    }

    # Old leaves and the registers that would stay on them
    set old_leaves [dict create]
    foreach pin $ports {
        dict set old_leaves [net_driver_inst [$pin getNet]] 1
    }
    set port_set [dict create]
    foreach pin $ports {
        dict set port_set $pin 1
    }
    set joined 0
    foreach old [dict keys $old_leaves] {
        set rest [lmap pin [load_pins [output_net $old]] {expr {[dict exists $port_set $pin] ? [continue] : $pin}}]
        if {[llength $rest] <= 8} {
            foreach pin $rest {
                dict set port_set $pin 1
                incr joined
            }
        }
    }
    set moved [dict keys $port_set]
    set home [dict create]
    foreach pin $moved {
        dict set home $pin [$pin getNet]
    }
    set tap [[input_pin $free_head] getNet]

    set chosen ""
    foreach fanout $fanouts {
        set made [port_leaves $moved $tap $fanout $leaf_master $driver_master $prefix]
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        lassign [late_mean $moved $arrivals] port_mean port_min port_max
        set others [lmap pin [dict keys $arrivals] {expr {[dict exists $port_set $pin] ? [continue] : $pin}}]
        lassign [late_mean $others $arrivals] other_mean other_min other_max
        puts [format "port branch: leaves of %d: ports %.1f to %.1f (mean %.1f), others %.1f to %.1f (mean %.1f)" \
            $fanout $port_min $port_max $port_mean $other_min $other_max $other_mean]
        if {$port_min >= $other_min || $fanout == [lindex $fanouts end]} {
            set chosen $fanout
            break
        }
        # Back to the old leaves for the next try
        foreach pin $moved {
            $pin disconnect
            $pin connect [dict get $home $pin]
        }
        foreach inst $made {
            set net [output_net $inst]
            [input_pin $inst] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }

    set removed 0
    foreach old [dict keys $old_leaves] {
        set net [output_net $old]
        if {![llength [load_pins $net]]} {
            [input_pin $old] disconnect
            odb::dbInst_destroy $old
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts [format "port branch: %d port input registers and %d others from their leaves on leaves of %d, %d old leaves removed" \
        [llength $ports] $joined $chosen $removed]
    return $moved
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# Leaves of at most fanout registers by location, drivers above them in
# groups of twelve until at most four remain, those on the tap net. Returns
# every buffer made.
proc port_leaves {pins tap fanout leaf_master driver_master prefix} {
    set items {}
    foreach pin $pins {
        lappend items [concat [inst_point [$pin getInst]] [list $pin]]
        $pin disconnect
    }
    set leaves {}
    set index 0
    foreach group [bisect_groups $items $fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
        set leaf [place_new_buffer $leaf_master ${prefix}_leaf_$index $x $y]
        foreach item $group {
            [lindex $item 2] connect [output_net $leaf]
        }
        lappend leaves $leaf
        incr index
    }
    set made $leaves
    set current $leaves
    set level 0
    while {[llength $current] > 4} {
        set items [lmap inst $current {concat [inst_point $inst] [list $inst]}]
        set next {}
        set index 0
        foreach group [bisect_groups $items 12] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
            set driver [place_new_buffer $driver_master ${prefix}_tree_${level}_$index $x $y]
            foreach item $group {
                [input_pin [lindex $item 2]] connect [output_net $driver]
            }
            lappend next $driver
            incr index
        }
        lappend made {*}$next
        set current $next
        incr level
    }
    foreach inst $current {
        [input_pin $inst] connect $tap
    }
    return $made
}

# ------------------------------------------------------------------------------
# Trial
# ------------------------------------------------------------------------------
source flow/common/load.tcl
load_stage $::env(TRIAL_TREE) {SS FF}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/common/clock_tree.tcl
set free_head [$block findInst free_clock_head]
if {$free_head eq "NULL"} {
    error "no free_clock_head in $::env(TRIAL_TREE)"
}
build_port_branch $free_head [tree_master BUFx12_ASAP7_75t_L] [tree_master BUFx24_ASAP7_75t_L] \
    $::env(PORT_LEAF_FANOUTS) port_clock
detailed_placement
write_db $build_dir/4_1_tree.odb

set file [open flow/part/cts.tcl]
set stage [read $file]
close $file
set start [string first "# Constraints from the built tree" $stage]
if {$start < 0} {
    error "flow/part/cts.tcl has no section 'Constraints from the built tree'"
}
set start [string first "\n" $stage [string first "# ----" $stage $start]]
eval [string range $stage $start end]
