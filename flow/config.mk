# ============================================================================
# config.mk
# Flow settings for the ldg_chip layout
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = ihp-sg13g2
export DESIGN_NAME        = ldg_chip
export DESIGN_NICKNAME    = ldg_chip
export PROJECT_DIR       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR           = $(PROJECT_DIR)/flow

# The file list comes from design.json through the project Makefile.
export VERILOG_FILES     ?= $(LDG_RTL_FILES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export SDC_PROJECT        = $(SDC_FILE)
export LDG_SCAN_FREE      = 1
# Wire and via RC of every stage, fitted to the routed chip's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

export NUM_CORES          = 8

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
SRAM_DIR                  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS               = RM_IHPSG13_1P_256x64_c2_bm_bist \
                            RM_IHPSG13_1P_64x64_c2_bm_bist \
                            RM_IHPSG13_1P_256x32_c2_bm_bist \
                            RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS   += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS    += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The SRAMs ship their fast view at -55 C only; it stands in for the -40 C corner.
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS    = $(ADDITIONAL_TYP_LIBS)

export CORNERS            = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
# flow/synth.tcl runs the area script with a delay target for map.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
# 5.9 ns of logic per stage at the slow corner, scaled to the typical library
export ABC_CLOCK_PERIOD_IN_PS = 3900
export DONT_USE_CELLS    += sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
export CLOCK_GATE_CELL    = sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Floorplan and pads
# ----------------------------------------------------------------------------
export START_UTILIZATION  = 52
# Fixed at RTL freeze from the frozen netlist at 52% (1,686.72 x 1,689.66 um
# core, 2,454 um die)
export LDG_CORE_SIDE     ?= 1686.70
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pads.tcl
export DONT_BUFFER_PORTS  = 1
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ----------------------------------------------------------------------------
# Macros, grid and scan
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 40 40
# No cells in the 20 um of rows between the halos of a pin-to-pin pair
# (flow/macros.tcl)
export LDG_CHANNEL_BLOCK  ?= 1
export POST_TAPCELL_TCL   = $(FLOW_DIR)/tapcell_post.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export PRE_PDN_TCL        = $(FLOW_DIR)/scan_replace.tcl
export SCAN_CHAINS        = 4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# 0.62 packed the correlator into the channels between the memories, where
# detailed routing then met most of its markers (runs/global_route.rst).
export PLACE_DENSITY      = 0.58
# Timing-driven placement aborts in the resizer's slack estimate (an
# out-of-range index in OpenSTA's required-time search, run t1), so placement
# is driven by wire length and routability, and timing is repaired after it.
export GPL_TIMING_DRIVEN  = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_diodes.tcl
# A leaf gate of drive 1 holds the 150 ps clock-pin slew limit at the typical
# corner with up to three flops. With six, 1,036 of 8,524 clk pins were over
# it after the tree (runs/clock_tree.rst).
export LEAF_GATE_FLOPS    = 3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE   = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE   = 400
# CTS_ARGS replaces the three settings above, so they are repeated in it. The
# tree is built to the clock pins themselves, macros and leaf gates included,
# because the skew limit is measured there.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets \
                            -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                            -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                            -distance_between_buffers $(CTS_BUF_DISTANCE) -no_insertion_delay
export PRE_CTS_TCL        = $(FLOW_DIR)/clock_leaves.tcl
# Tree cells out of the memory channels, and leaf-gate copies at flops over
# 50 um from their gate (runs/clock_tree.rst, "Tree cells at the channel
# ends"): 19 clock pins over 150 ps at global route against 93.
export LDG_STRIP_ENDS     ?= 1
# LDG_TEST_BALANCE=1 brings the ring and TDM branches into the functional
# window in test mode with delay cells (flow/cts.tcl); off since run sign16,
# whose capture-mode port skew it broke.
export LDG_TEST_BALANCE   ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(FLOW_DIR)/cts.tcl
# Run sign2 met hold with 0.05 ns of margin after the tree and missed it by
# 0.127 ns routed at the memories' data inputs, so the tree stage keeps more.
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.0
# Routed wires load the drivers more than the estimates do (run sign4c: 9
# pins up to 22% over their capacitance limit), so the design-rule repairs
# keep a fifth of each limit in hand.
export CAP_MARGIN         = 20
export SLEW_MARGIN        = 20

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_start.tcl
# LDG_GRT_REPAIR=0 leaves out the repair on global-route parasitics (run
# sign3b). LDG_GRT_HOLD=1 repairs hold there too, to LDG_GRT_HOLD_MARGIN ns.
LDG_GRT_REPAIR ?= 1
ifeq ($(LDG_GRT_REPAIR),1)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
endif
# LDG_GRT_TIMING=1 routes globally with the slack of the nets in view: the
# worst 10% of nets are critical, and those go on the layers of least
# resistance (-critical_nets_percentage 10 -resistance_aware), in the first
# route and in each repair round's reroute. On run sign8's tree, three rounds
# ended at -0.053 ns with it and -0.139 ns without, the first reroute at
# -1.876 ns and -7.3 ns TNS against -2.381 and -55.2 ns (trial t20,
# runs/global_route.rst "Timing-driven global route").
export LDG_GRT_TIMING ?= 1
export LDG_GRT_HOLD        ?= 1
export LDG_GRT_HOLD_MARGIN ?= 0.10
# Setup slack that the hold repair on the guides leaves to the reroute (ns)
export LDG_GRT_HOLD_SETUP_MARGIN ?= 0.3
# LDG_GRT_LONG_NET (um) puts a buffer beside each drive-1 logic gate whose net
# spans more than that many um (half perimeter of its pins), in each round on
# the guides ahead of the design-rule repair (flow/grt_repair.tcl). 0 leaves
# it out. On run sign11, 487 such gates drove over 250 um of routed wire, and
# a reroute of one of them in the routed ECO cost up to 0.6 ns
# (runs/signoff_run.rst, "Run sign12"). Run sign13 used 250 um (581 nets):
# its routed ECO went from -0.262 ns to -0.046 ns in round 1 and -0.025 ns in
# round 2, against run sign11's -0.229, -0.289 and -0.126 ns without it
# (runs/signoff_run.rst, "Run sign13").
export LDG_GRT_LONG_NET ?= 250
# LDG_GRT_KEEP_REGISTERS=1 keeps every register at its size through the
# repair on the guides, so that the legalizer does not move it away from its
# leaf gate (flow/grt_repair.tcl).
export LDG_GRT_KEEP_REGISTERS ?= 1
# LDG_GRT_MAX_MOVE (um): a cell that a round's legalization moves farther is
# taken back (flow/grt_repair.tcl, ldg_grt_undo_far); a new delay cell with
# LDG_GRT_FAR_SLACK ns of setup slack or more through it stays; 0 leaves
# this out. It is off: with it at 60, round 2's design-rule repair stopped
# with a segmentation fault in the timing network after round 1 had taken
# 416 buffers out through the database (run sign27).
export LDG_GRT_MAX_MOVE ?= 0
export LDG_GRT_FAR_SLACK ?= 1.0
export SKIP_REPORT_METRICS = 1
export USE_FILL           = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl
