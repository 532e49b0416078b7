# ------------------------------------------------------------------------------
# floorplan.tcl          Partition outline, rows and tracks
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/1_synth.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}]
}

# ------------------------------------------------------------------------------
# Area budget
# ------------------------------------------------------------------------------
set cells      0
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu)**2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    if {[string match {DFF[HL]QNx1_*} [$master getName]]} {
        incr flops
    }
}

# Allowances for what is added after synthesis: the scan flops, a buffer at
# every port, and the hold buffers that the bank inputs need once the tree is
# built (about 2,900 a partition at 50 ps of macro hold).
set scan_area  [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set port_area  [expr {[llength [$block getBTerms]] * [master_area $port_buffer]}]
set hold_area  [expr {$::env(HOLD_ALLOWANCE_CELLS) * [master_area $::env(HOLD_BUFFER_CELL)]}]
set instance_area [expr {$cell_area + $macro_area + $scan_area + $port_area + $hold_area}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]
set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect_ratio $::env(CORE_ASPECT_RATIO)
set margin       $::env(CORE_MARGIN)

# The die is a whole number of 0.432 um (M5 pitch and site width) wide and of
# 2.16 um (M4 pitch and row height) high, so the mirrored copies at the top
# land on the same tracks and rows. The height is rounded up, and the width
# too if needed, so the planned utilization stays at or below the target.
# Taps take about one cell in every 25 um of each row, plus two end caps.
set die_x_step 0.432
set die_y_step 2.16
set tap_area 0.0
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width  $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    set rows        [expr {$core_height / $row_height}]
    set tap_area    [expr {$rows * (ceil($core_width / 25.0) + 2) * [master_area $tap_cell]}]
} else {
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_area   [expr {($instance_area + $tap_area) / $utilization}]
        set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
        set core_height [expr {$core_area / $core_width}]
        set rows        [expr {$core_height / $row_height}]
        set tap_area    [expr {$rows * (ceil($core_width / 25.0) + 2) * [master_area $tap_cell]}]
    }
    set core_height [expr {ceil(($core_height + 2 * $margin) / $die_y_step - 1e-6) * $die_y_step - 2 * $margin}]
    set core_width  [expr {$core_height * $aspect_ratio}]
    set core_width  [expr {round(($core_width + 2 * $margin) / $die_x_step) * $die_x_step - 2 * $margin}]
    if {$instance_area + $tap_area > $utilization * $core_width * $core_height} {
        set core_width [expr {$core_width + $die_x_step}]
    }
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-28s %10d" "cells after synthesis" $cells]
puts $report [format "%-28s %10d" "flops" $flops]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "scan allowance" $scan_area]
puts $report [format "%-28s %10.1f um2" "port buffer allowance" $port_area]
puts $report [format "%-28s %10.1f um2" "hold buffer allowance" $hold_area]
puts $report [format "%-28s %10.1f um2" "tap estimate" $tap_area]
puts $report [format "%-28s %10.1f um2" "instance area" [expr {$instance_area + $tap_area}]]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.2f %%" "planned utilization" [expr {100.0 * ($instance_area + $tap_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.3f" "aspect ratio" [expr {$core_width / $core_height}]]
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/2_1_floorplan.odb
