# ------------------------------------------------------------------------------
# flat_paths.tcl         Flat hold paths sorted by level crossing
# ------------------------------------------------------------------------------
# Run in sta from the project root, with the environment of flat_timing.tcl and
# FLAT_REPORTS naming the folder for the reports.

source tools/flat_timing.tcl

set reports [setting FLAT_REPORTS]
file mkdir $reports
set stem $reports/${SIGNOFF_MODE}_$corner

# ------------------------------------------------------------------------------
# Annotation and budget references
# ------------------------------------------------------------------------------
report_parasitic_annotation > $stem.annotation.rpt
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts "FLAT reference $key early [format %.1f [get_property $pin arrival_min_rise]]\
          late [format %.1f [get_property $pin arrival_max_rise]]"
}

# ------------------------------------------------------------------------------
# Worst hold endpoints
# ------------------------------------------------------------------------------
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $stem.hold20.rpt

proc level {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    if {[regexp {^(u_part[0-3])/} [get_full_name $pin] -> partition]} {
        return part
    }
    return top
}

set table [open $stem.hold_endpoints.tsv w]
puts $table "slack\tstart_level\tend_level\tstartpoint\tendpoint"
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set class "[level $start]-[level $end]"
    puts $table [format "%.1f\t%s\t%s\t%s\t%s" $slack [level $start] [level $end] \
        [get_full_name $start] [get_full_name $end]]
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
    }
}
close $table

# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------
set expanded [open $stem.classes.rpt w]
close $expanded
dict for {class entry} $worst {
    lassign $entry slack start end
    puts [format "FLAT class %-10s worst %7.1f  %s -> %s" $class $slack $start $end]
    report_checks -path_delay min -from $start -to $end -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 >> $stem.classes.rpt
}
