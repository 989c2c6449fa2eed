# SRAM placement from the data flow, by instance name (tap_hh, or the RAM of u_lane_hh)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $::env(XPIC_NOTCH) notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set halo [expr {round($::env(XPIC_HALO) * $dbu)}]
set west [$core xMin]
set south [$core yMin]
set east [$core xMax]
set north [$core yMax]
set margin_y $south

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach role {tap_hh tap_hv tap_vh tap_vv hist_h hist_v} {
        set unit [string map {tap_ lane_} $role]
        if {[string match "*${role}*" [$inst getName]] || [string match "*u_${unit}.*" [$inst getName]]} {
            if {[dict exists $macros $role]} {
                error "macros.tcl: both [[dict get $macros $role] getName] and [$inst getName] match $role"
            }
            dict set macros $role $inst
        }
    }
}
if {[dict size $macros] != 6} {
    error "macros.tcl: found [dict keys $macros] of the six SRAMs"
}
set master [[dict get $macros tap_hh] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Macro origins stay on the cell grid, 0.48 um across and 0.42 um up.
set grid_x [expr {round(0.48 * $dbu)}]
set grid_y [expr {round(0.42 * $dbu)}]
proc down {value grid} { expr {($value / $grid) * $grid} }
proc up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }

# H column: tap_hh flush north-west, pins down; tap_vh mirrored on the notch's north edge, pins up
set arm [expr {$notch_y + $margin_y}]
set place(tap_hh) [list [up $west $grid_x] [down [expr {$north - $height}] $grid_y] R0]
set place(tap_vh) [list [up $west $grid_x] [up $arm $grid_y] MX]

# V column, the H column turned about the notch corner: tap_vv flush south-east, pins up; tap_hv
# above it, pins down, with the same lane band between them
set band [expr {[lindex $place(tap_hh) 1] - [lindex $place(tap_vh) 1] - $height}]
set leg_x [down [expr {$east - $width}] $grid_x]
set place(tap_vv) [list $leg_x [up $south $grid_y] MX]
set place(tap_hv) [list $leg_x [up [expr {$south + $height + $band}] $grid_y] R0]

# hub: hist_h on the north edge at its west end, pins down; hist_v flush east just above the leg, pins up
set place(hist_h) [list [up [expr {$notch_x + $west}] $grid_x] [lindex $place(tap_hh) 1] R0]
set above_leg [expr {[lindex $place(tap_hv) 1] + $height + 2 * $halo}]
set place(hist_v) [list $leg_x [up [expr {max($above_leg, $arm)}] $grid_y] MX]

dict for {role inst} $macros {
    lassign $place($role) x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts [format "macros.tcl: %-6s %-40s %9.3f %9.3f %s" $role [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}
