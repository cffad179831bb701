# =============================================================================
# config.mk
# OpenROAD flow settings for hibbing_etr
# =============================================================================

ETR_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
ETR_BUILD ?= $(ETR_ROOT)/build/flow
SRAM_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS     = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME     = hibbing_etr
export DESIGN_NICKNAME = hibbing_etr
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

# -----------------------------------------------------------------------------
# Project Tcl
# -----------------------------------------------------------------------------
export ETR_ROOT
export ETR_SETUP_TCL = $(ETR_ROOT)/flow/setup.tcl
export ETR_RULES_TCL = $(ETR_BUILD)/rules/hibbing_etr_rules.tcl
export ETR_SDC       = $(ETR_ROOT)/constraints/func.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The file list comes from design.json through the project Makefile
export VERILOG_FILES         = $(ETR_VERILOG_FILES)
export SDC_FILE              = $(ETR_SDC)
export SYNTH_HDL_FRONTEND    = slang
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
# The CABAC and CAVLC tables are constant functions that Yosys reads as ROMs,
# the largest 2048 x 16, and maps to logic
export SYNTH_MEMORY_MAX_BITS = 32768

# -----------------------------------------------------------------------------
# Libraries: slow and fast corners, macros by their kit views
# -----------------------------------------------------------------------------
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_KIT)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(MACROS),$(SRAM_KIT)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_slow_1p08V_125C.lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(STDCELL_LIB)_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                         $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline of RTL freeze, a 4:1 strip at 52% starting utilization. At the
# floorplan of 4c109ee (ABC buffers removed, scan flip-flops and taps in) the
# cells take 1.028 mm2 and the eight macros 0.847 mm2, so the core needs
# 1.875 / 0.52 = 3.606 mm2. The core is 249 rows of 3.78 um by 7990 sites of
# 0.48 um (3835.20 x 941.22 um, 3.610 mm2), for 51.9%.
export DIE_AREA              = 0 0 3856 964
export CORE_AREA             = 10.08 11.34 3845.28 952.56
export MAKE_TRACKS           = $(ETR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL         = $(ETR_ROOT)/flow/layers.tcl
# Pins go in through the pad-ring hook, from the macro slots, so that the
# placer starts with them. That hook would also load the platform's pad
# views, which LOAD_ADDITIONAL_FILES = 0 keeps out.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(ETR_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL    = $(ETR_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(ETR_ROOT)/flow/macros.tcl
export PDN_TCL               = $(ETR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL          = $(ETR_ROOT)/flow/grid_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Wire and via RC by corner for every estimate from placement on, fitted
# to sign-off's extraction of a routed database by scripts/fit_parasitics.py.
# The platform's values put vias at 2 ohm against 20 and leave out the slow
# corner's 12% on capacitance. The detailed-placement stage sources the
# platform's file again after loading, so its end hook sources this one
# before it repairs.
export LAYER_PARASITICS_FILE = $(ETR_ROOT)/flow/parasitics.tcl

# Density 0.72 in a region cut the bin loop's placed TNS but overflowed at
# global route, so the flow places at 0.66
export PLACE_DENSITY         = 0.66
# repair_design keeps below Liberty's slew and capacitance limits, because
# routed wires run longer than the placement estimates. The routed database
# of 1acbd10 had 36 slew and 30 capacitance misses at sign-off with no
# margin. At 20% on both, release 1.1 read a worst load of 298.3 fF against
# 300 fF at the slow corner (place48039/X, a net that placement repaired to
# below 240 fF by its estimate), and a worst slew at 47% of the limit. The
# load margin of 30% aims at 210 fF, which the same ratio puts at 261 fF,
# 87% of the limit.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 30
# Placement regions for global placement only (x and y from and to, um). The
# loop box holds the units of the one-cycle bin recurrence and the record
# queue, between the input and record buffers, with a strip of 80 um under
# the context macros for the context store and 35 um over the neighbor
# macros for their read registers. Its cells take about 0.6 of it once
# global placement has resized them. At 0.69 the placer left the box's
# south half packed and global routing did not converge. The sequencer sits
# west of it, under the input buffer, between the front end and the loop.
export ETR_LOOP_UNITS        ?= u_bin_decoder.u_control u_bin_decoder.u_engine \
                                u_bin_decoder.u_ctx_file u_bin_decoder.u_bits u_bin_decoder.u_fifo
export ETR_LOOP_REGION       ?= 706 175 2226 735
export ETR_SEQUENCER_REGION  ?= 300 175 696 715
export ETR_FRONT_END_REGION  ?=
export PRE_GLOBAL_PLACE_TCL  = $(ETR_ROOT)/flow/loop_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ETR_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(ETR_ROOT)/flow/loop_legalize.tcl
export POST_RESIZE_TCL       = $(ETR_ROOT)/flow/macro_pins.tcl
export PRE_DETAIL_PLACE_TCL  = $(ETR_ROOT)/flow/loop_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(ETR_ROOT)/flow/placed_report.tcl
# The placement stage repairs setup against ideal clocks to the placed margin
# of 0.25 ns that the clock tree and global route eat into, plus the
# clock-tree stage's own 0.05 ns
export ETR_PLACE_SETUP_MARGIN = 0.30
export ETR_PLACE_REPAIR       ?= 1
# Repair at placement stalls on the bin loop, so it is bounded here and the
# clock-tree stage repairs against the built tree
export ETR_PLACE_REPAIR_ITERATIONS = 1000

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ETR_ROOT)/flow/clock_gates.tcl
export POST_CTS_TCL           = $(ETR_ROOT)/flow/tree.tcl
export HOLD_SLACK_MARGIN      = 0.05
# Hold uncertainty at the macro clock pins during hold repair on a global
# route. It adds 0.10 ns to the SDC's 0.05 ns, because global routing read
# the macro clock branches 0.05 to 0.13 ns early against sign-off's
# extraction of the routed database of 04ec660.
export ETR_MACRO_HOLD_UNCERTAINTY = 0.15
export SETUP_SLACK_MARGIN     = 0.05
# The hold repair on the trial global route is bounded: in the trial of the
# second 1.2 build its total slack stopped falling at the 350th iteration,
# and 170 more iterations inserted 170 buffers in 18 minutes without a
# change of worst or total slack. The global-route stage and the ECO repair
# hold again.
export ETR_CTS_HOLD_ITERATIONS = 400
# Setup margin of the repair after the hold repair (flow/clock.tcl)
export ETR_CTS_SETUP_MARGIN    = 0.30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(ETR_ROOT)/flow/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ETR_ROOT)/flow/routed_hold.tcl
# Timing repair after global routing ran 1,380 iterations at c85e810 and left
# WNS at -1.475 ns, so the routed database goes to the ECO stage instead
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired after detailed routing. The global-route stage's own
# repair legalizes the diodes against the padding rules only partly, and its
# placement check then stops the stage (DPL-0033 at c059bca, one cell).
export SKIP_ANTENNA_REPAIR     = 1
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS   = 1

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Typical views for the ECO, which repairs at every corner that sign-off times
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_typ_1p20V_25C.lib)
# Setup repair in the ECO aims at zero slack. The resizer estimates each net
# that it changes from the global route, which reads slower than sign-off's
# extraction, and on the routed 438f8a9 repair toward 0.05 ns took the worst
# slack from -0.029 to -0.172 ns by that estimate, and toward 0 to -0.009 ns.
export ETR_ECO_SETUP_MARGIN = 0.0
# A driver whose load is above this share of its Liberty limit at any
# corner takes a stronger cell of its footprint, or a buffer after it where
# none is stronger (flow/load_margin.tcl), under the requirements' 90% with
# room for the reroute of the nets that the ECO changes
export ETR_ECO_LOAD_AIM = 0.88
