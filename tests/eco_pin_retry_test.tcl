# ------------------------------------------------------------------------------
# eco_pin_retry_test.tcl  The ECO route names a pin without access for the retry
# ------------------------------------------------------------------------------
# The detailed router's error carries only its code, so eco_detailed_route
# (flow/common/eco_route.tcl) reads the pin back from the router's messages
# and writes it to ::eco_pin_file, and make's retry takes that pin's net on
# the next try. Here a stand-in router raises DRT-1231 for a named pin, then
# one raises another error: the first must leave the pin in the file and the
# stage's error raised, the second an error and no pin. Run with
# openroad -no_init -exit tests/eco_pin_retry_test.tcl.

source flow/common/eco_route.tcl

set dir [file join [pwd] build/tests/eco_pin_retry]
file delete -force $dir
file mkdir $dir
set ::eco_pin_file $dir/pins.txt
set failed 0

proc expect {what ok} {
    if {$ok} {
        puts "PASS: $what"
    } else {
        puts "FAIL: $what"
        set ::failed 1
    }
}

proc read_file {name} {
    if {![file exists $name]} {
        return ""
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# A pin without an access point
proc detailed_route {args} {
    utl::error DRT 1231 {Pin g_drain\[2\].captured\[27\]$_DFF_P_/SI does not have access point}
}
set raised [catch {eco_detailed_route ECO -output_drc $dir/drc.rpt} message]
expect "DRT-1231 stops the route" [expr {$raised && [string match *1231* $message]}]
expect "the pin is written for the next try" \
    [expr {[string trim [read_file $::eco_pin_file]] eq {g_drain\[2\].captured\[27\]$_DFF_P_/SI}}]

# Any other router error stops the route and names no pin
file delete $::eco_pin_file
proc detailed_route {args} {
    utl::error DRT 1000 {Some other failure}
}
set raised [catch {eco_detailed_route ECO -output_drc $dir/drc.rpt} message]
expect "another error stops the route" $raised
expect "another error names no pin" [expr {![file exists $::eco_pin_file]}]

# A route that passes writes nothing
proc detailed_route {args} {
    puts "routed"
}
set raised [catch {eco_detailed_route ECO -output_drc $dir/drc.rpt} message]
expect "a clean route passes" [expr {!$raised && ![file exists $::eco_pin_file]}]

if {$failed} {
    puts "eco_pin_retry_test: FAIL"
    exit 1
}
puts "eco_pin_retry_test: PASS"
