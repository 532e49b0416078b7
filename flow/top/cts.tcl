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
# pins are taken off before the tree is built. The SRAMs are hung on register
# leaves after it, and the partitions get a branch of their own.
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

foreach {pin net} $sram_pins {
    hang_on_nearest_leaf $pin $net
}

# ------------------------------------------------------------------------------
# Partition balance
# ------------------------------------------------------------------------------
# The internal insertion delay comes from the partition's Liberty, so the
# balance follows whichever views were read.
set_propagated_clock [all_clocks]
build_partition_branch [$block findNet clk] $partition_pins
balance_partitions [$block findNet clk] 15 30
write_db $build_dir/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

detailed_placement
check_placement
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
