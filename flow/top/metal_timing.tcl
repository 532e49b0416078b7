# ------------------------------------------------------------------------------
# metal_timing.tcl       Worst setup and hold of a routed top by corner
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/clock.tcl
set ::clock_tree_built 1

set odb_file  $::env(TIMING_ODB)
set spef_file $::env(TIMING_SPEF)
set report    $::env(TIMING_REPORT)
load_stage $odb_file {SS TT FF}
foreach corner $corners {
    read_spef -corner $corner $spef_file
}

# Read again on the extracted wires, as the finish stage does, so that the
# port budgets take their reference register from the routed clock.
read_sdc $sdc_file

proc worst {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "metal timing: no $delay paths at $corner"
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

set channel [open $report w]
puts $channel "Mode $::SIGNOFF_MODE, [file tail $odb_file] with [file tail $spef_file]"
puts $channel [format "%-8s %-6s %10s  %s" corner check "slack ps" endpoint]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        lassign [worst $corner $delay] slack endpoint
        puts $channel [format "%-8s %-6s %10.1f  %s" $corner $check $slack $endpoint]
    }
}
close $channel
puts [exec cat $report]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > [file rootname $report]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> [file rootname $report]_paths.txt

# Result registers of the requantizers, whose next state the ECO gates
set results [get_pins -hierarchical {g_requant*result*/D}]
report_checks -path_delay max -to $results -group_path_count 4 -fields {fanout cap slew} -digits 1 \
    > [file rootname $report]_results.txt
