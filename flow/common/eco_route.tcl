# ------------------------------------------------------------------------------
# eco_route.tcl          Incremental legalize and route on a routed database
# ------------------------------------------------------------------------------
# The routed database keeps a global-route guide on every net, and the
# detailed router routes every net that has one. Only the nets that the ECO
# changed keep their guides here.
#
# Usage, with the routing layers and adjustments of the flow already set:
#   set snapshot [eco_begin]
#   (insert_buffer, repair_timing or odb edits)
#   eco_finish $snapshot $drc_report {commands run before detailed_route}

proc eco_seconds {start} {
    format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
    }
    return [lsort $pins]
}

# The wire encoding itself, so equal means equal bit for bit
proc eco_wire_code {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set code {}
    set count [$wire count]
    for {set i 0} {$i < $count} {incr i} {
        lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    return $code
}

proc eco_place {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_snapshot {} {
    set block [ord::get_db_block]
    set pins   [dict create]
    set wires  [dict create]
    set places [dict create]
    foreach net [$block getNets] {
        dict set pins  [$net getName] [eco_net_pins $net]
        dict set wires [$net getName] [eco_wire_code $net]
    }
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [eco_place $inst]
    }
    return [dict create pins $pins wires $wires places $places]
}

# The fillers come out at the start, so that edits which legalize as they
# go (repair_timing) find free sites, and every other cell is LOCKED until
# the new cells are legalized.
proc eco_begin {} {
    set start [clock milliseconds]
    set snapshot [eco_snapshot]
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_filler $inst]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    dict set snapshot fillers $fillers
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    dict set snapshot locked $locked
    global_route -start_incremental
    puts "ECO: snapshot and incremental global route opened in [eco_seconds $start] s"
    return $snapshot
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
proc eco_is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc eco_new_cells {snapshot} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $snapshot places [$inst getName]] && ![eco_is_filler $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc eco_overlaps {x1 y1 x2 y2 boxes} {
    set spans {}
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            lappend spans [list [expr {max($bx1, $x1)}] [expr {min($bx2, $x2)}]]
        }
    }
    return [lsort -integer -index 0 $spans]
}

# Plain fillers from x1 to x2, two sites at a time, then one. A later ECO
# round must set ::eco_fill_prefix apart, or its names meet the fillers of
# the round before.
proc eco_fill_span {x1 x2 y orient status flavour} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    while {$x1 < $x2} {
        set wide [$db findMaster FILLER_ASAP7_75t_$flavour]
        set master [expr {$x2 - $x1 >= [$wide getWidth] ? $wide : [$db findMaster FILLERxp5_ASAP7_75t_$flavour]}]
        set prefix [expr {[info exists ::eco_fill_prefix] ? $::eco_fill_prefix : "ECO_FILL"}]
        set name ${prefix}_[incr ::eco_fill_index]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x1 $y
        $inst setPlacementStatus $status
        incr x1 [$master getWidth]
        incr count
    }
    return $count
}

# Only new cells move. Every filler goes back where it was unless a new cell
# now covers it, and the rest of such a filler is filled with FILLER cells.
# Decaps are not used there, because their M1 obstruction can sit against the
# V1 landings of wires that are kept.
proc eco_legalize {snapshot} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set fillers [dict get $snapshot fillers]
    set new_cells [eco_new_cells $snapshot]
    detailed_placement
    foreach name [dict get $snapshot locked] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }

    set boxes {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    set pieces 0
    foreach filler $fillers {
        lassign $filler name master_name x y orient status
        set master [$db findMaster $master_name]
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        set spans [eco_overlaps $x $y $x2 $y2 $boxes]
        if {![llength $spans]} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr restored
            continue
        }
        set flavour [string index $master_name end]
        foreach span $spans {
            lassign $span covered_from covered_to
            if {$x < $covered_from} {
                incr pieces [eco_fill_span $x $covered_from $y $orient $status $flavour]
            }
            set x [expr {max($x, $covered_to)}]
        }
        if {$x < $x2} {
            incr pieces [eco_fill_span $x $x2 $y $orient $status $flavour]
        }
    }
    global_connect
    check_placement
    puts "ECO: [llength $new_cells] new cells legalized, $restored of [llength $fillers]\
          fillers back, $pieces filler pieces, [eco_seconds $start] s"
    return $new_cells
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# A net changes when its pins change or when one of its cells is new or has
# moved.
proc eco_changed_nets {snapshot} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $snapshot pins $name] || [dict get $snapshot pins $name] ne [eco_net_pins $net]} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $snapshot places $cell] || [dict get $snapshot places $cell] ne [eco_place $inst]} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

# The detailed router can stop on a kept net with DRT-1231, a pin that has
# lost its access point next to a new cell. Such pins are written to
# ::eco_pin_file, and on the next try their nets are routed with the ECO.
proc eco_pin_nets {skip} {
    set nets {}
    if {![info exists ::eco_pin_file] || ![file exists $::eco_pin_file]} {
        return $nets
    }
    set block [ord::get_db_block]
    set channel [open $::eco_pin_file]
    foreach pin [split [string trim [read $channel]] "\n"] {
        set cut [string last / $pin]
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        }
        if {$inst eq "NULL"} {
            error "ECO: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        if {$net ne "NULL" && $net ni $skip && $net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    puts "ECO: [llength $nets] nets freed for pins without access points"
    return $nets
}

# The detailed router's error carries only its code (DRT-1231), not the pin,
# so the router's messages are copied to a file beside ::eco_pin_file and the
# pin is read back from there. A pin found is written for the next try; any
# error is raised again, so the stage fails.
proc eco_detailed_route {label args} {
    set messages $::eco_pin_file.route.log
    if {![catch {tee -file $messages [list detailed_route {*}$args]} message]} {
        return
    }
    set channel [open $messages]
    set text [read $channel]
    close $channel
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        set channel [open $::eco_pin_file a]
        puts $channel $pin
        close $channel
        puts "$label: $pin has no access point, written to $::eco_pin_file for the next try"
    }
    error $message
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------
# Calls body for each shape of the wire, with layer (or via) and box set.
proc eco_foreach_shape {wire layer_var box_var body} {
    upvar 1 $layer_var layer $box_var box
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set b [$shape getBox]
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            uplevel 1 $body
        }
    }
}

proc eco_wire_shapes {net} {
    set shapes {}
    if {[$net getWire] ne "NULL"} {
        eco_foreach_shape [$net getWire] layer box {
            lappend shapes [list $layer {*}$box]
        }
    }
    return [lsort $shapes]
}

# Kept wires that run over a new cell on M1 or M2 would short its pins or
# obstructions, and the router cannot move a net without guides. Such nets
# are routed again with the ECO.
proc eco_covered_nets {new_cells skip} {
    set margin 72
    set boxes {}
    foreach inst $new_cells {
        set b [$inst getBBox]
        lappend boxes [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
                            [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]
    }
    set covered {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $skip} {
            continue
        }
        set hit 0
        eco_foreach_shape [$net getWire] layer box {
            if {!$hit && $layer in {M1 M2 VIA12 VIA23}} {
                lassign $box x1 y1 x2 y2
                if {[llength [eco_overlaps $x1 $y1 $x2 $y2 $boxes]]} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            lappend covered $net
        }
    }
    return $covered
}

# ------------------------------------------------------------------------------
# Guides from wires
# ------------------------------------------------------------------------------
# A net that the router must route again needs guides, and the router leaves
# a net without them open. A kept net freed for the ECO carries none when the
# database comes from an earlier ECO route, which clears them (the functional
# ECO's layout). Such a net gets the guides of its own wire, one
# global-routing cell wider on each side for the detour round a new cell.
proc eco_guide_box {box grid die} {
    lassign $box x1 y1 x2 y2
    lassign $grid x0 y0 pitch_x pitch_y
    lassign $die dx1 dy1 dx2 dy2
    set gx1 [expr {$x0 + (($x1 - $x0) / $pitch_x - 1) * $pitch_x}]
    set gy1 [expr {$y0 + (($y1 - $y0) / $pitch_y - 1) * $pitch_y}]
    set gx2 [expr {$x0 + (($x2 - $x0) / $pitch_x + 2) * $pitch_x}]
    set gy2 [expr {$y0 + (($y2 - $y0) / $pitch_y + 2) * $pitch_y}]
    return [odb::new_Rect [expr {max($gx1, $dx1)}] [expr {max($gy1, $dy1)}] \
                        [expr {min($gx2, $dx2)}] [expr {min($gy2, $dy2)}]]
}

proc eco_guides_from_wire {net} {
    set block [ord::get_db_block]
    set gcells [$block getGCellGrid]
    set xs [$gcells getGridX]
    set ys [$gcells getGridY]
    set grid [list [lindex $xs 0] [lindex $ys 0] \
        [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
    set d [$block getDieArea]
    set die [list [$d xMin] [$d yMin] [$d xMax] [$d yMax]]
    set tech [[ord::get_db] getTech]
    set seen {}
    set guides 0
    eco_foreach_shape [$net getWire] name box {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} {
            set pieces [list [list $layer $layer]]
        } else {
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
            }
            set top [$via getTopLayer]
            set pieces [list [list [$via getBottomLayer] $top] [list $top $top]]
        }
        foreach piece $pieces {
            lassign $piece layer via_layer
            set key [list [$layer getName] [$via_layer getName] $box]
            if {[dict exists $seen $key]} {
                continue
            }
            dict set seen $key 1
            odb::dbGuide_create $net $layer $via_layer [eco_guide_box $box $grid $die] 0
            incr guides
        }
    }
    return $guides
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The CTS trunks carry a non-default rule, and the router reroutes such nets
# in its first pass even without guides, against the rails (102 M1 and M2
# spacing markers on the partition). Their rule is detached while it runs.
proc eco_finish {snapshot drc_report before_route args} {
    set block [ord::get_db_block]
    set new_cells [eco_legalize $snapshot]

    set start [clock milliseconds]
    set changed [eco_changed_nets $snapshot]
    set covered [eco_covered_nets $new_cells $changed]
    lappend changed {*}$covered
    set freed [eco_pin_nets $changed]
    lappend changed {*}$freed
    set guided 0
    foreach net $changed {
        if {[$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
            eco_guides_from_wire $net
            incr guided
        }
    }
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set trunks {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || $net in $changed} {
            continue
        }
        $net clearGuides
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend trunks $net $rule [eco_wire_shapes $net]
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO: [llength $changed] nets to route ([llength $covered] under new cells,\
          $guided given guides from their wires), [expr {[llength $trunks] / 3}] trunk rules\
          detached, [eco_seconds $start] s"

    uplevel #0 $before_route
    set start [clock milliseconds]
    eco_detailed_route ECO -output_drc $drc_report -verbose 1 {*}$args
    puts "ECO: detailed route in [eco_seconds $start] s"

    set moved {}
    foreach {net rule shapes} $trunks {
        $net setNonDefaultRule $rule
        if {[eco_wire_shapes $net] ne $shapes} {
            lappend moved [$net getName]
        }
    }
    puts "ECO: [expr {[llength $trunks] / 3 - [llength $moved]}] trunks with the same\
          shapes, [llength $moved] moved: $moved"
    return [eco_wire_check $snapshot $changed]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# Every net outside the ECO must carry the wire it had at the snapshot.
proc eco_wire_check {snapshot changed} {
    set block [ord::get_db_block]
    set changed_names [lmap net $changed {$net getName}]
    set equal 0
    set differ {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name in $changed_names || ![dict exists $snapshot wires $name]} {
            continue
        }
        if {[dict get $snapshot wires $name] eq [eco_wire_code $net]} {
            incr equal
        } else {
            lappend differ $name
        }
    }
    set open 0
    foreach net $changed {
        if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            puts "ECO: left open: [$net getName]"
            incr open
        }
    }
    puts "ECO: [llength $changed] nets routed, $open left open, $equal other wires\
          equal, [llength $differ] differ"
    foreach name $differ {
        set net [$block findNet $name]
        if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [eco_wire_shapes $net]]} {
            puts "ECO: wire changed on $name, now without shapes"
        } else {
            puts "ECO: wire changed on $name"
        }
    }
    return [dict create changed $changed_names open $open equal $equal differ $differ]
}
