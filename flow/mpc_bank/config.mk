# =============================================================================
# config.mk: ORFS settings for the bank partition
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = mpc_bank
export DESIGN_NICKNAME = mpc_bank

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Only the bank's own files, so that edits to the top do not rebuild it
BANK_WRAPPERS        = mpc_ram_256x64 mpc_regfile_32x46 mpc_clock_gate mpc_sync mpc_reset_sync
export VERILOG_FILES = $(wildcard $(RTL_DIR)/mpc_bank*.sv) \
                       $(foreach m,$(BANK_WRAPPERS),$(RTL_DIR)/$(m).sv)
export SDC_FILE     ?= $(SDC_DIR)/mpc_bank.sdc
export MPC_SDC_FILE  = $(SDC_FILE)

# The RTL default sets the engine count. FILL_ENGINES on the command line
# overrides it for sizing runs only, since the top instantiates the bank
# without an override.
ifdef FILL_ENGINES
export VERILOG_TOP_PARAMS = FILL_ENGINES $(FILL_ENGINES)
endif

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
CORE_INSET       = 0.54
export DIE_AREA  = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(call calc,$(BANK_WIDTH) - $(CORE_INSET)) $(call calc,$(BANK_HEIGHT) - $(CORE_INSET))

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/bank_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/bank_pdn.tcl

# The pins are fixed by script at the floorplan, so that the top's view does
# not move with each bank run. The flow skips its pin placer when the pins
# come from a footprint script.
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/bank_pins.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# The detailed router runs until no violation is left, or at most 20
# passes. Its first pass takes about 36 minutes on 8 threads, and the later
# ones work only where violations are left (9,178 after the first pass of
# bank_10, 871 after the second).
export DETAILED_ROUTE_END_ITERATION ?= 20

# -----------------------------------------------------------------------------
# ECO on the routed bank
# -----------------------------------------------------------------------------
# A clock buffer whose net feeds leaf buffers of late port registers gets a
# copy of cell ECO_PORT_SKEW_CLONE beside it, which takes those leaf
# buffers (eco_clock.tcl). On bank_24's tree-step database this took the
# worst port register from 53.2 to 38.9 ps off the mean at SS, and the
# latest register from 366.6 to 351.2 ps.
export ECO_PORT_SKEW_CLONE  = BUFx24_ASAP7_75t_L

# Port registers more than ECO_PORT_SKEW_TARGET (ps, late arrival at SS)
# from the mean register clock arrival move to the nearest leaf of their
# clock branch within ECO_PORT_SKEW_REACH (um) whose registers are clocked
# within ECO_PORT_SKEW_LEAF of the mean, whose worst slew at SS is under
# ECO_PORT_SKEW_SLEW and which drives fewer than ECO_PORT_SKEW_LOADS loads
# (eco_clock.tcl). Sign-off allows 55.6 ps at every corner (5% of the
# period); bank_23 read 59.2 ps at SS, with 39 port registers over. The
# target leaves 10 ps for the rerouted clock nets, and the slew bound keeps
# one more load under the 60 ps that sign-off allows at TT, as on the top.
export ECO_PORT_SKEW_TARGET = 45
export ECO_PORT_SKEW_LEAF   = 20
export ECO_PORT_SKEW_REACH  = 40
export ECO_PORT_SKEW_SLEW   = 52
export ECO_PORT_SKEW_LOADS  = 30

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Slew limit on the view's input pins: the kit's default_max_transition, the
# same at SS, TT and FF, which the buffers behind the pins carry.
export VIEW_MAX_TRANSITION = 320

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
export SCAN_CHAINS   = 8

export SCAN_EXCLUDE  = *stage1*

# SRAM clock buffers are tried on the leaf net, its input net and three nets
# above (post_cts.tcl), as bank_12 was built. With seven levels the clean
# rebuild at 256efea put the SRAM clock pins at 232.8 to 311.2 ps against a
# register mean of 318.6 ps (bank_12: 274.7 to 324.0 ps), the tree step
# inserted 396 hold buffers (bank_12: 99), and detailed placement in global
# routing failed on the hold buffers of its repair (DPL-0036).
export SRAM_CLOCK_LEVELS = 5
