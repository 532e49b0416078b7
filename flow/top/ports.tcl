# ------------------------------------------------------------------------------
# ports.tcl              Port buffer helpers of the top
# ------------------------------------------------------------------------------

# Detach the ports whose names match the expression and whose direction is one
# of those given, so that buffer_ports passes them by. Returns what
# restore_ports needs.
proc park_ports {expression directions} {
    set parked {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp $expression [$port getName]] && [$port getIoType] in $directions} {
            lappend parked $port $net
            $port disconnect
        }
    }
    return $parked
}

proc restore_ports {parked} {
    foreach {port net} $parked {
        $port connect $net
    }
}

# Pins beside the channel lie over a partition and reach the spine on M7. The
# buffer of each such pin is set FIRM at the spine edge straight above or
# below it, so that placement draws its logic there and not into the channel
# rows at the die edge. Returns the buffers.
proc hold_port_buffers {} {
    set block     [ord::get_db_block]
    set core      [$block getCoreArea]
    set partition [[ord::get_db] findMaster galeras_part]
    set halo      [expr {round([[odb::dbDoubleProperty_find $block macro_halo] getValue] * [$block getDbUnitsPerMicron])}]
    set channel_low [expr {[$core xMin] + [$partition getWidth]}]
    set channel_top [expr {[$core xMax] - [$partition getWidth]}]
    set south_edge  [expr {[$core yMin] + [$partition getHeight] + $halo}]
    set north_edge  [expr {[$core yMax] - [$partition getHeight] - $halo}]

    set held {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {$x > $channel_low && $x < $channel_top || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set master [$buffer getMaster]
        set y [expr {[$box yMin] < [$core yMin] ? $south_edge : $north_edge - [$master getHeight]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus FIRM
        lappend held $buffer
    }
    return $held
}
