# ------------------------------------------------------------------------------
# global_place.tcl       Port buffers and timing-driven global placement
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/ports.tcl
load_stage $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The scan ports are rewired when the chains are stitched after this stage, so
# they get their buffers after stitching.
set parked [park_ports {^scan_(in|out)\[} {INPUT OUTPUT}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
restore_ports $parked

# buffer_ports skips inputs under case analysis, so the test controls get
# their buffers one by one, just inside the south edge.
foreach name {scan_en test_mode} {
    set port [$block findBTerm $name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.5}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$port getNet] getName]] \
        -location [list $x $y] -buffer_name ${name}_port_buffer
}

set held [hold_port_buffers]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

foreach buffer $held {
    $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build_dir/3_1_global_place.odb
