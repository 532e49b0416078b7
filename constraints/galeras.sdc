# ------------------------------------------------------------------------------
# galeras.sdc            Top-level constraints, func and shift modes
# ------------------------------------------------------------------------------
# Units are the ASAP7 Liberty units, ps and fF. SIGNOFF_MODE selects func or
# shift, and the flow runs in func.

if {![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE func
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$SIGNOFF_MODE eq "shift"} {
    set clk_period  10000
    set hclk_period 10000
} else {
    set clk_period  943
    set hclk_period 2500
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
set test_controls [get_ports {scan_en test_mode}]

if {$SIGNOFF_MODE eq "shift"} {
    # Shift: every scan mux selects scan_in and every clock gate is open
    set_case_analysis 1 $test_controls
} else {
    # Functional: scan muxes take the data path, resets come from the synchronizers
    set_case_analysis 0 $test_controls
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tile buffers and kernel stores have a typical view only, so their own
# arcs carry 10% in place of the 5% OCV.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The partition's Liberty holds one arc an output, taken on its late path.
# Timed flat, its early path is 0.914 of that arc at SS and at FF, so the
# partition's arcs carry an early derate of 0.91 in place of 0.95.
set_timing_derate -early 0.91 -cell_delay [get_lib_cells */galeras_part]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_edge   [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# The clock tree stage repairs input hold with ::port_hold_margin (ps) more
# than the budget, because routing moves each port register's clock away
# from the mean arrival that the budget counts from (run 011 lost up to 35
# ps there, and a margin of 30 ps cost 37 ps of setup on st_ready). Sign-off
# never sets it, so it reads the budget itself.
set input_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

# Load and store ports
set stream_in  [get_ports {ld_valid ld_data[*] ld_sel[*] ld_last st_ready}]
set stream_out [get_ports {ld_ready st_valid st_data[*] st_last}]
set_input_delay  {*}$core_edge -max 425 $stream_in
set_input_delay  {*}$core_edge -min $input_min $stream_in
set_output_delay {*}$core_edge -max 425 $stream_out
set_output_delay {*}$core_edge -min 0   $stream_out

# Start and done
set_input_delay  {*}$core_edge -max 380 [get_ports start]
set_input_delay  {*}$core_edge -min $input_min [get_ports start]
set_output_delay {*}$core_edge -max 380 [get_ports done]
set_output_delay {*}$core_edge -min 0   [get_ports done]

# AHB-Lite slave
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_edge -max 1000 $ahb_in
set_input_delay  {*}$fabric_edge -min $input_min $ahb_in
set_output_delay {*}$fabric_edge -max 1000 $ahb_out
set_output_delay {*}$fabric_edge -min 0    $ahb_out

# Scan ports. Bits 0 to 56 belong to clk chains (the partitions' 48 and the
# top's first nine) and bit 57 to the top's hclk chain.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 57} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in    [get_ports $core_scan_in]
set core_scan_out   [get_ports $core_scan_out]
set fabric_scan_in  [get_ports {scan_in[57]}]
set fabric_scan_out [get_ports {scan_out[57]}]
set_input_delay  {*}$core_edge   -max 425  $core_scan_in
set_input_delay  {*}$core_edge   -min $input_min $core_scan_in
set_output_delay {*}$core_edge   -max 425  $core_scan_out
set_output_delay {*}$core_edge   -min 0    $core_scan_out
set_input_delay  {*}$fabric_edge -max 1000 $fabric_scan_in
set_input_delay  {*}$fabric_edge -min $input_min $fabric_scan_in
set_output_delay {*}$fabric_edge -max 1000 $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0    $fabric_scan_out

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# rst_n and hresetn assert asynchronously into their reset synchronizers and,
# with test_mode high, drive the reset nets directly. Bound them to one core
# period of the mode from the pin and drop their hold checks, because release
# is resynchronized inside. In shift mode the bypassed reset also reaches
# output ports through logic (hresetn to hrdata), and a 943 ps bound there
# would sit below the 1 ns output budget, so the bound is the 10 ns shift
# period.
set reset_ports [get_ports {rst_n hresetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# clk and hclk are asynchronous. Every crossing lands on a two-flop
# synchronizer or on data held stable by a synchronized handshake, so each
# path is bounded to one core period of wire and logic, and its hold check,
# which has no meaning between unrelated edges, is dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
