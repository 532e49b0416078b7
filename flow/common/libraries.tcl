# ------------------------------------------------------------------------------
# libraries.tcl          ASAP7 libraries, flavours and corners
# ------------------------------------------------------------------------------
# Sourced by Yosys and OpenROAD alike, so only the procs at the end call
# OpenROAD commands.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------
# LVT comes first and gives the flops, clock buffers and tie cells. SLVT may
# be appended (VT = "L SL") for repair. The RVT sequential library is always
# read for the ICGx1_ASAP7_75t_R cell of the clock-gate wrapper, and every
# other RVT cell is kept out of mapping and repair.
set vt_tags [expr {[info exists ::env(VT)] ? $::env(VT) : "L"}]
set flavour_names {L LVT R RVT SL SLVT}

proc cell_liberty {tag corner} {
    set flavour [dict get $::flavour_names $tag]
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    return $files
}

proc sequential_liberty {tag corner} {
    set flavour [dict get $::flavour_names $tag]
    return $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# MACRO_LEFS and MACRO_LIBS come from the Makefile for each level. MACRO_LIBS
# serve all three corners (the SRAMs have a typical view only), and
# MACRO_LIBS_SS, _TT and _FF add views of one corner, such as a partition's.
# Macro views are read after the cells, because the first Liberty read sets
# the units (ps and fF) and the SRAM views are in ns and pF.
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
set corners {SS TT FF}
foreach corner $corners {
    set liberty($corner) {}
    foreach tag $vt_tags {
        lappend liberty($corner) {*}[cell_liberty $tag $corner]
    }
    if {"R" ni $vt_tags} {
        lappend liberty($corner) [sequential_liberty R $corner]
    }
    lappend liberty($corner) {*}$macro_libs
    if {[info exists ::env(MACRO_LIBS_$corner)]} {
        lappend liberty($corner) {*}$::env(MACRO_LIBS_$corner)
    }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag [lsort -unique [concat $vt_tags R]] {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_low      {TIELOx1_ASAP7_75t_L L}
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set port_buffer  BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ------------------------------------------------------------------------------
# The kit bars its weakest cells, scan flops and clock gates. Flops without a
# scan twin (DFFHQx4 above all, which Yosys prefers) and the larger DFFHQN
# drives are barred too, so every flop maps to DFFHQNx1 or DFFLQNx1 and the
# scan step can swap it for SDFHx1 or SDFLx1.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3* DFFASRHQNx1*
}
if {"R" ni $vt_tags} {
    lappend dont_use_cells *_ASAP7_75t_R
}

# ------------------------------------------------------------------------------
# OpenROAD readers
# ------------------------------------------------------------------------------
proc read_physical_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_timing_libraries {corner_list} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach file $::liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
}
