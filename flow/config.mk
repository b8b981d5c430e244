# ==============================================================================
# config.mk                    Place-and-route settings of the block
# ==============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2

# Top, memory macro and outline of each level
export TFM_LEVEL ?= tfm
include $(FLOW_DIR)/level_$(TFM_LEVEL).mk

MACRO_LIBS = $(PLATFORM_DIR)/lib/$(MACRO_NAME)

# ------------------------------------------------------------------------------
# Netlist, constraints and corners
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/$(TFM_LEVEL)/synth/synth.v
export SDC_FILE             = $(PROJECT_ROOT)/$(TFM_FLOW_SDC)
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
export TFM_ASPECT      ?= 2.0
export TFM_DIE_MARGIN   = 11.34

# Macro arrangement and port edges of the level: rows of four pairs with
# the sample stream west (tfm, tfm_deep), or two columns of four pair
# stacks with the sample stream south (tfm_square)
export TFM_ARRANGEMENT ?= rows
export TFM_PIN_EDGES   ?= samples:west pixels:east ring:north test:south clock:north

# Keep-out of 14 sites beside and two rows above and below each macro
export MACRO_PLACE_HALO = 6.72 7.56

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/pin_registers.tcl

# Units that global placement keeps in the north strip, by the ring pins
export TFM_NORTH_UNITS    ?= u_ring u_config
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# TopMetal1 straps of one rail between each pair of trunks, and their width
export TFM_GRID_STRAPS      ?= 8
export TFM_GRID_STRAP_WIDTH ?= 4.0
export POST_PDN_TCL        = $(FLOW_DIR)/supply_pins.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# Timing-driven placement buffers the pair nets while the channel regions
# keep every buffer out of the channels, so timing is left to the repairs
# after the tree. The hook after global placement stitches the scan chains
# and builds the reset trees
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl

# Ties are shared after global placement and kept from repair, which gave
# every macro bit-mask pin a tie of its own (2,048 of the 2,114 ties outside
# the spares in r54). The bit-mask pins of a macro share ties in runs at its
# pin edge, and every other tied pin lies within TFM_TIE_REACH um of its tie
export PRE_RESIZE_TCL    = $(FLOW_DIR)/ties.tcl
export TFM_TIE_EDGE_PINS = A_BM A_BIST_BM
export TFM_TIE_FANOUT    = 8
export TFM_TIE_REACH     = 100

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Leaves of 8 sinks at most, as the fanout limit asks, spanning up to
# 300 um so that they fill toward eight sinks: at 100 um release 2.1's
# leaves held five on average (996 leaves). With the clock gates of release
# 2.2, spans of 200, 300 and 500 um built 1,262, 1,119 and 1,180 clk
# buffers (r65 to r67). Cells stand up to 1,000 um apart above them. No
# level takes a non-default rule, because the doubled spacing of the upper
# levels took the last tracks where the openings meet the pair channels.
# The tree is built from the placement alone, of buffers, without looking
# at the data paths or spending skew on them. Left to read the timing, it
# built 860 to 1,441 buffers in near-equal runs (r38, r39). A skew bound of
# 0.08 ns built the same tree as 0.15 ns (r61)
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 300 -distance_between_buffers 1000 \
                  -apply_ndr none -max_skew 0.15 -may_skew 0 -useful_skew 0 -no_timing -no_inverters

# The macro clock pins leave the tree before it is built and are hung on it
# afterwards, ahead of each pair's own launching registers by
# TFM_MACRO_LEAD at the slow corner and TFM_MACRO_LEAD_FAST at the fast one:
# the macro's hold of 1.05 and 0.41 ns, 0.05 ns of uncertainty and 0.1 ns
# of repair margin. The inputs then keep about 7.407 - 1.2 - 0.97 - 0.223 =
# 5.0 ns to arrive. A chain at the clk root delays the registers' tree until
# every pair can reach both leads. The branches are trimmed to 0.05 ns on
# placement estimates, and routed and extracted they move by up to
# TFM_MACRO_LEAD_TOLERANCE. Repair follows in the same hook, once the port
# budgets follow the tree. Against the mean of all clk registers, a lead of
# 1.0 ns left 0.84 to 1.16 ns slow and 0.36 to 0.52 ns fast over the
# launching registers (r54)
# Repair buffers that no bar or path needs after repair on the tree can
# come out again, one trial at a time (flow/recover_buffers.tcl). It is off:
# r70 took out 1,841 there, later repair put about 1,060 back, and the
# layout had 778 fewer placed cells for 0.1 ns less setup slack and the
# same imaging power (flow record, r55)
export TFM_RECOVER_BUFFERS      ?= 0
export PRE_CTS_TCL              = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL             = $(FLOW_DIR)/clock_macros.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export TFM_SDC                  = $(PROJECT_ROOT)/$(TFM_FLOW_SDC)
export TFM_MACRO_LEAD           = 1.2
export TFM_MACRO_LEAD_FAST      = 0.56
export TFM_MACRO_LEAD_TOLERANCE = 0.15

# Hold into the SRAM inputs needs this much at the fast corner. A session
# after the tree repairs hold in the shift mode too (TFM_SHIFT_SDC), where
# the SRAM inputs are already padded, with the smaller margin that the ECO
# round keeps on the extracted design. At 0.1 ns that session padded 97
# paths from ring_clk into the adopted configuration (r30)
export HOLD_SLACK_MARGIN     = 0.1
export TFM_SHIFT_SDC         = $(PROJECT_ROOT)/constraints/shift.sdc
export TFM_SHIFT_HOLD_MARGIN = 0.05

# The ECO on the routed database repairs setup up to this margin at the
# slow corner, on sign-off's RC corners
export TFM_ECO_SETUP_MARGIN = 0.5

# and hold up to this one in every scene. Sign-off read hold 7 ps below the
# flow's figure on r58, and the release's bar is 0.03 ns. At 0.05 ns the
# ECO put 718 hold cells on ends whose slack was already positive (r59)
export TFM_ECO_HOLD_MARGIN  = 0.04

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Global routing goes by congestion alone, since setup is met with margin
# there, and takes up to 100 rounds: timing-driven, 30 rounds ended at one
# track over in the middle opening or under a trunk, a different edge in
# each run (r45, r48)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_iter_step 5 -verbose

# Global routing ends with no overflow, and the repairs after it met no
# setup miss but buffered 54 hold ends on route estimates, which put two
# edges of the middle opening over their capacity again (r46). Hold is
# repaired on the extracted routes by the ECO round instead
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Plain fill cells only, since the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

# The final extraction takes the LEF's via resistance, as the ECO does
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_vias.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export ADDITIONAL_GDS        = $(PLATFORM_DIR)/gds/$(MACRO_NAME).gds
