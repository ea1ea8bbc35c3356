# =============================================================================
# config.mk: ORFS settings for the top with four hardened banks
# =============================================================================

# The register file view is read too, because the bank RTL that gives the
# block its ports refers to it.
SRAM_MASTERS = fakeram7_256x32 fakeram_256x64 fakeregfile_32x46
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = mpc_top
export DESIGN_NICKNAME = mpc_top

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The bank is a hardened block here. Its RTL is left out and synthesis takes
# its Liberty view, which keeps the instances free of parameters.
export VERILOG_FILES    = $(filter-out $(RTL_DIR)/mpc_bank%.sv,$(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE        ?= $(SDC_DIR)/mpc_top.sdc
export MPC_SDC_FILE     = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Bank views
# -----------------------------------------------------------------------------
# Written by make bank-abstract
export BANK_VIEWS      ?= $(WORK_HOME)/views
export ADDITIONAL_LEFS += $(BANK_VIEWS)/mpc_bank.lef
export ADDITIONAL_LIBS += $(BANK_VIEWS)/mpc_bank_slow.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BANK_VIEWS)/mpc_bank_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(BANK_VIEWS)/mpc_bank_fast.lib
export ADDITIONAL_GDS   = $(BANK_VIEWS)/mpc_bank.gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Four banks in a 2x2 array above a strip for the top logic and its SRAMs
export TOP_STRIP   = 50
export TOP_CHANNEL = 12
export TOP_MARGIN  = 4
TOP_WIDTH  = $(call calc,2 * $(BANK_WIDTH) + $(TOP_CHANNEL) + 2 * $(TOP_MARGIN))
TOP_HEIGHT = $(call calc,$(TOP_STRIP) + 2 * $(BANK_HEIGHT) + $(TOP_CHANNEL) + $(TOP_MARGIN))
CORE_INSET = 0.54

export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(call calc,$(TOP_WIDTH) - $(CORE_INSET)) $(call calc,$(TOP_HEIGHT) - $(CORE_INSET))

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/top_pins.tcl
# The clock port is fixed at the middle of the south edge by the pin
# script, and the pin placer keeps a micron clear on either side of it.
export PLACE_PINS_ARGS     = -exclude bottom:$(call calc,$(TOP_WIDTH) / 2 - 1)-$(call calc,$(TOP_WIDTH) / 2 + 1)
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export TOP_SRAM_CHANNEL    = 8
export TOP_SRAM_SETBACK    = 12
export BUMP_PITCH          = 50

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every bank input is driven by a repeater of the bank's assumed port driver,
# placed just outside its pin before the placement repair
# (top_bank_repeaters.tcl).
export BANK_REPEATER        = BUFx4
export BANK_REPEATER_OFFSET = 1.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The banks and the divider's clock gate come off the register tree. The
# banks get an H-tree of their own in the channels, and the register tree
# is delayed at its root to meet the bank registers, behind the insertion of
# the bank's slow view (top_post_cts.tcl). The builder's own insertion delay
# handling is off, because it clocked the banks late. Without -apply_ndr
# none the repair after the tree stops with ODB-0445.
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL         = $(FLOW_SCRIPTS)/top_post_cts.tcl
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
export BANK_MASTERS         = mpc_bank
export BANK_CLOCK_PIN       = clk
export CFG_CLOCK_GATE       = u_cfg_clock_gate.u_cell
export TOP_CLOCK_BUFFER     = BUFx24
# An SRAM clock buffer is hung only on nets whose driver is within 60 um of
# it, the span of the bank branch (post_cts.tcl).
export SRAM_CLOCK_SPAN      = 60

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global routing is the project's own step (make top-route, see the
# script). FastRoute takes the banks' M6 obstruction as a block of M7 too
# while M7 is its top layer, so the step names M8 as the top layer with no
# capacity. That took the overflow over the south banks from 47,995 (top_06)
# to 7, and the router's first pass from 116,320 violations to 8,786
# (top_08). Its second pass left 1,274, and after five 52 were left
# (top_09), the later passes taking a few minutes each. The router now runs
# until no violation is left, or at most 20 passes. With the repair after
# global routing, sign-off's worst setup went from -189.2 to -108.5 ps and
# the slew misses from 243 to 71 pins (top_10).
export DETAILED_ROUTE_END_ITERATION ?= 20

# The ECO stage's incremental global routing names M8 in the same way.
export ECO_GRT_TOP_LAYER = M8

# The banks' obstructed layers get no global routing capacity
# (block_keepout.tcl).
export KEEPOUT_MASTERS = mpc_bank

# Slew at a register's clock pin over which the ECO buffers that pin. The
# specification allows 60 ps at TT. The ECO reads SS and FF, where the two
# pins over the limit at TT in top_14 read 87 and 110 ps. At 55 ps the ECO
# also buffered u_response_merge.pending[4] (58.7 ps, within the limit at
# TT), already the top's latest register, and its clock came 38.9 ps later
# still (733.0 ps at SS in top_16, 694.1 ps in top_14).
export ECO_CLOCK_SLEW_LIMIT = 70

# Register clock pins over ECO_CLOCK_MOVE_LIMIT at SS on the extraction move
# to the nearest leaf of their branch within ECO_CLOCK_MOVE_REACH (um, from
# the leaf's driver) whose registers are clocked within ECO_CLOCK_MOVE_SKEW
# (ps) of the pin's own leaf and which drives fewer than
# ECO_CLOCK_MOVE_LOADS loads (eco_clock.tcl). On top_28 the four pins of
# u_distributor's port registers read 72.4 ps at SS and 67.8 ps at TT in
# sign-off, and the next pins 58.6 ps at SS, within the limit at TT.
export ECO_CLOCK_MOVE_LIMIT = 62
export ECO_CLOCK_MOVE_REACH = 40
export ECO_CLOCK_MOVE_SKEW  = 15
export ECO_CLOCK_MOVE_LOADS = 30

# Resets whose synchronizers get delay cells in the fast-corner session
# (eco_fast.tcl). The flow's constraints cut cfg_rst_n's hold, which the
# two-corner sessions misread, and sign-off's test modes found it missed by
# up to 36.7 ps at SS (top_16).
export ECO_RESET_PORTS = cfg_rst_n

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
export SCAN_CHAINS         = 32
export SCAN_EXCLUDE        = *stage1* u_tap.*
export SCAN_EXCLUDE_CLOCKS = tck

# Chains step from the core clock to the configuration clock through a latch
export SCAN_LOCKUP_CLOCKS  = cfg_clk
