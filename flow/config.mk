export DESIGN_NAME     = hawkhurst_sce
export DESIGN_NICKNAME = hawkhurst_sce
export PLATFORM        = asap7

# DESIGN
export SDC_FILE = $(DESIGN_DIR)/../constraints/hawkhurst_sce.sdc

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. The SRAMs have a
# typical view only, and it is read at both corners.
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export CORE_UTILIZATION  = 56
export CORE_ASPECT_RATIO = 1.25
export CORE_MARGIN       = 2.16
# Frozen at release 1.0's RTL freeze from the outline script's figures for
# its netlist. Chips place the macro in this outline, so it stays fixed
# (FIXED_OUTLINE) and the starting utilization follows from the cells.
export DIE_AREA          = 0 0 133.920 167.400
export CORE_AREA         = 2.160 2.160 131.760 165.240
export FIXED_OUTLINE     = 1
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# MACROS, TAPS AND GRID
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.65
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl

# CLOCK TREE
# One tree per clock on LVT buffers, with skew bounded so that the builder
# does not spend it on data paths.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 16 \
                                -sink_clustering_max_diameter 30 -repair_clock_nets -max_skew 60 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5
# Repair after the tree works on placement estimates, and routing took up to
# 20 ps from the lanes' adder chains, so repair aims that far beyond zero.
export SETUP_SLACK_MARGIN     = 20

# ROUTING
# Signals stay on M1 to M7, and clock trunks use M5 and up. M8 and M9 carry
# only the power mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_layer_rc.tcl
