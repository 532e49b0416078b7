# ------------------------------------------------------------------------------
# parasitics.tcl         Wire and via RC for placement estimates
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit estimates clock wires at 51 ohm/um, almost three times M5's 19, and
# the clock tree is routed on M5 here, so its estimate follows that layer.
set_wire_rc -clock -layer M5
