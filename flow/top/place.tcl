# ------------------------------------------------------------------------------
# place.tcl              Scan port buffers, repair and legalization
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/ports.tcl
load_stage $build_dir/3_2_scan.odb

# ------------------------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------------------------
# Every other port was buffered before global placement. buffer_ports passes
# by inputs that already have a buffer, but not outputs, so the other outputs
# are detached while it runs.
set parked [park_ports {^(?!scan_out\[)} {OUTPUT}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
restore_ports $parked

foreach buffer [hold_port_buffers] {
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
# repair_design leaves nets held constant by case analysis alone, which would
# leave scan_en and test_mode unbuffered on every SE pin. The case analysis is
# lifted for the repair and set again for the reports.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls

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
report_worst_slack -min -digits 1 >> $reports/3_place_slack.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -format end -sort_by_slack > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 \
    > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.txt

write_db $build_dir/3_place.odb
