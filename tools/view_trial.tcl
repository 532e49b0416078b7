# ------------------------------------------------------------------------------
# view_trial.tcl         Partition timing view on trial settings
# ------------------------------------------------------------------------------
# Same session as flow/part/abstract.tcl, but the view goes to TRIAL_DIR and
# the clock-to-output paths of TRIAL_PORTS are reported first.

source flow/common/load.tcl

set view      $::env(ABSTRACT)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

set ::timing_model_view 1
set ::clock_tree_built  1
read_timing_libraries $view
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $sdc_file

unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Clock-to-output paths
# ------------------------------------------------------------------------------
foreach port $::env(TRIAL_PORTS) {
    foreach side {min max} {
        report_checks -path_delay $side -to [get_ports $port] -unconstrained -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $trial_dir/${SIGNOFF_MODE}_$view.ports.rpt
    }
}

write_timing_model -library_name ${design}_$view -cell_name $design $trial_dir/${design}_$view.lib
