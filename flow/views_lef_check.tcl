# The block's LEF read back against the netlist's ports and the L-shaped outline

foreach lef $::env(XPIC_KIT_LEFS) {
    read_lef $lef
}
read_verilog $::env(XPIC_NETLIST)
link_design xpic
read_lef -library $::env(XPIC_VIEW_LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster xpic]
if {$master eq "NULL"} {
    error "views_lef_check: $::env(XPIC_VIEW_LEF) defines no macro xpic"
}
set dbu [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
lassign $::env(XPIC_NOTCH) notch_width notch_height
set notch_width [expr {round($notch_width * $dbu)}]
set notch_height [expr {round($notch_height * $dbu)}]
set l_area [expr {double($width) * $height - double($notch_width) * $notch_height}]
set problems {}

# ports against pins
set ports {}
foreach port [$block getBTerms] {
    dict set ports [$port getName] [$port getIoType]
}
set signal_pins 0
foreach pin [$master getMTerms] {
    set name [$pin getName]
    if {[$pin getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {![dict exists $ports $name]} {
        lappend problems "pin $name of the LEF is no port of the netlist"
    } elseif {[dict get $ports $name] ne [$pin getIoType]} {
        lappend problems "pin $name is [$pin getIoType] in the LEF and [dict get $ports $name] in the netlist"
    }
}
dict for {name direction} $ports {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend problems "port $name of the netlist has no pin in the LEF"
    }
}

# Signal pins sit with their outer edge on the outline, the L's notch edges included, on Metal3 at an
# upright edge and on Metal4 at a level one. A pin found within reach of an edge but short of it is
# reported with its inset, and the pin's own strip must be free of obstructions on its layer.
set reach [expr {round(2.0 * $dbu)}]
proc access_strip {box width height notch_width notch_height reach} {
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {$x0 <= $reach && $y0 >= $notch_height} { return [list Metal3 $x0 0 $y0 $x1 $y1] }
    if {$x1 >= $width - $reach} { return [list Metal3 [expr {$width - $x1}] $x0 $y0 $width $y1] }
    if {abs($x0 - $notch_width) <= $reach && $y1 <= $notch_height} {
        return [list Metal3 [expr {$x0 - $notch_width}] $notch_width $y0 $x1 $y1]
    }
    if {$y1 >= $height - $reach} { return [list Metal4 [expr {$height - $y1}] $x0 $y0 $x1 $height] }
    if {$y0 <= $reach && $x0 >= $notch_width} { return [list Metal4 $y0 $x0 0 $x1 $y1] }
    if {abs($y0 - $notch_height) <= $reach && $x1 <= $notch_width} {
        return [list Metal4 [expr {$y0 - $notch_height}] $x0 $notch_height $x1 $y1]
    }
    return ""
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# area of a box inside the L
proc clipped_area {x0 y0 x1 y1 width height notch_width notch_height} {
    set area 0.0
    foreach {lx0 ly0 lx1 ly1} [list 0 $notch_height $width $height $notch_width 0 $width $notch_height] {
        set dx [expr {min($x1, $lx1) - max($x0, $lx0)}]
        set dy [expr {min($y1, $ly1) - max($y0, $ly0)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy}] }
    }
    return $area
}

# pin shapes, and the area of the L within a pitch of them, by layer
set cut_out {}
set strips {}
foreach pin [$master getMTerms] {
    set name [$pin getName]
    set power [expr {[$pin getSigType] in {POWER GROUND}}]
    set shapes 0
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set grow [[$box getTechLayer] getPitch]
            set area [clipped_area [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] $width $height $notch_width $notch_height]
            dict set cut_out $layer [expr {[dict exists $cut_out $layer] ? [dict get $cut_out $layer] + $area : $area}]
            if {$power} {
                if {$layer ne "TopMetal1"} {
                    lappend problems "power pin $name has a shape on $layer"
                }
                continue
            }
            set strip [access_strip $box $width $height $notch_width $notch_height $reach]
            if {$strip eq ""} {
                lappend problems "pin $name is not on the outline"
            } elseif {[lindex $strip 0] ne $layer} {
                lappend problems "pin $name is on $layer, and its edge takes [lindex $strip 0]"
            } elseif {[lindex $strip 1] != 0} {
                lappend problems [format "pin %s stands %.3f um inside the outline" $name \
                    [expr {[lindex $strip 1] / double($dbu)}]]
            } else {
                lappend strips $name [lreplace $strip 1 1]
            }
        }
    }
    if {!$shapes} {
        lappend problems "pin $name has no shape"
    }
}
foreach name {VDD VSS} type {POWER GROUND} {
    set pin [$master findMTerm $name]
    if {$pin eq "NULL" || [$pin getSigType] ne $type} {
        lappend problems "no $type pin $name"
    }
}

# obstructions: none in the notch, on TopMetal2 or over a pin's way in
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] < $notch_width && [$box yMin] < $notch_height} {
        lappend problems "an obstruction on $layer reaches into the notch"
    }
    if {$layer eq "TopMetal2"} {
        lappend problems "an obstruction on TopMetal2, which the chip routes over the block"
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
    foreach {name strip} $strips {
        if {[lindex $strip 0] eq $layer && [overlaps $box {*}[lrange $strip 1 end]]} {
            lappend problems "an obstruction on $layer covers pin $name or its way in from the outline"
        }
    }
}

# and everywhere else over the L on the layers in use, which sum to the L with the pins' cut-outs
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set obstructed [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
    set cut [expr {[dict exists $cut_out $layer] ? [dict get $cut_out $layer] : 0.0}]
    set share [expr {($obstructed + $cut) / $l_area}]
    puts [format "views_lef_check: %-9s obstructed over %5.1f%% of the L, pins and their pitch %4.1f%%" \
        $layer [expr {100 * $obstructed / $l_area}] [expr {100 * $cut / $l_area}]]
    if {abs($share - 1.0) > 0.001} {
        lappend problems [format "obstructions on %s and the pins' cut-outs make %.1f%% of the L" \
            $layer [expr {100 * $share}]]
    }
}

foreach problem $problems {
    puts "views_lef_check: $problem"
}
if {[llength $problems]} {
    puts "views_lef_check: FAIL, [llength $problems] problems"
    exit 1
}
puts "views_lef_check: [dict size $ports] ports match $signal_pins pins on the outline,\
    VDD and VSS on TopMetal1, obstructions over the L only"
