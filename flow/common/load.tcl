# ------------------------------------------------------------------------------
# load.tcl               Open a stage database for timing
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)
set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

proc load_stage {odb {corner_list SS}} {
    read_timing_libraries $corner_list
    read_db $odb
    source flow/common/parasitics.tcl
    read_sdc $::sdc_file
    set_dont_use $::dont_use_cells
}
