# ------------------------------------------------------------------------------
# ci_checks.tcl          Constraints, macros and supplies of a placed block
# ------------------------------------------------------------------------------
# CHECK_DATABASE and CHECK_SDC name the files to check.

source flow/common/libraries.tcl
set database $::env(CHECK_DATABASE)
set sdc      $::env(CHECK_SDC)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

read_timing_libraries SS
read_db $database
source flow/common/parasitics.tcl
set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Any warning while the SDC is read counts, since the timer warns and goes on
# when a name matches nothing.
utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
    fail "the SDC does not read: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "SDC: [string trim $line]"
    }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        fail "check_setup: [string trim $line]"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Inside the core, on the manufacturing grid, upright or mirrored (never
# turned, since the gates have one direction), and not overlapping.
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fail "no macro found"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

if {[llength $failures]} {
    puts "ci_checks: FAIL ([llength $failures] failures)"
    exit 1
}
puts "ci_checks: PASS"
