# ------------------------------------------------------------------------------
# route.tcl              Top fill and detailed route
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb {SS}

set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Filler and decap cells go in ahead of the router, so it routes around their
# rails and pins, and every row ends up full for the layout checks. The RVT
# fillers serve the gaps beside the RVT clock gates, whose implant differs.
set fill_cells {}
foreach flavour {L R} {
    foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${pattern}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -output_maze $build_dir/logs/maze.log \
    -droute_end_iter 64 \
    -drc_report_iter_step 5 \
    -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# No antenna rules in the ASAP7 technology LEF, as at global route.
if {[check_antennas -report_file $reports/antenna_route.txt]} {
    repair_antennas -iterations 5
    detailed_route \
        -output_drc $reports/5_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    check_antennas -report_file $reports/antenna_route.txt
}

write_db $build_dir/5_route.odb
