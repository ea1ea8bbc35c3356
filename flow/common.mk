# =============================================================================
# common.mk: flow settings shared by the bank and the top
# =============================================================================

PROJECT_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
RTL_DIR             ?= $(PROJECT_DIR)/rtl
SDC_DIR             ?= $(PROJECT_DIR)/constraints
ASAP7_DIR           := $(FLOW_HOME)/platforms/asap7

export PLATFORM      = asap7

# Value of the arithmetic in $(1), to three decimals. The flow expands every
# variable once without arguments, so an empty $(1) gives nothing.
calc = $(if $(1),$(shell awk 'BEGIN { printf "%.3f", $(1) }'))

# -----------------------------------------------------------------------------
# Bank outline
# -----------------------------------------------------------------------------
# Both levels read these, so that the top array follows the bank outline.
export BANK_WIDTH        ?= 211.68
export BANK_HEIGHT       ?= 105.84
export BANK_KEEPOUT       = 24
export BANK_DATA_CHANNEL  = 8
export BANK_TAG_CHANNEL   = 6
export BANK_TAG_GAP       = 8

# -----------------------------------------------------------------------------
# Macro views
# -----------------------------------------------------------------------------
SRAM_MASTERS           ?= fakeram_256x64 fakeregfile_32x46
SRAM_LIBS               = $(foreach m,$(SRAM_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)
export SRAM_MASTERS
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Map at the slow corner. Adders are left to abc and the generic abc pass
# before mapping is skipped, so that abc maps the whole netlist for delay.
# The first threshold voltage named gives the flops and clock buffers.
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------
# Repair sees both corners. The SRAM views are typical only, so the same view
# serves both lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The typical corner serves only the bank's timing view for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Repair before placement works on wire-load estimates and on the unbuffered
# reset and scan nets, and timing-driven placement removes the buffers it
# sizes anyway. The synthesis buffers go at once, and repair starts placed.
export REMOVE_ABC_BUFFERS  = 1
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export SCAN_ENABLE_PORT    = scan_en
export TEST_MODE_PORT      = test_mode

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_SCRIPTS)/pre_global_place.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/post_detail_place.tcl
export PLACE_DENSITY                ?= 0.60

# Two sites of padding in global placement spread the logic under the macro
# rows, and one in detailed placement leaves M2 room between neighbours.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export SETUP_SLACK_MARGIN             = 0
export HOLD_SLACK_MARGIN              = 10
export TNS_END_PERCENT                = 100
export SKIP_REPORT_METRICS           ?= 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Setup and hold are repaired after the tree with the constraints read again,
# so the stock repair inside the tree step is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export SRAM_CLOCK_PINS        = clk rclk wclk

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl

# -----------------------------------------------------------------------------
# ECO on the routed level
# -----------------------------------------------------------------------------
# Buffer that takes the pins over the slew limit off a net (eco.tcl)
export ECO_SPLIT_BUFFER = BUFx4f_ASAP7_75t_R

# Slew in ps to which the ECO repairs, below the kit's limit of 320 ps. Its
# rerouting and sign-off's own extraction moved a loaded net's slew by a few
# ps: bank_19's net7105 (42 loads behind a BUFx8) read under the limit in the
# ECO and 323.2 ps at FF in sign-off.
export ECO_SLEW_LIMIT = 300

# Distance in um that an ECO buffer keeps from each macro and bank, beyond
# the 1 um by which the rows stop short of them (eco_sizing.tcl)
export ECO_MACRO_CLEARANCE = 2.0

# Delay cell of the fast-corner edits (eco_fast.tcl), the flow's own hold
# buffer, and the hold slack in ps that those edits leave at the fast corner
export ECO_HOLD_BUFFER      = BUFx2_ASAP7_75t_R
export ECO_FAST_HOLD_MARGIN = 5
