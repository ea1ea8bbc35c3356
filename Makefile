# =============================================================================
# Makefile: physical flow, models and checks of the map-page cache
# =============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow

# The platform overwrites DONT_USE_CELLS, so the list is given here.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own make is not safe in parallel, and CI runs several checks
# side by side, so it always runs one target at a time.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
BANK = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mpc_bank/config.mk
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mpc_top/config.mk

BANK_RESULTS = $(WORK_HOME)/results/asap7/mpc_bank/base

.PHONY: all bank-synth bank-floorplan bank-global-place bank-place bank-cts \
        bank-cts-views bank-timing bank-image bank-abstract top-synth top-floorplan \
        top-place top-timing top-image model ci ci-bank-function ci-top-function \
        ci-layout ci-floorplan clean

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

# Tree without the hold pass, for early views of the bank
bank-cts-views:
	$(BANK) do-cts SKIP_CTS_HOLD_REPAIR=1

bank-timing:
	$(BANK) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

bank-image:
	QT_QPA_PLATFORM=offscreen $(BANK) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image LAYOUT_IMAGE=$(CURDIR)/runs/mpc_bank_placed.png

# The views come from the bank after its clock tree, since a placed bank with
# an unbuffered clock gives the timing model several ns of clock tree delay.
# They are written one corner a session, so that each gets its own
# clock-to-output, and the top reads a copy that a bank run leaves alone.
ABSTRACT_SOURCE ?= 4_cts
BANK_VIEW_LEF    = $(WORK_HOME)/views/mpc_bank.lef

bank-abstract:
	$(BANK) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
	$(BANK) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast
	mkdir -p $(WORK_HOME)/views
	cp $(addprefix $(BANK_RESULTS)/,mpc_bank.lef mpc_bank_slow.lib mpc_bank_fast.lib) $(WORK_HOME)/views/

$(BANK_VIEW_LEF):
	$(MAKE) -j 1 bank-place bank-cts-views bank-abstract

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
top-synth top-floorplan top-place: $(BANK_VIEW_LEF)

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

# The function checks of each level and the layout checks run side by side.
# The bank has no typical view yet, and signoff stops on corner TT with slow
# and fast views alone, so the top's early run sees the banks as black boxes.
CI_OUT    = build/ci
CI_JOBS  ?= 4
BANK_BASE = $(WORK_HOME)/results/asap7/mpc_bank/base
TOP_BASE  = $(WORK_HOME)/results/asap7/mpc_top/base

ci:
	$(MAKE) --no-print-directory -j 3 ci-bank-function ci-top-function ci-layout
	@echo "make ci: every step passed"

ci-bank-function:
	signoff run signoff/mpc_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/mpc_bank_function

ci-top-function:
	signoff run signoff/mpc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/mpc_top_function

ci-layout: top-synth
	signoff run signoff/mpc_bank.toml --early $(BANK_BASE)/3_3_place_gp.odb -j $(CI_JOBS) \
	  --out $(CI_OUT)/mpc_bank_early
	mkdir -p $(CI_OUT)/no_bank_views
	signoff run signoff/mpc_top.toml --early $(TOP_BASE)/1_2_yosys.v -j $(CI_JOBS) \
	  -D bank_views=$(CI_OUT)/no_bank_views --out $(CI_OUT)/mpc_top_early
	$(MAKE) --no-print-directory ci-floorplan

# Floorplan and scan targets, then the planted bad case, which must fail
ci-floorplan:
	mkdir -p $(CI_OUT)
	CHECK_LEVEL=mpc_bank CHECK_ODB=$(BANK_BASE)/3_3_place_gp.odb \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	CHECK_ODB=$(BANK_BASE)/3_3_place_gp.odb BAD_ODB=$(CI_OUT)/floorplan_bad.odb \
	  openroad -exit -no_splash tests/cases/floorplan_bad.tcl
	! CHECK_LEVEL=mpc_bank CHECK_ODB=$(CI_OUT)/floorplan_bad.odb \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(CI_OUT)/floorplan_bad.log 2>&1
	grep -q "FAIL  keepout_cells" $(CI_OUT)/floorplan_bad.log
	grep -q "FAIL  data_macros" $(CI_OUT)/floorplan_bad.log
	@echo "check_floorplan: the planted bad case fails as it should"

clean:
	rm -rf $(WORK_HOME)
