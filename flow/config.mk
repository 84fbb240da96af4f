# ----------------------------------------------------------------------------
# config.mk   Layout settings for mantis_chip by stage
# ----------------------------------------------------------------------------

export DESIGN_NAME     = mantis_chip
export DESIGN_NICKNAME = mantis_chip
export PLATFORM        = ihp-sg13g2

# Paths from the project's root, which every step runs in
export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow
export SRAM_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export NUM_CORES      ?= 8
export OR_SEED         = 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The netlist comes from the project's synthesis step (SYNTH_NETLIST_FILES).
# The layout's SDC leaves scan_en and bist_en free, so that repair sees the
# chains and the BIST ports as well as the functional paths.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC        = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export BUFFER_MACRO    = RM_IHPSG13_1P_1024x64_c2_bm_bist
export WINDOW_MACRO    = RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS      += $(PLATFORM_DIR)/lef/$(BUFFER_MACRO).lef \
                               $(SRAM_KIT)/lef/$(WINDOW_MACRO).lef
export ADDITIONAL_SLOW_LIBS += $(PLATFORM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib \
                               $(SRAM_KIT)/lib/$(WINDOW_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(PLATFORM_DIR)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib \
                               $(SRAM_KIT)/lib/$(WINDOW_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(PLATFORM_DIR)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib \
                               $(SRAM_KIT)/lib/$(WINDOW_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       += $(PLATFORM_DIR)/gds/$(BUFFER_MACRO).gds \
                               $(SRAM_KIT)/gds/$(WINDOW_MACRO).gds

export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core from the netlist's area at 54% utilization
include $(WORK_HOME)/floorplan.mk

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/keep_cells.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export DONT_BUFFER_PORTS  = 1
export REMOVE_ABC_BUFFERS = 0

# Pad ring
export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 70

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 20 20

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl
export SKIP_REPORT_METRICS    = 1

# Pads only where the netlist has them, or repair takes input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too. A buffer distance
# of 100 um made the tree 55 levels deep (4.2 ns); without it the tree
# builder spaces buffers itself (14 levels, 3.0 ns).
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl

# Macros clocked ahead of the registers around them, in ns
export MACRO_CLOCK_LEAD       = 0.7

# Hold into the SRAMs needs margin at the slow corner
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Per-layer capacity for global routing, set again at global route since
# the floorplan's settings travel in the database
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

export POST_GLOBAL_ROUTE_TCL          = $(FLOW_SCRIPTS)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT   = 1

# Decaps go in before detailed routing; after it, plain fill only, since a
# decap added next to routed wires breaks M1.b
export DECAP_CELLS          = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
