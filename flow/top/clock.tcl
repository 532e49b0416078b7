# ------------------------------------------------------------------------------
# clock.tcl              Clock tree helpers of the top
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------
# Nets of the tree below the net given, through buffers and inverters only, so
# gated branches are left out. Returns {net depth is_leaf} triples, where a
# leaf net drives at least one register.
proc clock_tree_nets {root} {
    set found {}
    set frontier [list $root 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net depth} $frontier {
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                set name [$master getName]
                if {[string match {BUF*} $name] || [string match {INV*} $name]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet] [expr {$depth + 1}]
                        }
                    }
                } elseif {[$master isSequential]} {
                    set leaf 1
                }
            }
            lappend found [list $net $depth $leaf]
        }
        set frontier $next
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Connect a macro clock pin to the register leaf of its own clock whose driver
# lies nearest the pin. The root is the net that the pin had before the tree.
# Move an SRAM's clock leaf (the buffer that drives the pin alone) up the
# tree by the given number of levels: its input goes to the input net of the
# tree buffer that feeds it, which takes that buffer's stage and, with it,
# the long wire from the group's driver to the pin off the SRAM's clock path.
# Only buffers of the free tree's groups are passed (names *_free_tree_*),
# never the head, the trunk, a gate's tree or a clock gate. With place
# "parent" the leaf is then put where the last buffer it passed stands, so
# that the net it joins keeps its length and the leaf drives the wire to
# the pin; with "pin" it stays at the pin. Returns the number of levels
# taken.
proc raise_sram_leaf {pin levels place} {
    set leaf [net_driver [$pin getNet]]
    set input [input_pin $leaf]
    set taken 0
    set passed NULL
    while {$taken < $levels} {
        set parent [net_driver [$input getNet]]
        if {$parent eq "NULL" || ![string match {*_free_tree_*} [$parent getName]]} {
            break
        }
        set above [[input_pin $parent] getNet]
        $input disconnect
        $input connect $above
        set passed $parent
        incr taken
    }
    if {$place eq "parent" && $passed ne "NULL"} {
        lassign [$passed getLocation] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
    } elseif {$place ni {pin parent}} {
        error "SRAM leaf place '$place', not pin or parent"
    }
    return $taken
}

proc hang_on_nearest_leaf {pin root} {
    lassign [iterm_centre $pin] x y
    set best ""
    set best_distance 0
    foreach entry [clock_tree_nets $root] {
        lassign $entry net depth leaf
        if {!$leaf} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [inst_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "%-44s on %-36s %6.1f um from its driver" \
        [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Internal insertion delay of the partition from its Liberty, in ps: the
# late one (max_clock_tree_path) or the early one (min_clock_tree_path).
proc partition_insertion {corner side} {
    set file [open $::env(PART_VIEWS)/galeras_part_$corner.lib]
    set text [read $file]
    close $file
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
        error "no ${side}_clock_tree_path in galeras_part_$corner.lib"
    }
    return $value
}

# Mean arrival of the clock at the top's own registers, macros and clock
# gates left out. With SS and FF loaded, the max side is the late SS arrival
# and the min side the early FF one.
proc register_mean_arrival {clock side} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match {galeras_part} $master] || [string match {fakeram*} $master] || [string match {ICG*} $master]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Arrival at each partition's registers (its clock pin's arrival plus the
# internal insertion delay) against the mean of the top's registers, late at
# SS and early at FF. Returns the late offsets.
proc report_partition_balance {} {
    set offsets {}
    foreach {side corner} {max SS min FF} {
        set mean [register_mean_arrival clk $side]
        set inside [partition_insertion $corner $side]
        puts [format "%s %s: top register mean %.1f ps, partition insertion %.1f ps" $corner $side $mean $inside]
        foreach inst {u_part0 u_part1 u_part2 u_part3} {
            set arrival [get_property [get_pins $inst/clk] arrival_${side}_rise]
            set offset [expr {$arrival + $inside - $mean}]
            if {$side eq "max"} {
                lappend offsets $inst $offset
            }
            puts [format "    %-8s pin %7.1f ps, registers %7.1f ps, offset %+6.1f ps" \
                $inst $arrival [expr {$arrival + $inside}] $offset]
        }
    }
    return $offsets
}

# ------------------------------------------------------------------------------
# Partition branch
# ------------------------------------------------------------------------------
# The partitions' clock pins get a branch of their own from the clock port: a
# trunk buffer in the middle of the spine, which lies as far from each of the
# four pins, and one driver just outside each pin. Pads then move the branch,
# or the whole register tree, until the partitions' registers and the top's
# meet within the tolerance. insert_buffer appends a number to the names that
# it is given, so the instances are kept in ::branch.
proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc build_partition_branch {port_net pins} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set names {}
    foreach pin $pins {
        $pin connect $port_net
        lappend names [pin_name $pin]
    }
    estimate_parasitics -placement
    set x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set trunk [insert_buffer -buffer_cell $::clock_buffer -net [get_nets [$port_net getName]] \
        -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name partition_clock_trunk -net_name partition_clock_spine]
    set trunk [sta::sta_to_db_inst $trunk]
    dict set ::branch head $trunk
    dict set ::branch trunk $trunk

    foreach pin $pins name $names {
        set inst [$pin getInst]
        lassign [iterm_centre $pin] px py
        set into [expr {[$inst getOrient] eq "MX" ? 2.0 : -2.0}]
        set driver [insert_buffer -buffer_cell $::clock_buffer -net [get_nets [[$pin getNet] getName]] \
            -load_pins [get_pins $name] \
            -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu) + $into}]] \
            -buffer_name [$inst getName]_clock_driver -net_name [$inst getName]_clock]
        dict set ::branch [$inst getName] [sta::sta_to_db_inst $driver]
    }
}

# One pad buffer on the net that feeds the loads given, between its driver and
# those loads, placed beside the first of them. Returns the pad.
proc pad_clock_net {net load_iterms pad_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [inst_centre [[lindex $load_iterms 0] getInst]] x y
    set names {}
    foreach iterm $load_iterms {
        lappend names [pin_name $iterm]
    }
    set pad [insert_buffer -buffer_cell $::pad_buffer -net [get_nets [$net getName]] -load_pins [get_pins $names] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $pad_name -net_name ${pad_name}_clock]
    return [sta::sta_to_db_inst $pad]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Pads until every partition's late offset at SS lies within the tolerance:
# on the trunk when all four are early, on the register tree at the port when
# all four are late, and otherwise on each early partition's own driver.
proc balance_partitions {port_net tolerance limit} {
    for {set round 0} {$round < $limit} {incr round} {
        estimate_parasitics -placement
        set offsets [report_partition_balance]
        set latest [tcl::mathfunc::max {*}[dict values $offsets]]
        set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
        if {$latest <= $tolerance && $earliest >= -$tolerance} {
            return $offsets
        }
        if {$earliest > $tolerance} {
            set head [input_iterm [dict get $::branch head]]
            set loads {}
            foreach iterm [$port_net getITerms] {
                if {[$iterm isInputSignal] && $iterm ne $head} {
                    lappend loads $iterm
                }
            }
            pad_clock_net $port_net $loads register_clock_pad
        } elseif {$latest < -$tolerance} {
            set trunk [input_iterm [dict get $::branch trunk]]
            set net [$trunk getNet]
            set pad [pad_clock_net $net [list $trunk] partition_clock_pad]
            if {$net eq $port_net} {
                dict set ::branch head $pad
            }
        } else {
            dict for {inst offset} $offsets {
                if {$offset < -$tolerance} {
                    set driver [input_iterm [dict get $::branch $inst]]
                    pad_clock_net [$driver getNet] [list $driver] ${inst}_clock_pad
                }
            }
        }
    }
    estimate_parasitics -placement
    return [report_partition_balance]
}

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------
# The first two lines cover the top's own registers on clk (flops only, no
# clock gates, SRAMs or partitions), late arrival at SS: the spread and the
# largest latency. OpenSTA's own latency and skew reports follow, and those
# count the SRAM and partition clock pins too.
proc write_clock_report {path} {
    set report [open $path w]
    foreach clock {clk hclk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match {galeras_part} $master] || [string match {fakeram*} $master] || [string match {ICG*} $master]} {
                continue
            }
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        puts $report [format "clock_skew_ps %s %.1f" $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $report [format "clock_insertion_ps %s %.1f" $clock [lindex $arrivals end]]
        puts $report [format "clock_sinks %s %d" $clock [llength $arrivals]]
    }
    set offsets [report_partition_balance]
    dict for {inst offset} $offsets {
        puts $report [format "partition_offset_ps %s %.1f" $inst $offset]
    }
    puts $report ""
    close $report
    sta::redirect_file_append_begin $path
    report_clock_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    sta::redirect_file_end
}
