# ------------------------------------------------------------------------------
# tapcell.tcl            Rows cut around the banks, taps and end caps
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_3_pins.odb

# Rows stop where the bank keep-outs start, so that no end cap lands in one.
# The west and east sides of a bank are its pin side and the core edge.
set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $::env(MACRO_PIN_KEEPOUT)
set ::env(MACRO_ROWS_HALO_Y) $::env(MACRO_HALO)
source $platform_dir/openRoad/tapcell.tcl

write_db $build_dir/2_4_tapcell.odb
