# =============================================================================
# Makefile: physical flow, models and checks of the map-page cache
# =============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow

# The platform overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
BANK = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mpc_bank/config.mk
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mpc_top/config.mk

BANK_RESULTS = $(WORK_HOME)/results/asap7/mpc_bank/base

.PHONY: all bank-synth bank-floorplan bank-global-place bank-place bank-timing \
        bank-cts bank-image bank-abstract top-synth top-floorplan top-place top-timing top-image \
        model ci clean

all: top-place

# -----------------------------------------------------------------------------
# Bank partition
# -----------------------------------------------------------------------------
bank-synth:
	$(BANK) synth

bank-floorplan:
	$(BANK) floorplan

bank-global-place:
	$(BANK) $(BANK_RESULTS)/3_3_place_gp.odb

bank-place:
	$(BANK) place

bank-cts:
	$(BANK) cts

bank-timing:
	$(BANK) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

bank-image:
	QT_QPA_PLATFORM=offscreen $(BANK) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image LAYOUT_IMAGE=$(CURDIR)/runs/mpc_bank_placed.png

# One corner a session, so that each view gets its own clock-to-output. The
# views come from the bank after its clock tree, since a placed bank with an
# unbuffered clock gives the timing model several ns of clock tree delay.
ABSTRACT_SOURCE ?= 4_cts
# The top reads its own copy, so that a bank run in progress leaves it alone.
bank-abstract:
	$(BANK) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
	$(BANK) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast
	mkdir -p $(WORK_HOME)/views
	cp $(addprefix $(BANK_RESULTS)/,mpc_bank.lef mpc_bank_slow.lib mpc_bank_fast.lib) $(WORK_HOME)/views/

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
top-synth:
	$(TOP) synth

top-floorplan:
	$(TOP) floorplan

top-place:
	$(TOP) place

top-timing:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

top-image:
	QT_QPA_PLATFORM=offscreen $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image LAYOUT_IMAGE=$(CURDIR)/runs/mpc_top_placed.png

# -----------------------------------------------------------------------------
# Models and continuous integration
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model

ci: bank-global-place

clean:
	rm -rf $(WORK_HOME)
