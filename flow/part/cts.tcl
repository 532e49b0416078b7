# ------------------------------------------------------------------------------
# cts.tcl                Clock tree, timing repair at SS and FF
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage $build_dir/3_place.odb {SS FF}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Placement left every gate near its enable logic by the south ports, up to
# 60 um from the registers it clocks. Each gate is moved to the centre of its
# own registers so that the gated tree starts among them, and the enable takes
# the long wire, since it has a whole cycle.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set x 0
    set y 0
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    foreach sink $sinks {
        lassign [centre [$sink getInst]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    puts [format "%-40s %5d sinks, moved to (%.1f, %.1f)" [$gate getName] $count \
        [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Banks off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the four bank clock pins a macro tree of their
# own, balanced apart from the registers. They are taken off the gated
# datapath clock here and each is hung on the register tree after it is built.
set bank_master $::env(BANK_MASTER)
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set clock_pin [$inst findITerm clk]
        lappend banks [list $inst [$clock_pin getNet]]
        $clock_pin disconnect
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# BUFx12 on every level with the wire estimated on M5, where the tree is
# routed. Leaves of up to 30 sinks take one H-tree level off the 4,180-sink
# datapath tree, and the 30 um diameter cuts the row of port registers along
# the south edge into short leaves, whose clock pins otherwise saw 126 ps of
# slew. Leaves of 40 sinks reached 62.4 ps at TT once routed, over the 60 ps
# clock-pin limit.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
proc leaf_buffers {net} {
    set leaves {}
    foreach sink [clock_sinks $net] {
        set inst [$sink getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set below [$output getNet]
        foreach load [clock_sinks $below] {
            if {[[[$load getInst] getMaster] isSequential]} {
                lappend leaves $inst
                break
            }
        }
        lappend leaves {*}[leaf_buffers $below]
    }
    return $leaves
}

# A buffer of the leaf's own master, fed by the same net as the leaf, so that
# whatever it drives sits on the same level of the tree.
proc twin_buffer {leaf name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# The clustering leaves a few leaves spread far wider than asked, such as one
# over 81 um of the port row whose far pins saw 66 ps of slew at TT. Each leaf
# wider than the cluster diameter is cut along its long side, and every part
# after the first gets a twin of the leaf buffer.
set leaf_span [expr {30 * $dbu}]
set clock_port_net [[$block findBTerm clk] getNet]
foreach leaf [leaf_buffers $clock_port_net] {
    set net [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach sink [clock_sinks $net] {
        lappend sinks [list {*}[centre [$sink getInst]] $sink]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set parts [expr {int(ceil(max($width, $height) / double($leaf_span)))}]
    if {$parts < 2} {
        continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set count [llength $sinks]
    for {set part 1} {$part < $parts} {incr part} {
        set group [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set twin [twin_buffer $leaf [$net getName]_part$part $x $y]
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $twin
        }
    }
    puts [format "%-32s %3d sinks over %.1f x %.1f um, cut in %d" [$leaf getName] $count \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $parts]
}

# ------------------------------------------------------------------------------
# Banks on the register tree
# ------------------------------------------------------------------------------
# Each bank clock pin gets a twin of the leaf buffer nearest to it, so the pin
# is one level down like the bank's own registers and arrives with them. The
# pin faces the lanes, so the buffer goes just past the pin keep-out.
set keepout [expr {round(($::env(MACRO_PIN_KEEPOUT) + 0.5) * $dbu)}]
foreach entry $banks {
    lassign $entry bank old_net
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [leaf_buffers $old_net] {
        set gap [distance [centre $leaf] [list $pin_x $pin_y]]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    set side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
    set name [regsub -all {\W} [$bank getName] _]_clock
    $pin connect [twin_buffer $best $name [expr {$pin_x + $side * $keepout}] $pin_y]
    puts [format "%-32s hung beside leaf %s (%.1f um away)" [$bank getName] [$best getName] \
        [expr {$best_gap / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Upper levels
# ------------------------------------------------------------------------------
# Above the leaves every tree is rebuilt in groups of twelve by location
# (flow/common/clock_tree.tcl), driven by BUFx24 cells. Each clock gate, an
# x1 cell, drives its tree through one of them. The clock port drives one
# more, which feeds the clock gates directly and the free registers through
# a head buffer of their own, so that each branch can be padded on its own.
source flow/common/clock_tree.tcl
set tree_buffer  [tree_master $clock_buffer]
set driver_cell  [tree_master BUFx24_ASAP7_75t_L]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set name [regsub -all {\W} [$gate getName] _]
    set root [split_net_at_driver [output_net $gate] $driver_cell ${name}_root]
    rebuild_upper_tree [output_net $root] 12 16 $driver_cell ${name}_tree
}

set gate_pins [lmap gate $gates {$gate findITerm CLK}]
foreach pin $gate_pins {
    $pin disconnect
}
set port_net [[$block findBTerm clk] getNet]
set root [split_net_at_driver $port_net $driver_cell clock_root]
set free_head [split_net_at_driver [output_net $root] $tree_buffer free_clock_head]
rebuild_upper_tree [output_net $free_head] 12 16 $driver_cell free_clock_tree
foreach pin $gate_pins {
    $pin connect [output_net $root]
}

# Each branch, named by its gate or as the free registers, is padded at its
# head until its mean arrival lies within 12 ps of the latest branch.
set branches [dict create free [$free_head findITerm A]]
foreach gate $gates {
    dict set branches [$gate getName] [$gate findITerm CLK]
}
balance_branches $branches 12 8 $tree_buffer

global_connect
detailed_placement
write_db $build_dir/4_1_tree.odb

# ------------------------------------------------------------------------------
# Constraints from the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists only
# now, so the SDC is read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set reports $build_dir/reports
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Scan order on the built tree
# ------------------------------------------------------------------------------
# With SCAN_ORDER = tree the chains are dealt out again by clock leaf, latest
# leaf first, so that shift hops stay inside a leaf or pass to an earlier one
# (flow/common/scan_order.tcl). With location (the default, as in release
# 1.1) they keep the order stitched by location after placement.
if {$::env(SCAN_ORDER) eq "tree"} {
    source flow/common/scan_order.tcl
    reorder_scan_chains [scan_groups $::env(SCAN_GROUPS)] $build_dir/reports/scan_order.txt
    estimate_parasitics -placement
    report_worst_slack -min -digits 1
} elseif {$::env(SCAN_ORDER) ne "location"} {
    error "SCAN_ORDER is '$::env(SCAN_ORDER)', not location or tree"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired in the functional mode as signed off. Hold is repaired with
# the test controls free, so that the scan shift paths (flop to next SI) are
# held too; their setup at the functional period is never near critical.
set setup_margin 10
set hold_margin  12

# repair_design leaves nets under case analysis alone; scan_en fans out to
# every scan flop, so its slew is repaired with the test controls free. The
# fanout cap splits wide select nets, such as the row shifter's staging select
# (56 loads, 0.35 ns at its far pins once routed, against 0.32 ns).
set test_controls [get_ports {scan_en test_mode}]
set_max_fanout 24 [current_design]
unset_case_analysis $test_controls
repair_design -slew_margin 10
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

set cells_before [llength [$block getInsts]]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 40
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

detailed_placement
optimize_mirroring
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement

proc report_to {file commands} {
    sta::redirect_file_append_begin $file
    uplevel 1 $commands
    sta::redirect_file_end
}

proc note {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

# Plain OpenSTA reports, the fast corner first so the slow corner is last.
# Note that the skew report includes the clock-gating checks, in which each
# gate is clocked some 200 ps ahead of its own registers by design. The
# summary lines give the insertion at SS and the spread of arrivals over
# register and bank clock pins alone.
set tree_report $reports/clock_tree.txt
file delete $tree_report
foreach corner {FF SS} {
    note $tree_report "Corner $corner\n"
    report_to $tree_report {
        report_clock_latency -digits 1 -scenes $corner
        report_clock_skew -setup -digits 1 -scenes $corner
        report_clock_skew -hold -digits 1 -scenes $corner
    }
}

set arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
note $tree_report [format "%-24s %.1f" clock_insertion_ps [lindex $arrivals end]]
note $tree_report [format "%-24s %.1f" clock_skew_ps [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
note $tree_report [format "%-24s %d" clock_sinks [llength $arrivals]]

set write_pins [get_pins -hierarchical */wd_in*]
report_to $reports/4_cts_write_data.txt {
    report_checks -path_delay max -to $write_pins -fields {fanout slew} -digits 1
    report_checks -path_delay min -to $write_pins -fields {fanout slew} -digits 1
}
report_to $reports/4_cts_paths.txt {
    report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -fields {fanout} -digits 1
}
report_to $reports/4_cts_slack.txt {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/4_cts_electrical.txt

set hold_named 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_named
    }
}
note $tree_report [format "%-24s %d" hold_buffers $hold_named]
note $tree_report [format "%-24s %d" cells_added_by_hold $hold_buffers]

write_db $build_dir/4_cts.odb
