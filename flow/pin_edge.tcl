# SRAM read registers to the pin edge. Each register that takes a DOUT pin straight is moved to the
# first row beyond the halo, in line with its pin, so that the wire is paid after the register and
# not on the read path, which starts 5.6 ns late at the slow corner. Detailed placement legalizes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(XPIC_HALO) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    if {$pins_down} {
        set rows [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
    } else {
        set rows [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
    }
    set y [expr {[$core yMin] + $rows * $row_height}]
    foreach iterm [$inst getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
            set flop [$load getInst]
            if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
            $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
puts "pin_edge.tcl: $moved SRAM read registers moved to their pin edges"
