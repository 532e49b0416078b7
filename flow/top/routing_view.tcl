# ------------------------------------------------------------------------------
# routing_view.tcl       Partition view for the global router
# ------------------------------------------------------------------------------
# The global router closes M7 over a block whose abstract has M6 obstructions,
# though its LEF leaves M7 free, and then finds a false overflow wherever the
# scan, load and store buses cross a partition. While the global router runs,
# the partitions take a copy of their abstract without the M6 obstructions,
# and the same M6 strips go in as obstructions of the top. The real abstract
# is put back before anything is written, so the detailed router sees it.

proc use_routing_view {} {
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
    set file [open $::build_dir/galeras_part_groute.lef w]
    puts -nonewline $file $pins$obstructions
    close $file
    read_lef $::build_dir/galeras_part_groute.lef
    set ::routing_view [$db findMaster galeras_part_groute]

    # The timer needs the copy's cell at every corner, or the swap crashes it
    foreach corner {SS FF} {
        set file [open $::env(PART_VIEWS)/galeras_part_$corner.lib]
        set text [read $file]
        close $file
        regsub {library \(galeras_part_} $text "library (galeras_part_groute_" text
        regsub {cell \("galeras_part"\)} $text {cell ("galeras_part_groute")} text
        set file [open $::build_dir/galeras_part_groute_$corner.lib w]
        puts -nonewline $file $text
        close $file
        read_liberty -corner $corner $::build_dir/galeras_part_groute_$corner.lib
    }

    set strips {}
    foreach box [$partition getObstructions] {
        if {[$box getTechLayer] eq $m6} {
            lappend strips [list [$box yMin] [$box yMax]]
        }
    }
    set ::held {}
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
            lappend ::held [odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top]
        }
        $inst swapMaster $::routing_view
    }
}

proc use_partition_view {} {
    set block [ord::get_db_block]
    set partition [[ord::get_db] findMaster galeras_part]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $::routing_view} {
            $inst swapMaster $partition
        }
    }
    foreach obstruction $::held {
        odb::dbObstruction_destroy $obstruction
    }
    odb::dbLib_destroy [$::routing_view getLib]
}
