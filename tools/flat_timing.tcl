# ------------------------------------------------------------------------------
# flat_timing.tcl        Flat timing of the whole hierarchy, one corner
# ------------------------------------------------------------------------------
# Run in sta from the project root. tools/flat_timing.py sets the environment
# and runs one session for each corner and mode.

proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

set corner       [setting FLAT_CORNER]
set SIGNOFF_MODE [setting SIGNOFF_MODE]
set top_netlist  [existing [setting FLAT_TOP_NETLIST]]
set part_netlist [existing [setting FLAT_PART_NETLIST]]
set parasitics   [setting FLAT_PARASITICS]
set revision     [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "base"}]
set partitions   {u_part0 u_part1 u_part2 u_part3}

if {$corner ni {SS FF}} {
    fail "corner $corner, expected SS or FF"
}
if {$SIGNOFF_MODE ni {func shift}} {
    fail "mode $SIGNOFF_MODE, expected func or shift"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Every flavour is read, because repair may bring SLVT cells in. The sequential
# files are the copies that flat_timing.py writes. The SRAM views
# are typical only and serve both corners. They come after the cells, whose
# first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [existing $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz]
    }
    read_liberty [existing [setting FLAT_SEQUENTIAL_DIR]/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
read_liberty [existing views/sram2p_128x64_bm.lib]
read_liberty [existing $lib_dir/fakeram_256x128.lib]
read_liberty [existing $lib_dir/fakeram_256x64.lib]

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design galeras]} {
    fail "galeras does not link"
}

# A cell without Liberty becomes a black box at link. Taps, fill and decap have
# no pins and no Liberty, so they are counted apart.
set physical 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    if {[get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $instance]] == 0} {
        incr physical
    } else {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked] > 0} {
    fail "[llength $unlinked] instances without a Liberty cell: [join [lrange $unlinked 0 9] {, }]"
}
foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
        fail "$partition is not linked to the partition netlist"
    }
}
puts "FLAT netlists $top_netlist and $part_netlist, [llength [get_cells -hierarchical *]] instances, $physical physical-only"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {$parasitics eq "none"} {
    puts "FLAT parasitics none: wires are not timed"
} else {
    set top_spef  [existing [setting FLAT_TOP_SPEF]]
    set part_spef [existing [setting FLAT_PART_SPEF]]
    if {![read_spef $top_spef]} {
        fail "read_spef $top_spef"
    }
    foreach partition $partitions {
        if {![read_spef -path $partition $part_spef]} {
            fail "read_spef -path $partition $part_spef"
        }
    }
    puts "FLAT parasitics $top_spef, and $part_spef on each partition"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) ? 0 : 1}]

# The top's port budgets count from the mean clock arrival of its own
# registers, and sign-off leaves the partitions and SRAMs out of that mean.
# Flat, their flops would be counted too and move the reference register (by
# 14 ps at SS), so they are hidden while the top's constraints are read.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found [::sta::flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set kept {}
    foreach pin $found {
        set instance [$pin instance]
        if {[regexp {^u_part[0-3]/} [get_full_name $instance]] \
                || [string match fakeram* [get_property $instance ref_name]]} {
            continue
        }
        lappend kept $pin
    }
    return $kept
}
read_sdc [existing constraints/galeras.sdc]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# The partition's own constraints derate its banks by 10% (typical-only view).
# The top's constraints never name them, so the derate is set again here.
set bank_cells [get_lib_cells */sram2p_128x64_bm]
set_timing_derate -early 0.90 -cell_delay $bank_cells
set_timing_derate -late  1.10 -cell_delay $bank_cells

puts "FLAT $revision revision, mode $SIGNOFF_MODE, corner $corner, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
puts [format "FLAT RESULT mode %s corner %s setup %.1f hold %.1f tns %.1f" $SIGNOFF_MODE $corner $setup $hold $tns]
