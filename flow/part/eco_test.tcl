# ------------------------------------------------------------------------------
# eco_test.tcl           Incremental ECO exercised on the routed partition
# ------------------------------------------------------------------------------
# A scratch ECO on a copy of the final database: buffers on twelve existing
# nets and two flops on an existing clock leaf. The result goes to
# eco_test.odb and never replaces final.odb.

source flow/common/load.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
set eco_corners {SS FF}
load_stage $build_dir/final.odb $eco_corners

set block   [ord::get_db_block]
set reports $build_dir/reports

proc slack_report {file title} {
    sta::redirect_file_begin $file
    puts $title
    foreach corner $::eco_corners {
        puts "Corner $corner"
        report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
        report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    sta::redirect_file_end
    puts [exec cat $file]
}

proc read_parasitics {spef} {
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::sdc_file
}

read_parasitics $build_dir/final.spef
slack_report $reports/eco_test_before.txt "Before the ECO"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set snapshot [eco_begin]

# Buffers on signal nets of three to six pins, spread through the name order
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getBTermCount] > 0} {
        continue
    }
    if {[$net getITermCount] >= 3 && [$net getITermCount] <= 6} {
        lappend candidates [$net getName]
    }
}
set candidates [lsort $candidates]
set stride [expr {[llength $candidates] / 12}]
for {set index 0} {$index < 12} {incr index} {
    set name [lindex $candidates [expr {$index * $stride + 7}]]
    set x 0
    set y 0
    set pins [[$block findNet $name] getITerms]
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
                       [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    insert_buffer -net [get_nets $name] -buffer_cell $::env(HOLD_BUFFER_CELL) \
        -buffer_name eco_buffer_$index -net_name eco_net_$index -location $location
    puts "ECO test: buffer $index on $name"
}

# Two flops in series behind an existing register, on its clock leaf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"
        && [regexp {^S?DF} [[$inst getMaster] getName]]} {
        set reference $inst
        break
    }
}
set leaf [[$reference findITerm CLK] getNet]
foreach iterm [$reference getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
    }
}
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set first  [odb::dbInst_create $block $master eco_flop_0]
set second [odb::dbInst_create $block $master eco_flop_1]
set link   [odb::dbNet_create $block eco_net_flop]
[$first  findITerm CLK] connect $leaf
[$second findITerm CLK] connect $leaf
[$first  findITerm D]   connect $source
[$first  findITerm QN]  connect $link
[$second findITerm D]   connect $link
foreach flop [list $first $second] {
    $flop setLocation {*}[$reference getLocation]
    $flop setPlacementStatus PLACED
}
puts "ECO test: flops on [$leaf getName] behind [$reference getName]"

# ------------------------------------------------------------------------------
# Legalize and route
# ------------------------------------------------------------------------------
set result [eco_finish $snapshot $reports/eco_test_drc.rpt {} -droute_end_iter 10]
write_db $build_dir/eco_test.odb

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
# The wires are compared again once extracted, because extraction rewrites
# the wire encoding of almost every net.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/eco_test.spef
set changed [lmap name [dict get $result changed] {$block findNet $name}]
eco_wire_check $snapshot $changed
read_parasitics $build_dir/eco_test.spef
slack_report $reports/eco_test_after.txt "After the ECO"
