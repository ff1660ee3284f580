# Misti-FEC on ORFS, read from the repository root

export PLATFORM = asap7
export DESIGN_NAME = misti_fec
export DESIGN_NICKNAME = misti_fec
export NUM_CORES = 8

# Sources
export SYNTH_HDL_FRONTEND = slang
export RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = constraints/flow.sdc
# The flow drops SDC_FILE after synthesis, and the constraints are read again after the tree.
export MISTI_SDC = constraints/flow.sdc

# Libraries
# The first threshold gives the flops, clock buffers, ties and taps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 2

# Floorplan
# The outline is sized from the netlist in the first hook, and the pins are placed by
# script, so the flow's own pin placer is skipped.
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export CORE_ASPECT = 1.4
export CORE_TARGET_UTILIZATION = 50
# First synthesis of the whole top: 9,812 um2 of cells, 6,554 um2 of SRAM and 176 um2 of taps
export CORE_SIZE_UM = 215.244 153.900
export CORE_MARGIN_UM = 2.16
export FOOTPRINT_TCL = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export REPLAY_CHANNEL_UM = 10.8
export RECEIVE_TOP_GAP_UM = 8.1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export M7_RESERVED_PERIOD_UM = 19.2
export PDN_TCL = flow/pdn.tcl
export BUMP_PITCH_UM = 50

# Scan
# Flops become scan flops before placement, and the chains are stitched once the flops are
# placed. Shift paths then get the same repair as the rest.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# Placement
export LAYER_PARASITICS_FILE = flow/parasitics.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The root is a BUFx12f, the trunk takes BUFx12f or BUFx8, and each leaf is a BUFx6f that
# drives at most 24 sinks within 40 um. With the builder's default sink buffer every level and
# leaf was a BUFx16f, which took 2.7 of the 7.3 mW at idle (runs/k2_closure.rst). The root
# buffer is also given to the root of every gated subtree: as a BUFx16f, one of them was the
# VSS hot spot of k2-signoff3, and a BUFx12f took idle clock power from 2.06 to 1.98 mW and
# the hold buffers from 2,880 to 2,673 on the same placement (k2-cts-f).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Clock-pin slew limit for the tree step, at the slow corner with placement parasitics
# (flow/cts_post.tcl). Sign-off's is 60 ps at the typical corner. The slow corner's clock
# slews were 1.28 times the typical ones in k2-signoff3, and after a tree repaired to 65 ps
# here the global route's estimate read up to 70.6 ps at the typical corner (k2-clk-a), so
# the limit is 55 ps (about 43 ps at the typical corner).
export CLOCK_SLEW_LIMIT_PS = 55
export HOLD_SLACK_MARGIN = 10
# Setup is repaired on estimated parasitics, which read a few ps better than the routed
# block's extraction (k2-grt2 +0.4 ps, k2-signoff2 -1.4 ps at the same endpoint). The margin
# covers that gap with room for the ECO.
export SETUP_SLACK_MARGIN = 20
# Slew and capacitance are repaired with margin, since routed nets come out longer than the
# estimate (scan nets ended 3% over the slew limit in k2-signoff2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
# Clock-pin slew is judged again on the global route (flow/grt_post.tcl). Over the clock nets
# of k2-signoff4, the routed typical-corner slew was at most 0.94 times the global route's
# slow-corner estimate, so 56 ps here keeps the routed pins under about 53 ps against
# sign-off's 60.
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl
export CLOCK_SLEW_GRT_LIMIT_PS = 56
# Its leaf copies move arrivals, and timing is repaired again in the detailed router's session
# before it routes (flow/drt_pre.tcl).
export PRE_DETAIL_ROUTE_TCL = flow/drt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export SKIP_REPORT_METRICS = 1
