# ------------------------------------------------------------------------------
# global_place.tcl       Timing-driven global placement
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage $build_dir/2_floorplan.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build_dir/3_1_global_place.odb
