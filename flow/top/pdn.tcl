# ------------------------------------------------------------------------------
# pdn.tcl                Top taps and power grid
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set macro_halo [[odb::dbDoubleProperty_find $block macro_halo] getValue]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows under the partitions and SRAMs and within the halo are cut here, and
# the halo keeps logic off the SRAM pin edges' first tracks.
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine and channel grid
# ------------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps at the kit pitch in the spine and channel,
# and M7 straps over the whole die. The M7 straps are the top's supply pins and
# cross every partition's M6 supply straps. pdngen's default V6 arrays break
# the cut spacing rule, so every M6 to M7 connection sets its own cut pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# SRAM and partition grids
# ------------------------------------------------------------------------------
# Fakeram supply pins are M4 straps across the macro, joined by the spine's M5
# straps passing over it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Partition supply pins are its M6 straps, joined by the M7 straps above.
define_pdn_grid -name partition -macro -cells galeras_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# pdngen would run the M5 and M6 straps through the partitions' reserved M6
# bands, which belong to the top's signal routes. Obstructions over the
# partitions hold those straps to the spine and channel while it runs.
set tech [[ord::get_db] getTech]
set fences {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "galeras_part"} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend fences [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
