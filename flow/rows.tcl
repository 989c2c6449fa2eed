# Rows around the SRAMs, and the SRAMs' shared tie cells at their pin edges

set halo $::env(XPIC_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# one tie cell for each standard-cell load, as usual
foreach {cell pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib/$cell/$pin
}

# About 220 constant pins of each SRAM would get a tie cell apiece. Instead, up to eight neighbouring
# pins share one, which stands in the first row beyond the halo of the pin edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set per_tie 8
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set shared 0
set removed 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    foreach {cell pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
        set loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $iterm]
        }
        set loads [lsort -integer -index 0 $loads]
        set master [$db findMaster $cell]
        # tie-high cells one row further out, so the two kinds never meet
        set step [expr {$cell eq [lindex $::env(TIEHI_CELL_AND_PORT) 0] ? 2 : 1}]
        if {$pins_down} {
            set rows [expr {([$box yMin] - round($halo * $dbu) - [$core yMin]) / $row_height - $step}]
        } else {
            set rows [expr {([$box yMax] + round($halo * $dbu) - [$core yMin] + $row_height - 1) / $row_height + $step - 1}]
        }
        set y [expr {[$core yMin] + $rows * $row_height}]
        set tie_width [$master getWidth]
        set last_x -1
        for {set first 0} {$first < [llength $loads]} {incr first $per_tie} {
            set group [lrange $loads $first [expr {$first + $per_tie - 1}]]
            set center [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
            set x [expr {[$core xMin] + (($center - [$core xMin]) / $site_width) * $site_width}]
            if {$last_x >= 0 && $x < $last_x + $tie_width} {
                set x [expr {$last_x + $tie_width}]
            }
            set last_x $x
            set name "[$inst getName]_tie_${cell}_$first"
            set net [odb::dbNet_create $block "${name}_net"]
            set tie [odb::dbInst_create $block $master $name]
            [$tie findITerm $pin] connect $net
            foreach load $group {
                set iterm [lindex $load 1]
                set old [[$iterm getNet] getFirstOutput]
                $iterm disconnect
                $iterm connect $net
                set old_net [$old getNet]
                if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
                    odb::dbInst_destroy [$old getInst]
                    odb::dbNet_destroy $old_net
                    incr removed
                }
            }
            if {![dict exists $row_orient $y]} {
                error "rows.tcl: no row at [expr {$y / double($dbu)}] um for $name"
            }
            $tie setOrient [dict get $row_orient $y]
            $tie setLocation $x $y
            $tie setPlacementStatus FIRM
            incr shared
        }
    }
}
puts "rows.tcl: $shared shared tie cells at the SRAM pin edges in place of $removed"
