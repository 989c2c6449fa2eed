# L-shaped floorplan: the notch, then scan flops in place of the plain ones

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(XPIC_NOTCH) notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set core [$block getCoreArea]
set margin_x [$core xMin]
set margin_y [$core yMin]

# no rows in the notch or its margin
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y + $margin_y} continue
    set site [$row getSite]
    set width [$site getWidth]
    set start [expr {$notch_x + $margin_x}]
    set sites [expr {([$box xMax] - $start) / $width}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $width
}

# hard placement blockage and routing obstructions on every layer of ours
odb::dbBlockage_create $block 0 0 $notch_x $notch_y

# The pins of the notch's edges have their outer edges on the outline, on Metal3 at the east edge and
# Metal4 at the north edge (pins.tcl). Those two layers' obstructions end one minimum spacing short of
# that edge, so that a pin stands exactly a spacing clear of them and no wire can pass the outline.
# The other layers and edges keep the whole notch.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set east $notch_x
    set north $notch_y
    if {$name eq "Metal3"} {
        set east [expr {$notch_x - [$layer getSpacing]}]
    } elseif {$name eq "Metal4"} {
        set north [expr {$notch_y - [$layer getSpacing]}]
    }
    odb::dbObstruction_create $block $layer 0 0 $east $north
}

# Keep-out at the notch's inner corner, for placement only. Some 300 nets join the arm west of the
# corner to the leg, and placement drew their ends against the notch's edges, so that all of them
# turned the corner in its first few gcells. place_finish.tcl lifts the keep-out after detailed
# placement, so that the clock tree and the repairs see no blockage and find the corner empty.
set corner_x [expr {$notch_x / double($dbu)}]
set corner_y [expr {$notch_y / double($dbu)}]
create_blockage -region [list [expr {$corner_x - 60}] [expr {$corner_y - 240}] [expr {$corner_x + 160}] \
    [expr {$corner_y + 40}]]

# Scan flops. Each plain flop becomes its scan twin under the same name, with SCE on scan_en and SCD
# left open until the chains are stitched after global placement. This must come before the power
# grid, because the swap fails once the grid is built.
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set twin [$db findMaster [dict get $twins $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "floorplan.tcl: swapped $swapped flops for scan flops"
if {!$swapped} {
    error "floorplan.tcl: no flop to swap"
}
