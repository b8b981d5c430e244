# ==============================================================================
# config.mk                    Place-and-route settings of the block
# ==============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = tfm_top
export DESIGN_NICKNAME = tfm
export PLATFORM        = ihp-sg13g2

MACRO_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_LIBS = $(PLATFORM_DIR)/lib/$(MACRO_NAME)

# ------------------------------------------------------------------------------
# Netlist, constraints and corners
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/tfm/synth/synth.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/flow.sdc
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_LIBS)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_LIBS)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# Scan flops come in only through the scan swap, never through repair
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cells plus macros over the core at placement. The scan twins are counted
# exactly, ties and placement buffers as a share measured in the last run
export TFM_UTILIZATION  = 0.53
export TFM_PLACE_GROWTH = 0.15
export TFM_ASPECT       = 2.0
export TFM_DIE_MARGIN   = 11.34

# Keep-out of 14 sites beside and two rows above and below each macro
export MACRO_PLACE_HALO = 6.72 7.56

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/pin_registers.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_pins.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree, repair and routing (later stages)
# ------------------------------------------------------------------------------

export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export HOLD_SLACK_MARGIN = 0.1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
