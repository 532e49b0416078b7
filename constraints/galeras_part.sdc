# ------------------------------------------------------------------------------
# galeras_part.sdc       Partition constraints, func and shift modes
# ------------------------------------------------------------------------------
# Units are the ASAP7 Liberty units, ps and fF.

if {![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE func
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
if {$SIGNOFF_MODE eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 943
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
set test_controls [get_ports {scan_en test_mode}]

# Functional mode: every scan flop takes D and every clock-gate test enable is
# off.
if {$SIGNOFF_MODE eq "func"} {
    set_case_analysis 0 $test_controls
}

# Shift mode: every scan flop takes SI and every clock gate is open.
if {$SIGNOFF_MODE eq "shift"} {
    set_case_analysis 1 $test_controls
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
# The timing views leave the clock port undriven, because write_timing_model
# would add the driver's delay to every arc of the model.
set driven_inputs [all_inputs]
if {[info exists ::timing_model_view] && $::timing_model_view} {
    set driven_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so their own arcs carry 10% in place of
# the 5% OCV.
set bank_cells [get_lib_cells */sram2p_128x64_bm]
set_timing_derate -early 0.90 -cell_delay $bank_cells
set_timing_derate -late  1.10 -cell_delay $bank_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port is registered inside, and 55% of the period is left to the
# outside: the top's flop, its wiring and its port buffer.
source /opt/signoff/sdc.tcl

set core_edge      [at_mean_arrival clk]
set outside_budget [expr {0.55 * $clk_period}]

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]
set_input_delay  {*}$core_edge -max $outside_budget $data_inputs
set_input_delay  {*}$core_edge -min 0               $data_inputs
set_output_delay {*}$core_edge -max $outside_budget $data_outputs
set_output_delay {*}$core_edge -min 0               $data_outputs
