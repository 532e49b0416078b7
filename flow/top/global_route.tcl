# ------------------------------------------------------------------------------
# global_route.tcl       Top global route and repair on its parasitics
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/top/views.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb {SS FF}

set reports $build_dir/reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Over the partitions only M6 in their reserved bands and M7 are free, so the
# load and store buses that cross partitions 0 and 1 from the north edge run
# down on M7 and jog in the bands. The spine and channels keep the kit's
# derating on every layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------------------
# Routing view of the partitions
# ------------------------------------------------------------------------------
# The global router closes M7 over a block whose abstract has M6 obstructions,
# though its LEF leaves M7 free, and then finds a false overflow wherever the
# scan, load and store buses cross a partition. For this stage alone the
# partitions take a copy of their abstract without the M6 obstructions, and
# the same M6 strips go in as obstructions of the top. The real abstract is
# put back before anything is written, so the detailed router sees it.
set block   [ord::get_db_block]
set db      [ord::get_db]
set m6      [[$db getTech] findLayer M6]
set partition [$db findMaster galeras_part]

set file [open $::env(PART_VIEWS)/galeras_part.lef]
set text [read $file]
close $file
set cut [string first "  OBS" $text]
set pins [string range $text 0 [expr {$cut - 1}]]
set obstructions [string range $text $cut end]
regsub -all {    LAYER M6 ;\n(\s+RECT[^\n]*\n)+} $obstructions "" obstructions
regsub {MACRO galeras_part\n} $pins "MACRO galeras_part_groute\n" pins
regsub {FOREIGN galeras_part } $pins "FOREIGN galeras_part_groute " pins
regsub {END galeras_part\n} $obstructions "END galeras_part_groute\n" obstructions
set file [open $build_dir/galeras_part_groute.lef w]
puts -nonewline $file $pins$obstructions
close $file
read_lef $build_dir/galeras_part_groute.lef
set routing_view [$db findMaster galeras_part_groute]

# The timer needs the copy's cell at every corner, or the swap crashes it
foreach corner {SS FF} {
    set file [open $::env(PART_VIEWS)/galeras_part_$corner.lib]
    set text [read $file]
    close $file
    regsub {library \(galeras_part_} $text "library (galeras_part_groute_" text
    regsub {cell \("galeras_part"\)} $text {cell ("galeras_part_groute")} text
    set file [open $build_dir/galeras_part_groute_$corner.lib w]
    puts -nonewline $file $text
    close $file
    read_liberty -corner $corner $build_dir/galeras_part_groute_$corner.lib
}

set strips {}
foreach box [$partition getObstructions] {
    if {[$box getTechLayer] eq $m6} {
        lappend strips [list [$box yMin] [$box yMax]]
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} {
        continue
    }
    set box [$inst getBBox]
    foreach strip $strips {
        lassign $strip low high
        switch [$inst getOrient] {
            R0      { set bottom [expr {[$box yMin] + $low}];  set top [expr {[$box yMin] + $high}] }
            MX      { set bottom [expr {[$box yMax] - $high}]; set top [expr {[$box yMax] - $low}] }
            default { error "[$inst getName] is [$inst getOrient], only R0 and MX are handled" }
        }
        lappend held [odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top]
    }
    $inst swapMaster $routing_view
}

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
# The routing view has the partition's own timing under the copy's name, so
# repair sees the real arcs. Repair inside an incremental route took minutes
# for each pass here, so the repairs run on the first route's parasitics and
# the design is then routed again from scratch. Hold repair on global-route
# parasitics stalled at its first pass, so hold waits for the extracted
# parasitics of the routed database and its own ECO stage.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift"}] $test_controls
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
detailed_placement

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $routing_view} {
        $inst swapMaster $partition
    }
}
foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}
odb::dbLib_destroy [$routing_view getLib]

check_placement

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this check is expected to
# find nothing, and repair runs only if it does.
if {[check_antennas -report_file $reports/antenna_global_route.txt]} {
    repair_antennas -iterations 5
    check_antennas -report_file $reports/antenna_global_route.txt
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $reports/5_1_grt_slack.txt
report_tns -max -digits 1 >> $reports/5_1_grt_slack.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $reports/5_1_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
