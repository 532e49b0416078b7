# ------------------------------------------------------------------------------
# pdn.tcl                Reserved M6 bands and the power grid
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_4_tapcell.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Reserved M6 bands
# ------------------------------------------------------------------------------
# One M6 track in three is left to the top, as horizontal bands of whole
# tracks with a routing blockage each. The die height is cut into a whole
# number of band periods near M6_BAND_PITCH, and the pattern is centred on the
# die, so the mirrored (MX) copies at the top offer their bands at the same
# heights as the upright ones.
set m6          [$tech findLayer M6]
set m6_pitch    [$m6 getPitch]
set share       $::env(M6_BAND_SHARE)
set die_height  [expr {[$die yMax] - [$die yMin]}]
set band_count  [expr {max(1, round($die_height / ($::env(M6_BAND_PITCH) * $dbu)))}]
set band_pitch  [expr {$die_height / $band_count / ($share * $m6_pitch) * $share * $m6_pitch}]
set band_height [expr {$band_pitch / $share}]
set middle      [expr {([$die yMin] + [$die yMax]) / 2}]
set first       [expr {$middle - $band_count * $band_pitch / 2 + ($band_pitch - $band_height) / 2}]

for {set index 0} {$index < $band_count} {incr index} {
    set bottom [expr {$first + $index * $band_pitch}]
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [expr {$bottom + $band_height}]
}
puts [format "M6 bands: %d of %.3f um every %.3f um" $band_count \
    [expr {$band_height / double($dbu)}] [expr {$band_pitch / double($dbu)}]]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M6 straps are the partition's supply pins. Each VDD and VSS pair sits in
# the middle of the free stretch between two bands.
set m6_width   0.288
set m6_spacing 0.096
set pair_height [expr {2 * $m6_width + $m6_spacing}]
set gap_middle  [expr {($first + $band_height + ($band_pitch - $band_height) / 2 - [$core yMin]) / double($dbu)}]
set band_um     [expr {$band_pitch / double($dbu)}]
set m6_offset   [expr {fmod($gap_middle - $pair_height / 2, $band_um)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $band_um -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------------------
# The banks bring VDD and VSS as M4 straps across their width. The core M5
# straps run over them and take vias down to those straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {2.0 2.0 2.0 2.0} -cells $::env(BANK_MASTER)
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $build_dir/2_5_pdn.odb
