# ------------------------------------------------------------------------------
# drv.tcl                Electrical repair on the routed database
# ------------------------------------------------------------------------------
# The design rules (max slew and capacitance) are repaired on the first
# global route's parasitics, with a 10% margin (global_route.tcl). The setup
# repair, detailed placement and second global route that follow are only
# reported on, and a long routed wire can read more than its estimate, so a
# net can leave the routed top over a limit (run 028, section 1). This
# stage times the database that the hold ECO left on the parasitics that it
# extracted, and puts a buffer after the driver of every net with a slew or
# capacitance violation, at the driver, so that the driver sees only the
# buffer's pin and the buffer drives the routed wire. Only the nets that
# change are routed again (flow/common/eco_route.tcl). No cell is resized,
# as the ECO route keeps the wires of every cell that stays. A database
# without violations goes on unchanged.

source flow/common/load.tcl
source flow/top/views.tcl
source flow/top/routing_view.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
set corners_here {SS FF}
load_stage $build_dir/5_3_eco.odb $corners_here

set reports $build_dir/reports
set block   [ord::get_db_block]
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

proc read_parasitics {spef} {
    foreach corner $::corners_here {
        read_spef -corner $corner $spef
    }
    read_sdc $::sdc_file
}

proc drv_report {file title} {
    sta::redirect_file_begin $file
    puts "$title, mode $::SIGNOFF_MODE, corners $::corners_here"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    puts [exec cat $file]
}

# The pins that report_check_types lists as violated, in its own words.
proc violated_pins {file} {
    set pins {}
    set fh [open $file]
    foreach line [split [read $fh] "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $fh
    return [lsort -unique $pins]
}

proc sta_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The routed net of a pin named inst/term.
proc pin_net {name} {
    set cut [string last / $name]
    set cell [string range $name 0 [expr {$cut - 1}]]
    # The report drops the escapes that the database keeps in bus names.
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [sta_name $cell]]
    }
    if {$inst eq "NULL"} {
        error "DRV: no cell for the violated pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRV: no net on the violated pin $name"
    }
    return [$iterm getNet]
}


# Timed in the mode's case analysis, as the final report and sign-off time it.
read_parasitics $build_dir/5_3_eco_after.spef
drv_report $reports/5_3_drv_before.txt "Before electrical repair"
set violated [violated_pins $reports/5_3_drv_before.txt]

if {![llength $violated]} {
    puts "DRV: no electrical violation, no repair"
    write_db $build_dir/5_3_drv.odb
    file copy -force $build_dir/5_3_eco_after.spef $build_dir/5_3_drv.spef
    file copy -force $reports/5_3_drv_before.txt $reports/5_3_drv_after.txt
    exit
}

set nets {}
foreach pin $violated {
    set net [pin_net $pin]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        error "DRV: [$net getName] ($pin) is a clock or special net; it is left to the clock tree"
    }
    if {$net ni $nets} {
        lappend nets $net
    }
}

# ------------------------------------------------------------------------------
# Buffers and incremental route
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
use_routing_view
set ::eco_pin_file $build_dir/5_3_drv_pins.txt
set ::eco_fill_prefix DRV_FILL
set snapshot [eco_begin]

set index 0
set buffers {}
foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "DRV: [$net getName] has no driving cell pin"
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr index
    # A database name that keeps its escapes is already a timing name.
    set name [$net getName]
    if {[string first "\\" $name] < 0} {
        set name [sta_name $name]
    }
    insert_buffer -net [get_nets $name] -buffer_cell $::env(DRV_BUFFER_CELL) \
        -buffer_name drv_buffer_$index -net_name drv_net_$index
    # At the driver; the legalization moves it to the nearest free sites.
    set buffer NULL
    foreach inst [eco_new_cells $snapshot] {
        if {$inst ni $buffers} {
            set buffer $inst
        }
    }
    if {$buffer eq "NULL"} {
        error "DRV: insert_buffer added no cell on [$net getName]"
    }
    lappend buffers $buffer
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    puts "DRV: [$net getName], driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]\
          ([[[$driver getInst] getMaster] getName]), buffered by [$buffer getName]"
}

set result [eco_finish $snapshot $reports/5_3_drv_drc.rpt use_partition_view \
    -droute_end_iter 64]
if {[dict get $result open]} {
    error "DRV: ECO route left [dict get $result open] nets open"
}
write_db $build_dir/5_3_drv.odb

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_3_drv.spef
read_parasitics $build_dir/5_3_drv.spef
drv_report $reports/5_3_drv_after.txt "After electrical repair ($index buffers)"
