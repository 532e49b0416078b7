# ------------------------------------------------------------------------------
# import.tcl             Synthesized netlist into a database
# ------------------------------------------------------------------------------

source flow/common/libraries.tcl

read_physical_libraries
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)

write_db $::env(BUILD_DIR)/1_synth.odb
