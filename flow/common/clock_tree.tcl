# ------------------------------------------------------------------------------
# clock_tree.tcl         Shallow upper clock tree over built leaves
# ------------------------------------------------------------------------------
# The stock builder splits each tree in two at every level, so a 4,000-sink
# tree of 30-sink leaves is five buffers deep above its leaves. The levels
# above the leaves are rebuilt here as groups of up to a fanout of leaves by
# location, each driven from its centre, which takes two or three buffers off
# every clock path. The leaves, their clustering and their cuts are kept.

proc tree_master {name} {
    return [[ord::get_db] findMaster $name]
}

proc is_tree_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers below the net given, through buffers only, split into leaves (a
# buffer that drives anything but buffers) and the levels above them. The
# builder's dummy loads (clkload*, a buffer or inverter with no output net)
# count with the levels above, so they go when those are rebuilt.
proc tree_buffers {net} {
    set leaves {}
    set upper {}
    foreach load [load_pins $net] {
        set inst [$load getInst]
        if {![is_tree_buffer $inst]} {
            continue
        }
        set below [output_net $inst]
        if {$below eq "NULL"} {
            lappend upper $inst
            continue
        }
        set leaf 0
        foreach sink [load_pins $below] {
            if {![is_tree_buffer [$sink getInst]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $inst
        } else {
            lappend upper $inst
        }
        lassign [tree_buffers $below] more_leaves more_upper
        lappend leaves {*}$more_leaves
        lappend upper {*}$more_upper
    }
    return [list $leaves $upper]
}

# Groups of at most fanout items by recursive bisection along the longer
# side. Each item is {x y payload}.
proc bisect_groups {items fanout} {
    set count [llength $items]
    set groups_needed [expr {($count + $fanout - 1) / $fanout}]
    if {$groups_needed <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set first_groups [expr {$groups_needed / 2}]
    set split [expr {$count * $first_groups / $groups_needed}]
    return [concat [bisect_groups [lrange $items 0 [expr {$split - 1}]] $fanout] \
                   [bisect_groups [lrange $items $split end] $fanout]]
}

# A net never takes its driver's name: SPEF readers then confuse the two and
# leave the net without parasitics.
proc place_new_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "cannot create clock buffer $name"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Levels over the leaves given, up to the root net. Leaves are grouped by
# location, fanout at a time on the first level and upper_fanout at a time
# above it, each group driven by a new buffer at its centre, until the root
# net drives no more than root_fanout buffers. Returns the number of levels.
proc build_tree_levels {leaves root_net fanout upper_fanout root_fanout master prefix} {
    set current $leaves
    set level 0
    set group_size $fanout
    while {[llength $current] > $root_fanout} {
        set items [lmap inst $current {concat [inst_point $inst] [list $inst]}]
        set next {}
        set index 0
        foreach group [bisect_groups $items $group_size] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
            set driver [place_new_buffer $master ${prefix}_${level}_$index $x $y]
            foreach item $group {
                [input_pin [lindex $item 2]] connect [output_net $driver]
            }
            lappend next $driver
            incr index
        }
        set current $next
        set group_size $upper_fanout
        incr level
    }
    foreach inst $current {
        [input_pin $inst] connect $root_net
    }
    return $level
}

# Replace every level between the root net and its leaves (see above).
# Buffers left driving nothing, such as those that fed clock pins taken off
# the tree, go with the levels.
proc rebuild_upper_tree {root_net fanout root_fanout master prefix {upper_fanout ""}} {
    if {$upper_fanout eq ""} {
        set upper_fanout $fanout
    }
    lassign [tree_buffers $root_net] leaves upper
    foreach leaf $leaves {
        [input_pin $leaf] disconnect
    }
    foreach inst $upper {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set levels [build_tree_levels $leaves $root_net $fanout $upper_fanout $root_fanout $master $prefix]
    puts [format "%-36s %4d leaves, %3d buffers removed, %d levels built" \
        [$root_net getName] [llength $leaves] [llength $upper] $levels]
    return $levels
}

# A buffer between a driver and all of its loads, placed on the driver.
proc split_net_at_driver {net master name} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [inst_point $driver] x y
    }
    set loads [load_pins $net]
    set buffer [place_new_buffer $master $name $x $y]
    foreach load $loads {
        $load disconnect
        $load connect [output_net $buffer]
    }
    [$buffer findITerm A] connect $net
    return $buffer
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------
# Loads of the tree below the net given that are not tree buffers: register,
# clock gate and macro clock pins.
proc tree_sink_pins {net} {
    set sinks {}
    foreach load [load_pins $net] {
        set inst [$load getInst]
        if {[is_tree_buffer $inst]} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend sinks {*}[tree_sink_pins $below]
            }
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

# Late arrival at every register clock pin, keyed by its database pin
proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            dict set arrivals [sta::sta_to_db_pin $pin] $arrival
        }
    }
    return $arrivals
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
    set registers {}
    foreach sink [tree_sink_pins $net] {
        set inst [$sink getInst]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            lappend registers {*}[registers_below [output_net $inst]]
        } else {
            lappend registers $sink
        }
    }
    return $registers
}

# Mean arrival at the registers below a head pin: a clock gate's clock pin or
# a buffer's input. Gated branches below it count as part of it.
proc branch_mean {head arrivals} {
    set sum 0.0
    set count 0
    foreach sink [registers_below [output_net [$head getInst]]] {
        if {[dict exists $arrivals $sink]} {
            set sum [expr {$sum + [dict get $arrivals $sink]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# A pad buffer in front of the head pin, placed on its instance
proc pad_head {head master name} {
    set net [$head getNet]
    lassign [inst_point [$head getInst]] x y
    set pad [place_new_buffer $master $name $x $y]
    $head disconnect
    $head connect [output_net $pad]
    [$pad findITerm A] connect $net
    return [$pad findITerm A]
}

# Pad every branch whose mean register arrival lies more than the tolerance
# (ps) ahead of the latest branch that has no pad, or of the floor given,
# one pad a round. A pad
# adds about 24 ps at SS, so a tolerance of half that leaves every branch
# within it of the target. Branches are given as a dict of name and head
# pin. Returns the spread of the means.
proc balance_branches {branches tolerance rounds master {floor 0.0}} {
    set unpadded [dict keys $branches]
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        set means [dict create]
        dict for {name head} $branches {
            set mean [branch_mean $head $arrivals]
            if {$mean ne ""} {
                dict set means $name $mean
            }
        }
        set target [tcl::mathfunc::max $floor {*}[lmap name $unpadded {dict get $means $name}]]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest [tcl::mathfunc::min {*}[dict values $means]]
        puts [format "balance round %d: branch means %.1f to %.1f ps, target %.1f ps" \
            $round $earliest $latest $target]
        set padded 0
        dict for {name mean} $means {
            if {$target - $mean > $tolerance && $round < $rounds} {
                set pad_name [regsub -all {\W} $name _]_pad_$round
                dict set branches $name [pad_head [dict get $branches $name] $master $pad_name]
                set unpadded [lsearch -all -inline -not -exact $unpadded $name]
                incr padded
            }
        }
        if {!$padded} {
            break
        }
    }
    dict for {name mean} $means {
        puts [format "    %-40s %7.1f ps" $name $mean]
    }
    return [expr {$latest - $earliest}]
}

# ------------------------------------------------------------------------------
# Leaves and trunks
# ------------------------------------------------------------------------------
# A leaf wider than the span given (um) is cut along its long side, and each
# part after the first gets a twin of the leaf buffer, fed by the same net,
# at the centre of its sinks.
proc cut_wide_leaves {root_net span} {
    set block [ord::get_db_block]
    set span [expr {$span * [$block getDbUnitsPerMicron]}]
    lassign [tree_buffers $root_net] leaves upper
    set cut 0
    foreach leaf $leaves {
        set net [output_net $leaf]
        set sinks [lmap sink [load_pins $net] {concat [inst_point [$sink getInst]] [list $sink]}]
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set parts [expr {int(ceil(max($width, $height) / double($span)))}]
        if {$parts < 2} {
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set sinks [lsort -integer -index $axis $sinks]
        set count [llength $sinks]
        for {set part 1} {$part < $parts} {incr part} {
            set group [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
            if {![llength $group]} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set twin [place_new_buffer [$leaf getMaster] [$net getName]_part$part $x $y]
            [input_pin $twin] connect [[input_pin $leaf] getNet]
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect [output_net $twin]
            }
        }
        incr cut
        puts [format "%-40s %3d sinks over %.1f x %.1f um, cut in %d" [$leaf getName] $count \
            [expr {$width / 1000.0}] [expr {$height / 1000.0}] $parts]
    }
    return $cut
}

# Repeaters from the driver of a net (a cell or a pin) towards a point, one
# every step (um).
# The loads of the net move to the last one, which is returned.
proc build_trunk {net master prefix x y step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set start [inst_point [$iterm getInst]]
        }
    }
    if {$start eq ""} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign $start start_x start_y
    set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
    set count [expr {max(1, int(ceil($length / ($step * $dbu))))}]
    set loads [load_pins $net]
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        set repeater [place_new_buffer $master ${prefix}_$index \
            [expr {$start_x + $fraction * ($x - $start_x)}] [expr {$start_y + $fraction * ($y - $start_y)}]]
        [$repeater findITerm A] connect $feed
        set feed [output_net $repeater]
    }
    foreach load $loads {
        $load disconnect
        $load connect $feed
    }
    return $repeater
}
