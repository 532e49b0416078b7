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
# The partition uses every layer up to M5 anywhere and M6 outside the
# reserved bands, so the abstract blocks exactly that, in this session only.
# The band blockages themselves are removed so that the top sees the bands
# free, and the M6 supply straps stay pins.
if {$view eq "lef"} {
    read_db $build_dir/final.odb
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
        if {[$layer getRoutingLevel] > 0 && [$layer getNumber] < [$m6 getNumber]} {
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
# Resolved constraints, one mode a session
# ------------------------------------------------------------------------------
# All three corners are loaded, so the register that each port budget names
# is the one nearest the mean clock arrival at every corner. The clock port
# keeps its driving cell here, as in sign-off.
if {$view eq "sdc"} {
    set ::clock_tree_built 1
    read_timing_libraries $corners
    read_db $build_dir/final.odb
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final.spef
    }
    read_sdc $sdc_file
    write_sdc -no_timestamp -digits 3 $views_dir/${design}_$::SIGNOFF_MODE.sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing model, one corner a session
# ------------------------------------------------------------------------------
# The clock port is left undriven (see the SDC), the source latency is zero
# because the top adds its own, and the OCV derates are taken off because the
# top's constraints derate the model's arcs like any cell. The SPEF is read
# before the SDC, so the reference register of the port budgets is chosen on
# extracted parasitics.
set ::timing_model_view 1
set ::clock_tree_built  1
read_timing_libraries $view
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $sdc_file

unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
