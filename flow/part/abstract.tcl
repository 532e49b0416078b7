# ------------------------------------------------------------------------------
# abstract.tcl           Partition abstract and timing views
# ------------------------------------------------------------------------------

source flow/common/load.tcl

set view      $::env(ABSTRACT)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The partition will use every layer up to M5 anywhere and M6 outside the
# reserved bands, so the abstract blocks exactly that, in this session only.
# The band blockages themselves are removed so that the top sees the bands
# free, and the M6 supply straps stay pins.
if {$view eq "lef"} {
    read_db $build_dir/3_place.odb
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set m6    [$tech findLayer M6]

    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend bands [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }

    foreach layer [$tech getLayers] {
        if {[$layer getNumber] < [$m6 getNumber]} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    set bottom [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band low high
        if {$low > $bottom} {
            odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $low
        }
        set bottom $high
    }
    if {$bottom < [$die yMax]} {
        odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [$die yMax]
    }

    write_abstract_lef -bloat_factor 0 $views_dir/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing model, one corner a session
# ------------------------------------------------------------------------------
# The clock port is left undriven (see the SDC), the source latency is zero
# because the top adds its own, and the OCV derates are taken off because the
# top's constraints derate the model's arcs like any cell.
set ::timing_model_view 1
load_stage $build_dir/3_place.odb $view
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

# The placed database has no clock tree, and write_timing_model propagates the
# clock anyway, so the unbuffered gated clock (about 4,000 sinks on one clock
# gate) would give a clock tree path of some 13 ns. Every clock net arc and
# clock-gate arc is set to zero delay with a 20 ps slew at the sinks, which
# models an ideal tree until the views are written from a database with one.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set clock_nets [list [get_ports clk] [get_nets clk]]
foreach gate $gates {
    set name [get_full_name $gate]
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
    lappend clock_nets [get_pins $name/GCLK] [get_nets -of_objects [get_pins $name/GCLK]]
}
foreach {driver net} $clock_nets {
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        set_assigned_delay -net -from $driver -to $sink 0
        set_assigned_transition 20 $sink
    }
}

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
