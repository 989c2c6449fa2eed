# Global routing capacity by layer. Placement keeps the flat adjustment of fastroute.tcl. The
# crossing at the notch's inner corner and the pin edge of tap_hv overflowed at 0.65 on Metal2 and 0.5
# on Metal3, and 0.3 left six gcell edges one track over, all with free tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
