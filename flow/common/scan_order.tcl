# ------------------------------------------------------------------------------
# scan_order.tcl         Scan chains ordered on the built clock tree
# ------------------------------------------------------------------------------
# Sourced by the clock tree stage of both levels after the tree is built and
# before timing repair, with the tree marked built and parasitics estimated.
#
# The chains were stitched by location before the tree, so a shift hop often
# crossed from one leaf to another, and hold repair with the test controls
# free put a delay chain on every hop whose capture clock came later than its
# launch clock. Here the flops of each clock are dealt out to the same number
# of chains again:
#   - the leaves (the driver of each flop's clock net) are sorted by the x of
#     their flops' centre and cut into as many runs as there are chains, each
#     of the same flop count (a leaf on a cut is shared by two chains), so
#     chains still lie west to east like their ports;
#   - within a chain the leaves are taken latest first, by the mean late
#     arrival of their flops, so that no hop between leaves is captured by a
#     later clock than the one that launched it;
#   - within a leaf the flops follow a nearest-neighbour path from the end of
#     the last leaf.
# The ports keep their bits. The net that fed the first scan input of a chain
# feeds its new first flop, and the pin that led to its scan_out port is fed
# by its new last flop. No chain ends on a synchronizer's first stage. Cells
# that fed only a scan input before (placement's buffers on long hops) are
# removed once nothing reads them.
#
# A hop between leaves whose capture clock still arrives later than its launch
# clock is listed in the report; where one is, the later hold repair puts its
# delay cells on it (no lockup latch is inserted).

namespace eval scan_order {
    variable dbu 1

    proc is_flop {inst} {
        return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    proc inputs {inst} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend found $iterm
            }
        }
        return $found
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # Clock port behind a flop's clock pin, through buffers and clock gates
    proc clock_root {iterm} {
        set net [$iterm getNet]
        for {set step 0} {$step < 64} {incr step} {
            if {$net eq "NULL"} {
                return ""
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [$port getName]
                }
            }
            set source [driver $net]
            if {$source eq "NULL"} {
                return ""
            }
            set inst [$source getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                set pin [$inst findITerm CLK]
            } else {
                set pins [inputs $inst]
                if {[llength $pins] != 1} {
                    return ""
                }
                set pin [lindex $pins 0]
            }
            set net [$pin getNet]
        }
        return ""
    }

    # Clock of the flop that feeds D through buffers and inverters, if any
    proc data_source_clock {inst} {
        set net [[$inst findITerm D] getNet]
        for {set step 0} {$step < 16} {incr step} {
            if {$net eq "NULL"} {
                return ""
            }
            set source [driver $net]
            if {$source eq "NULL"} {
                return ""
            }
            set upstream [$source getInst]
            if {[[$upstream getMaster] isSequential]} {
                set clock [$upstream findITerm CLK]
                return [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
            }
            set pins [inputs $upstream]
            if {[llength $pins] != 1} {
                return ""
            }
            set net [[lindex $pins 0] getNet]
        }
        return ""
    }

    proc first_stage {inst clock} {
        set source [data_source_clock $inst]
        return [expr {$source ne "" && $source ne $clock}]
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc gap {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    # The first scan input of the chain on bit, reached from scan_in through
    # buffers and inverters
    proc first_flop {block bit} {
        set port [$block findBTerm "scan_in\[$bit\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan_order: no net on scan_in\[$bit\]"
        }
        set pending [list [$port getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {![[$inst getMaster] isSequential] && [llength [inputs $inst]] == 1 && [output_net $inst] ne "NULL"} {
                    lappend pending [output_net $inst]
                }
            }
        }
        error "scan_order: scan_in\[$bit\] reaches no scan input"
    }

    # The pin that leads to scan_out: the port itself when a flop's output
    # net holds it, or the input of the first buffer on the way
    proc tail_pin {block bit} {
        set port [$block findBTerm "scan_out\[$bit\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan_order: no net on scan_out\[$bit\]"
        }
        set pin $port
        set net [$port getNet]
        for {set step 0} {$step < 16} {incr step} {
            set source [driver $net]
            if {$source eq "NULL"} {
                error "scan_order: scan_out\[$bit\] has no driver"
            }
            set inst [$source getInst]
            if {[[$inst getMaster] isSequential]} {
                return $pin
            }
            set pins [inputs $inst]
            if {[llength $pins] != 1} {
                error "scan_order: scan_out\[$bit\] is driven through [$inst getName], not a buffer"
            }
            set pin [lindex $pins 0]
            set net [$pin getNet]
        }
        error "scan_order: scan_out\[$bit\] is more than 16 buffers from a flop"
    }

    # Remove cells that drive nothing any more, back from a net
    proc remove_unread {net} {
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[llength [$net getBTerms]]} {
                continue
            }
            set read 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set read 1
                }
            }
            if {$read} {
                continue
            }
            set source [driver $net]
            if {$source ne "NULL"} {
                set inst [$source getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [llength [inputs $inst]] != 1} {
                    continue
                }
                set upstream [[lindex [inputs $inst] 0] getNet]
                odb::dbInst_destroy $inst
                if {$upstream ne "NULL"} {
                    lappend pending $upstream
                }
            }
            odb::dbNet_destroy $net
        }
    }

    # Mean late arrival of each leaf's flops
    proc leaf_arrivals {leaves} {
        set clock_arrival [dict create]
        foreach pin [all_registers -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                dict set clock_arrival [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
            }
        }
        set means [dict create]
        dict for {leaf flops} $leaves {
            set sum 0.0
            foreach inst $flops {
                if {![dict exists $clock_arrival [$inst getName]]} {
                    error "scan_order: no clock arrival at [$inst getName]/CLK"
                }
                set sum [expr {$sum + [dict get $clock_arrival [$inst getName]]}]
            }
            dict set means $leaf [expr {$sum / [llength $flops]}]
        }
        return $means
    }
}

# groups: {clock {bit ...} ...}, as SCAN_GROUPS gives them. Returns the
# number of hops between leaves that are captured later than launched.
proc reorder_scan_chains {groups report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_order::is_flop $inst]} {
            lappend flops $inst
        }
    }

    # Ports of each chain as stitched now
    set heads [dict create]
    set tails [dict create]
    dict for {clock bits} $groups {
        foreach bit $bits {
            dict set heads $bit [[[scan_order::first_flop $block $bit] findITerm SI] getNet]
            dict set tails $bit [scan_order::tail_pin $block $bit]
        }
    }

    set lines {}
    set late_hops 0
    set old_nets {}
    set chains {}
    dict for {clock bits} $groups {
        # Leaves of this clock, keyed by the driver instance of the clock net
        set leaves [dict create]
        foreach inst $flops {
            if {[scan_order::clock_root [$inst findITerm CLK]] ne $clock} {
                continue
            }
            set source [scan_order::driver [[$inst findITerm CLK] getNet]]
            dict lappend leaves [[$source getInst] getName] $inst
        }
        set count 0
        dict for {leaf members} $leaves {
            incr count [llength $members]
        }
        if {$count < [llength $bits]} {
            error "scan_order: $count flops on $clock for [llength $bits] chains"
        }
        set means [scan_order::leaf_arrivals $leaves]

        # Leaves west to east by their flops' centre, each leaf's flops west
        # to east too, then cut into runs of equal count
        set ordered {}
        dict for {leaf members} $leaves {
            set x 0
            foreach inst $members {
                incr x [lindex [scan_order::centre $inst] 0]
            }
            lappend ordered [list [expr {$x / [llength $members]}] $leaf]
        }
        set sequence {}
        foreach entry [lsort -integer -index 0 $ordered] {
            set leaf [lindex $entry 1]
            set members [lsort -command {apply {{a b} {
                expr {[lindex [scan_order::centre $a] 0] - [lindex [scan_order::centre $b] 0]}
            }}} [dict get $leaves $leaf]]
            foreach inst $members {
                lappend sequence [list $leaf $inst]
            }
        }
        set chain_count [llength $bits]
        for {set index 0} {$index < $chain_count} {incr index} {
            set bit [lindex $bits $index]
            set run [lrange $sequence [expr {$index * $count / $chain_count}] \
                [expr {($index + 1) * $count / $chain_count - 1}]]
            set groups_here [dict create]
            foreach item $run {
                dict lappend groups_here [lindex $item 0] [lindex $item 1]
            }
            # Latest leaf first
            set leaf_order [lsort -command [list apply {{means a b} {
                set ta [dict get $means $a]
                set tb [dict get $means $b]
                expr {$ta > $tb ? -1 : ($ta < $tb ? 1 : [string compare $a $b])}
            }} $means] [dict keys $groups_here]]

            # Nearest neighbour within each leaf, from the chain's scan_in
            set head_net [dict get $heads $bit]
            set port [$block findBTerm "scan_in\[$bit\]"]
            set box [$port getBBox]
            set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set order {}
            foreach leaf $leaf_order {
                set left [dict get $groups_here $leaf]
                while {[llength $left]} {
                    set best 0
                    set best_gap -1
                    for {set i 0} {$i < [llength $left]} {incr i} {
                        set distance [scan_order::gap $here [scan_order::centre [lindex $left $i]]]
                        if {$best_gap < 0 || $distance < $best_gap} {
                            set best $i
                            set best_gap $distance
                        }
                    }
                    set inst [lindex $left $best]
                    set left [lreplace $left $best $best]
                    lappend order $inst
                    set here [scan_order::centre $inst]
                }
            }

            # No chain ends on a synchronizer's first stage: swap the last
            # flop with the latest other in the last leaf that is not one
            set last [expr {[llength $order] - 1}]
            if {[scan_order::first_stage [lindex $order $last] $clock]} {
                set swapped 0
                for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
                    if {![scan_order::first_stage [lindex $order $i] $clock]} {
                        set keep [lindex $order $i]
                        lset order $i [lindex $order $last]
                        lset order $last $keep
                        set swapped 1
                        break
                    }
                }
                if {!$swapped} {
                    error "scan_order: chain $bit holds only synchronizer first stages"
                }
            }

            # Hops between leaves captured later than launched
            set leaf_of [dict create]
            foreach item $run {
                dict set leaf_of [[lindex $item 1] getName] [lindex $item 0]
            }
            set crossings 0
            set late 0
            set worst 0.0
            foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
                set la [dict get $leaf_of [$a getName]]
                set lb [dict get $leaf_of [$b getName]]
                if {$la ne $lb} {
                    incr crossings
                    set later [expr {[dict get $means $lb] - [dict get $means $la]}]
                    if {$later > 0} {
                        incr late
                        set worst [expr {max($worst, $later)}]
                    }
                }
            }
            incr late_hops $late
            lappend chains [list $clock $bit $order $head_net [dict get $tails $bit]]
            set length 0
            foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
                incr length [scan_order::gap [scan_order::centre $a] [scan_order::centre $b]]
            }
            lappend lines [format "%-6s %3d %6d %10.1f %6d %7d %6d %8.1f   %s ... %s" $clock $bit [llength $order] \
                [expr {$length / double($dbu)}] [llength $leaf_order] $crossings $late $worst \
                [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }

    # Stitching: every scan input is taken off its net first, so that the
    # nets that fed only scan inputs can be cleared afterwards
    foreach chain $chains {
        lassign $chain clock bit order head_net tail
        foreach inst $order {
            set pin [$inst findITerm SI]
            set net [$pin getNet]
            if {$net ne "NULL" && $net ne $head_net} {
                lappend old_nets $net
            }
            $pin disconnect
        }
    }
    foreach chain $chains {
        lassign $chain clock bit order head_net tail
        [[lindex $order 0] findITerm SI] connect $head_net
        foreach previous [lrange $order 0 end-1] current [lrange $order 1 end] {
            set net [[$previous findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[regsub -all {\W} [$previous getName] _]"]
                [$previous findITerm QN] connect $net
            }
            [$current findITerm SI] connect $net
        }
        set last [lindex $order end]
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[regsub -all {\W} [$last getName] _]"]
            [$last findITerm QN] connect $net
        }
        set old [$tail getNet]
        $tail disconnect
        $tail connect $net
        if {$old ne "NULL"} {
            lappend old_nets $old
        }
    }
    set seen [dict create]
    set unique {}
    foreach net $old_nets {
        if {![dict exists $seen [$net getId]]} {
            dict set seen [$net getId] 1
            lappend unique $net
        }
    }
    # A net may be destroyed while clearing an earlier one, so each is looked
    # up again by name
    set names [lmap net $unique {$net getName}]
    set removed_before [llength [$block getInsts]]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            scan_order::remove_unread $net
        }
    }
    set removed [expr {$removed_before - [llength [$block getInsts]]}]

    set header [format "%-6s %3s %6s %10s %6s %7s %6s %8s   %s" clock bit flops "wire um" leaves crosses later \
        "worst ps" "first ... last"]
    set channel [open $report w]
    puts $channel "Scan chains ordered on the clock tree (flow/common/scan_order.tcl)"
    puts $channel "crosses: hops between leaves; later: of those, hops whose capture leaf's mean late arrival"
    puts $channel "is later than the launch leaf's (estimated parasitics); worst: the largest such lag"
    puts $channel "cells removed that fed only scan inputs: $removed\n"
    puts $channel $header
    puts $channel [join $lines "\n"]
    foreach chain $chains {
        lassign $chain clock bit order
        puts $channel "\nchain $bit ($clock)"
        puts $channel [join [lmap inst $order {$inst getName}] "\n"]
    }
    close $channel
    puts $header
    puts [join $lines "\n"]
    puts "scan order: [llength $chains] chains, $late_hops hops between leaves captured later, $removed cells removed"
    return $late_hops
}

# SCAN_GROUPS ("clk:0-11 hclk:12") as {clock {bit ...} ...}
proc scan_groups {text} {
    set groups [dict create]
    foreach item $text {
        lassign [split $item :] clock bits
        lassign [split $bits -] first last
        if {$last eq ""} {
            set last $first
        }
        for {set bit $first} {$bit <= $last} {incr bit} {
            dict lappend groups $clock $bit
        }
    }
    return $groups
}
