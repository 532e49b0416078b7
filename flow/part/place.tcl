# ------------------------------------------------------------------------------
# place.tcl              Port buffers, repair and detailed placement
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage $build_dir/3_2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs under case analysis (the test controls) and
# the scan inputs, so each input still without its own buffer gets one at the
# port.
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_name $port]]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 1.0}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name [regsub -all {\W} [get_name $port] _]_port_buffer
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
# repair_design leaves nets under case analysis alone, and scan_en reaches
# every flop, so the test controls are freed for the repair and held again as
# the SDC holds them in this mode.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
if {$::SIGNOFF_MODE in {func shift}} {
    set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
}

global_connect
detailed_placement
optimize_mirroring
check_placement

# Spares keep their legalized places from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build_dir/reports

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1 > $reports/3_place_slack.txt
report_tns -max -digits 1 >> $reports/3_place_slack.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -format end -sort_by_slack > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 \
    > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.txt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
