# ------------------------------------------------------------------------------
# partition_branch_trial.tcl  Trial: a faster clock branch to the partitions
# ------------------------------------------------------------------------------
# Run by 'make LEVEL=galeras partition-branch-trial' (flow/checks.mk) on the
# top's 3_place.odb; the flow itself does not use it. It runs the top's clock
# tree stage (flow/top/cts.tcl) with BUILD_DIR set to the trial's folder and
# this file's branch builder in place of flow/top/clock.tcl's, so that
# latency, skew and hold buffers compare with the stage's own.
#
# The stage's branch is a BUFx12 at the core's centre, fed straight from the
# clock port on the south edge (152 um of wire), driving one net to a BUFx12
# beside each partition's clock pin (74 to 162 um away). Here a BUFx24 at the
# port drives the wire to a BUFx24 at the centre, which drives one BUFx24 for
# the west and one for the east pair of partitions, each at its pair's middle;
# each partition keeps a BUFx12 beside its pin. The entries that the balance
# uses (::branch head, trunk and one driver a partition) keep their meaning.

proc trial_build_partition_branch {port_net pins} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set large BUFx24_ASAP7_75t_L
    set names {}
    foreach pin $pins {
        $pin connect $port_net
        lappend names [pin_name $pin]
    }
    estimate_parasitics -placement

    set box [[lindex [$port_net getBTerms] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set into [expr {$port_y < $centre_y ? 2.0 : -2.0}]

    set root [insert_buffer -buffer_cell $large -net [get_nets [$port_net getName]] \
        -load_pins [get_pins $names] -location [list $port_x [expr {$port_y + $into}]] \
        -buffer_name partition_clock_root -net_name partition_clock_feed]
    set root [sta::sta_to_db_inst $root]
    dict set ::branch head $root
    set feed [[$root findITerm Y] getNet]

    set trunk [insert_buffer -buffer_cell $large -net [get_nets [$feed getName]] \
        -load_pins [get_pins $names] -location [list $centre_x $centre_y] \
        -buffer_name partition_clock_trunk -net_name partition_clock_spine]
    set trunk [sta::sta_to_db_inst $trunk]
    dict set ::branch trunk $trunk
    set spine [[$trunk findITerm Y] getNet]

    foreach side {west east} {
        set side_names {}
        set side_y {}
        set side_x {}
        foreach pin $pins name $names {
            lassign [iterm_centre $pin] px py
            set x [expr {$px / double($dbu)}]
            if {($side eq "west") == ($x < $centre_x)} {
                lappend side_names $name
                lappend side_x $x
            }
        }
        if {![llength $side_names]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$side_x] / double([llength $side_x])}]
        insert_buffer -buffer_cell $large -net [get_nets [$spine getName]] \
            -load_pins [get_pins $side_names] -location [list $x $centre_y] \
            -buffer_name partition_clock_$side -net_name partition_clock_$side
    }

    foreach pin $pins name $names {
        set inst [$pin getInst]
        lassign [iterm_centre $pin] px py
        set into [expr {[$inst getOrient] eq "MX" ? 2.0 : -2.0}]
        set driver [insert_buffer -buffer_cell $::clock_buffer -net [get_nets [[$pin getNet] getName]] \
            -load_pins [get_pins $name] \
            -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu) + $into}]] \
            -buffer_name [$inst getName]_clock_driver -net_name [$inst getName]_clock]
        dict set ::branch [$inst getName] [sta::sta_to_db_inst $driver]
    }
}

# ------------------------------------------------------------------------------
# Trial
# ------------------------------------------------------------------------------
# The stage's script with this branch in place of clock.tcl's
set file [open flow/top/cts.tcl]
set stage [read $file]
close $file
set line "source flow/top/clock.tcl\n"
if {[string first $line $stage] < 0} {
    error "flow/top/cts.tcl does not source flow/top/clock.tcl"
}
set stage [string map [list $line "${line}rename build_partition_branch {}\nrename trial_build_partition_branch build_partition_branch\n"] $stage]
eval $stage
