# Global routing capacity by layer. Placement keeps the flat adjustment of fastroute.tcl. The
# crossing at the notch's inner corner and the pin edge of tap_hv overflowed at 0.65 on Metal2 and 0.5
# on Metal3, and 0.3 left six gcell edges one track over, all with free tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The notch's north edge runs through gcell row 101 (gcells of 7.2 um from the origin), which keeps
# only 1.08 um of the arm. The router ran nets along that sliver into the corner gcell, whose east and
# north edges it rates by the notch's share, 2 and 9 tracks, so the corner ended over whatever the
# placement. The sliver's horizontal layers are left out. A region takes only the gcells that it
# covers whole, hence the 0.1 um.
set gcell 7.2
lassign $::env(XPIC_NOTCH) notch_x notch_y
set row [expr {floor($notch_y / $gcell) * $gcell}]
set corner [expr {floor($notch_x / $gcell) * $gcell}]
foreach layer {Metal3 Metal5} {
    set_global_routing_region_adjustment [list 0 [expr {$row - 0.1}] [expr {$corner + $gcell + 0.1}] \
        [expr {$row + $gcell + 0.1}]] -layer $layer -adjustment 1.0
}
