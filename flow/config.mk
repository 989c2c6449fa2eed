# OpenROAD-flow-scripts settings for xpic; the Makefile passes XPIC_ROOT, XPIC_NETLIST and the outline.

export DESIGN_NAME = xpic
export DESIGN_NICKNAME = xpic
export PLATFORM = ihp-sg13g2

export XPIC_FLOW = $(XPIC_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# synthesis
export SYNTH_NETLIST_FILES = $(XPIC_NETLIST)
export SDC_FILE = $(XPIC_ROOT)/constraints/xpic_func.sdc
export XPIC_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# corners, SRAM views included
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Scan flops replace the plain ones after the floorplan, and the clock gates are instantiated, so the
# platform's bar on sg13g2_slgcp_1 and the scan cells would only stop resizing them.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* \
    sg13g2_einvn* sg13g2_antennanp

# floorplan
export LOAD_ADDITIONAL_FILES = 0
export XPIC_HALO = 20
export MAKE_TRACKS = $(XPIC_FLOW)/tracks.tcl
export FOOTPRINT_TCL = $(XPIC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(XPIC_FLOW)/floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(XPIC_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(XPIC_HALO) $(XPIC_HALO)
export TAPCELL_TCL = $(XPIC_FLOW)/rows.tcl
export PDN_TCL = $(XPIC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(XPIC_FLOW)/floorplan_checks.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XPIC_FLOW)/scan_chains.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(XPIC_FLOW)/pin_edge.tcl
export POST_DETAIL_PLACE_TCL = $(XPIC_FLOW)/place_finish.tcl

# clock tree
# CTS_ARGS replaces the flow's own options, so the cluster size for the fanout limit of 8 and the
# buffer distance are given again here. Unbounded, the tree spent 0.84 ns of skew on setup.
# The tree's upper levels run on Metal4 and Metal5, where a buf_8 (about 0.54 kohm at the slow corner,
# 8 fF in) is best repeated every 290 um and 380 um. At the builder's least distance of 151 um (40
# rows) the tree of run 17 was 28 levels deep. Cells of drive 1 and 2 are left out, because their delay
# swings with the wire load: with them and a skew limit of 0.3 ns the routed tree had 0.46 ns of
# register skew at the slow corner, and 0.22 ns without them and with 0.15 ns. Inverters stay in the
# list, since an inverter draws half a buffer's internal power: a tree of buffers alone took the clock
# from 10.25 to 10.46 mW at full load, and with inverters it draws 9.54 mW.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 350
export CTS_MAX_SKEW = 0.15
export CTS_BUF_LIST = sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(XPIC_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XPIC_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(XPIC_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(XPIC_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(XPIC_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL = $(XPIC_ROOT)/tools/post_route.tcl

# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
