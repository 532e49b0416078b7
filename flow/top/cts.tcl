# ------------------------------------------------------------------------------
# cts.tcl                Top clock trees and post-tree repair
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/clock.tcl
load_stage $build_dir/3_place.odb {SS FF}

set block   [ord::get_db_block]
set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the tile buffers, kernel stores and partitions on
# one macro tree and balance it coarsely against the registers. Their clock
# pins are taken off before the tree is built. Each SRAM gets a leaf of its
# own after it, and the partitions get a branch of their own.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {fakeram_256x128 fakeram_256x64}} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    } elseif {$master eq "galeras_part"} {
        set pin [$inst findITerm clk]
        lappend partition_pins $pin
        $pin disconnect
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Both clocks are built in one run. The wire estimate for clock nets is M5's
# (flow/common/parasitics.tcl), the layer that the tree's trunks use. The
# default cluster diameter is kept: a 30 um cap raised the register skew from
# 104 to 160 ps and left -21 ps of setup at global route.
set clock_buffer BUFx12_ASAP7_75t_L
set pad_buffer   BUFx4_ASAP7_75t_L
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM leaves
# ------------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF, as much as fifty register clock pins, and the
# nearest register leaf can lie 25 um away. The registers that shared such a
# leaf saw 56.9 ps of slew at TT once routed (run 023), so each pin gets a
# twin of its nearest leaf buffer, placed at the pin and fed by the same net.
source flow/common/clock_tree.tcl
foreach {pin net} $sram_pins {
    hang_on_nearest_leaf $pin $net
    set leaf [net_driver [$pin getNet]]
    set name [regsub -all {\W} [[$pin getInst] getName] _]_leaf
    set twin [place_new_buffer [$leaf getMaster] $name {*}[iterm_centre $pin]]
    [input_pin $twin] connect [[input_pin $leaf] getNet]
    $pin disconnect
    $pin connect [output_net $twin]
}

# ------------------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------------------
# The builder's leaves are kept and those wider than 30 um are cut. Above
# them each clock is rebuilt from its pin (flow/common/clock_tree.tcl): a
# BUFx24 root at the pin, a trunk of BUFx24 repeaters to the centre of its
# sinks, then a head for the free registers with a tree by location over
# groups of twelve leaves and four drivers above, and drivers for groups of
# four clock gates, which feed each gate through a buffer of its own. Each gate drives a BUFx24 and at most sixteen leaves below it.
# The branches are then padded at their heads to the latest one, since the
# builder balances gated branches only coarsely (95 to 101 ps of skew).
set driver_cell [tree_master BUFx24_ASAP7_75t_L]
set pad_cell    [tree_master $clock_buffer]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]

foreach clock {clk hclk} {
    set port_net [[$block findBTerm $clock] getNet]
    set gates {}
    foreach sink [tree_sink_pins $port_net] {
        if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
            lappend gates [$sink getInst]
        }
    }
    cut_wide_leaves $port_net 30
    foreach gate $gates {
        cut_wide_leaves [output_net $gate] 30
        set name [regsub -all {\W} [$gate getName] _]
        set root [split_net_at_driver [output_net $gate] $driver_cell ${name}_root]
        rebuild_upper_tree [output_net $root] 12 16 $driver_cell ${name}_tree
    }

    set feeds {}
    foreach gate $gates {
        set pin [$gate findITerm CLK]
        $pin disconnect
        set name [regsub -all {\W} [$gate getName] _]
        set feed [place_new_buffer $pad_cell ${name}_feed {*}[inst_point $gate]]
        $pin connect [output_net $feed]
        lappend feeds $feed
    }

    set sum_x 0.0
    set sum_y 0.0
    set sinks [tree_sink_pins $port_net]
    foreach sink $sinks {
        lassign [inst_point [$sink getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    if {$clock eq "clk"} {
        set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
        set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    }
    set clock_root($clock) [split_net_at_driver $port_net $driver_cell ${clock}_root]
    set trunk [build_trunk [output_net $clock_root($clock)] $driver_cell ${clock}_trunk $centre_x $centre_y 75]
    set free_head [split_net_at_driver [output_net $trunk] $driver_cell ${clock}_free_head]
    rebuild_upper_tree [output_net $free_head] 12 4 $driver_cell ${clock}_free_tree 4
    build_tree_levels $feeds [output_net $trunk] 4 4 8 $driver_cell ${clock}_gate_tree
    set clock_spine($clock) [output_net $trunk]

    set branches($clock) [dict create ${clock}_free [$free_head findITerm A]]
    foreach gate $gates {
        dict set branches($clock) [$gate getName] [$gate findITerm CLK]
    }
}
# SRAM clock taps (SRAM_CLOCK_TAP_LEVELS, default 0): each SRAM leaf moved
# up the free tree by that many levels after the tree is rebuilt above it,
# and placed as SRAM_CLOCK_TAP_PLACE says (pin or parent).
foreach {pin net} $sram_pins {
    set taken [raise_sram_leaf $pin $::env(SRAM_CLOCK_TAP_LEVELS) $::env(SRAM_CLOCK_TAP_PLACE)]
    puts "SRAM clock leaf of [[$pin getInst] getName] raised $taken of $::env(SRAM_CLOCK_TAP_LEVELS) levels"
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# The partitions hang from the clock pin by a branch of their own, which is
# one stage shorter than one from the root and saves about 55 ps. Their
# registers arrive after the internal insertion delay of the partition's
# Liberty, so the top's branches are padded up to that arrival, and the
# partitions' branch then to the top's registers.
set_propagated_clock [all_clocks]
build_partition_branch [[$block findBTerm clk] getNet] $partition_pins
detailed_placement
estimate_parasitics -placement
set partition_arrival 0.0
foreach inst {u_part0 u_part1 u_part2 u_part3} {
    set partition_arrival [expr {$partition_arrival + [get_property [get_pins $inst/clk] arrival_max_rise] / 4.0}]
}
set partition_arrival [expr {$partition_arrival + [partition_insertion SS max]}]
puts [format "partition registers at %.1f ps (SS, late)" $partition_arrival]
balance_branches $branches(clk) 12 10 $pad_cell $partition_arrival
balance_branches $branches(hclk) 12 10 $pad_cell
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Partition balance
# ------------------------------------------------------------------------------
# The internal insertion delay comes from the partition's Liberty, so the
# balance follows whichever views were read.
balance_partitions $clock_spine(clk) 15 30
write_db $build_dir/4_1_cts.odb

# Input hold is repaired with the extra port margin of the constraints.
set ::clock_tree_built 1
set ::port_hold_margin $::env(PORT_HOLD_MARGIN_PS)
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Scan order on the built tree
# ------------------------------------------------------------------------------
# As in the partition, with SCAN_ORDER = tree: chains dealt out again by
# clock leaf, latest leaf first (flow/common/scan_order.tcl).
if {$::env(SCAN_ORDER) eq "tree"} {
    source flow/common/scan_order.tcl
    reorder_scan_chains [scan_groups $::env(SCAN_GROUPS)] $reports/scan_order.txt
    estimate_parasitics -placement
    report_worst_slack -min -digits 1
} elseif {$::env(SCAN_ORDER) ne "location"} {
    error "SCAN_ORDER is '$::env(SCAN_ORDER)', not location or tree"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Setup is repaired in the functional mode. Hold is repaired with the test
# controls free, so the scan paths of shift mode are held too, and with a
# margin for the change from the partition's placed views to its routed ones.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30 -verbose
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls

# Hold buffers on an input that fans out to early and late registers take
# setup from the early ones, so setup is repaired once more.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose

detailed_placement
check_placement
unset ::port_hold_margin
read_sdc $sdc_file
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_partition_balance
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_clock_report $reports/clock_tree.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout} -digits 1 >> $reports/4_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

write_db $build_dir/4_cts.odb
