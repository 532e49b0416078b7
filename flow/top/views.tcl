# ------------------------------------------------------------------------------
# views.tcl              Partition Liberty by corner
# ------------------------------------------------------------------------------
# Sourced after flow/common/libraries.tcl. The partition has its own view at
# each corner, unlike the typical-only SRAMs in MACRO_LIBS.

set part_views $::env(PART_VIEWS)
foreach corner $corners {
    lappend liberty($corner) $part_views/galeras_part_$corner.lib
}
