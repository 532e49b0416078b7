# ------------------------------------------------------------------------------
# floorplan.tcl          Top outline from the partitions and the spine
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/1_synth.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ------------------------------------------------------------------------------
# Blocks and cells
# ------------------------------------------------------------------------------
set partition   [$db findMaster galeras_part]
set part_width  [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]

set macro_halo  [expr {4 * $row_height}]
set sram_height 0.0
set sram_count  0
set sram_footprint 0.0
set cells     0
set flops     0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master getName] eq "galeras_part"} {
        continue
    }
    if {[$master isBlock]} {
        set sram_height [expr {max($sram_height, $height)}]
        set sram_footprint [expr {$sram_footprint + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        incr sram_count
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $width * $height}]
    if {[string match {DFF[HL]QNx1_*} [$master getName]]} {
        incr flops
    }
}
if {$sram_count != 8} {
    error "expected eight top SRAMs, found $sram_count"
}

# Allowances for what is added after synthesis: the scan flops, a buffer at
# every port, and the hold buffers on the SRAM inputs once the tree is built
# (848 inputs at up to five cells each).
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set port_area [expr {[llength [$block getBTerms]] * [master_area $port_buffer]}]
set hold_area [expr {$::env(HOLD_ALLOWANCE_CELLS) * [master_area $::env(HOLD_BUFFER_CELL)]}]
set logic_area [expr {$cell_area + $scan_area + $port_area + $hold_area}]

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------
# The channel between west and east partitions holds rows for the clock and
# reset repeaters and the port registers. It stays under the 12 um limit.
set channel 10.8
set core_width [expr {2 * $part_width + $channel}]

# The SRAMs stand upright in one row, so the spine is at least the tallest
# SRAM with a halo above and below and a logic band of 24 rows facing each
# partition row. Beyond that it grows until the top's logic fills no more
# than the target share of the rows in the spine and channels.
set utilization  [expr {$::env(TOP_UTILIZATION) / 100.0}]
set channel_rows [expr {2 * ($channel - 2 * $macro_halo) * ($part_height - $macro_halo)}]
set edge_halos   [expr {2 * $core_width * $macro_halo}]
set spine_by_area [expr {($logic_area / $utilization - $channel_rows + $sram_footprint + $edge_halos) / $core_width}]
set spine_by_sram [expr {$sram_height + 2 * $macro_halo + 2 * 24 * $row_height}]
set spine         [snap_up [expr {max($spine_by_area, $spine_by_sram)}] $row_height]
set logic_band    [expr {($spine - $sram_height - 2 * $macro_halo) / 2}]
set core_height   [expr {2 * $part_height + $spine}]

# A margin ring keeps the rails and straps off the die edge. Across, it is a
# whole number of sites and of M5 tracks, so the partitions' M5 pins stay on
# the top's tracks. Upright, it is a whole number of rows.
set margin_x   0.864
set margin_y   [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

foreach {name value grid} [list "core width" $core_width $site_width "channel" $channel 0.048 \
                                "partition width" $part_width 0.048 "partition height" $part_height $row_height \
                                "margin" $margin_x 0.048 "margin" $margin_x $site_width] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
        error "$name $value um is off the $grid um grid"
    }
}

# ------------------------------------------------------------------------------
# Outline, rows and tracks
# ------------------------------------------------------------------------------
# The partitions sit flush in the core's corners and the spine rows run from
# edge to edge.
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Later stages read the halo from the database
odb::dbDoubleProperty_create $block macro_halo $macro_halo

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set row_area [expr {$core_width * $spine - $sram_footprint - $edge_halos + $channel_rows}]

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-28s %10d" "cells after synthesis" $cells]
puts $report [format "%-28s %10d" "flops" $flops]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "scan allowance" $scan_area]
puts $report [format "%-28s %10.1f um2" "port buffer allowance" $port_area]
puts $report [format "%-28s %10.1f um2" "hold buffer allowance" $hold_area]
puts $report [format "%-28s %10.1f um2" "logic area" $logic_area]
puts $report [format "%-28s %10.1f um2" "rows in spine and channels" $row_area]
puts $report [format "%-28s %10.2f %%" "planned utilization" [expr {100.0 * $logic_area / $row_area}]]
puts $report [format "%-28s %10.3f x %.3f um" "partition" $part_width $part_height]
puts $report [format "%-28s %10.3f um" "tallest SRAM" $sram_height]
puts $report [format "%-28s %10.3f um" "macro halo" $macro_halo]
puts $report [format "%-28s %10.3f um" "logic band" $logic_band]
puts $report [format "%-28s %10.3f um" "spine height" $spine]
puts $report [format "%-28s %10.3f um" "channel" $channel]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/2_1_floorplan.odb
