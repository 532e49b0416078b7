# ------------------------------------------------------------------------------
# level_paths.tcl        Top hold paths through the partition views
# ------------------------------------------------------------------------------
# Run in openroad from the project root with LEVEL_CORNER, SIGNOFF_MODE,
# LEVEL_VIEWS (folder of galeras_part_CORNER.lib), LEVEL_REPORTS and
# LEVEL_PATHS, a file of "through endpoint" pin pairs.

set corner       $::env(LEVEL_CORNER)
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
set reports      $::env(LEVEL_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $::env(LEVEL_VIEWS)/galeras_part_$corner.lib
read_liberty views/sram2p_128x64_bm.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db build/signoff/galeras/layout/final.odb

sta::set_path_divider /
read_spef build/signoff/galeras/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/galeras.sdc
sta::set_gated_clk_checks_enabled 1

# Trial early derate on the partition views in place of the 5% OCV
if {[info exists ::env(LEVEL_PART_EARLY)]} {
    set_timing_derate -early $::env(LEVEL_PART_EARLY) -cell_delay [get_lib_cells */galeras_part]
}
sta::set_recovery_removal_checks_enabled 1

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts "LEVEL reference $key early [format %.1f [get_property $pin arrival_min_rise]]"
}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
    set pin [get_pins $partition/clk]
    puts [format "LEVEL clock pin %s early %.1f late %.1f" $partition \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts [format "LEVEL RESULT mode %s corner %s hold %.1f" $SIGNOFF_MODE $corner [worst_slack -min]]

set stem $reports/${SIGNOFF_MODE}_$corner
set output [open $stem.paths.rpt w]
close $output
# Each line names a pin on the path and its endpoint.
set list [open $::env(LEVEL_PATHS)]
foreach line [split [read $list] \n] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line through end
    report_checks -path_delay min -through [get_pins $through] -to [get_pins $end] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $stem.paths.rpt
}
close $list
