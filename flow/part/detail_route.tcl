# ------------------------------------------------------------------------------
# detail_route.tcl       Antennas and detailed route
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
read_db $build_dir/5_1_grt.odb
read_guides $build_dir/route.guide

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fillers and decaps go in before detailed routing, because the decaps carry
# M1 shapes that a wire routed earlier could sit too close to. A later ECO
# takes them out with remove_fillers and fills again.
filler_placement $::env(FILL_CELLS)
check_placement

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so the check is expected
# to find nothing. It runs anyway to catch a change of technology file.
check_antennas -report_file $reports/5_antennas.txt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -output_maze $reports/5_route_maze.log \
    -droute_end_iter 64 \
    -verbose 1

write_db $build_dir/5_route.odb
