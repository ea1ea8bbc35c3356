# =============================================================================
# Makefile: Murphi checks of the bank protocol
# =============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
MODELS  := mpc_messages mpc_pipeline

.PHONY: all clean counterexample
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run that fails, deadlocks or reaches the time limit fails the target.
$(BUILD)/%.result: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  tail -60 $(BUILD)/$*.log; \
	  echo "$*: FAIL (exit $$status, see $(BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	states=$$(grep -A2 "State Space Explored" $(BUILD)/$*.log | grep states | sed "s/^[[:space:]]*//"); \
	echo "$*: PASS, $$states wall $$((end - start)) s" | tee $@

# One rule switched off, for example
#   make counterexample MODEL=mpc_pipeline SWITCH=RULE_CREDIT
# passes only when the checker finds the expected counterexample. SIZES
# (for example SIZES="SLOTS=1 ENGINES=1") shrinks a model whose failure shows
# only in the liveness check, which is slow on a failing model.
counterexample: | $(BUILD)
	@test -n "$(MODEL)" -a -n "$(SWITCH)" || { echo "set MODEL and SWITCH"; exit 1; }
	sed 's/^\(  $(SWITCH): *\)true;/\1false;/' $(MODEL).m > $(BUILD)/$(MODEL).$(SWITCH).m
	grep -q "^  $(SWITCH): *false;" $(BUILD)/$(MODEL).$(SWITCH).m
	for size in $(SIZES); do \
	  name=$${size%%=*}; value=$${size#*=}; \
	  sed -i "s/^\(  $$name: *\)[0-9]*;/\1$$value;/" $(BUILD)/$(MODEL).$(SWITCH).m; \
	  grep -q "^  $$name: *$$value;" $(BUILD)/$(MODEL).$(SWITCH).m || exit 1; \
	done
	rumur --threads $(THREADS) --output $(BUILD)/$(MODEL).$(SWITCH).c $(BUILD)/$(MODEL).$(SWITCH).m
	cc -O2 -mcx16 -pthread -o $(BUILD)/$(MODEL).$(SWITCH).bin $(BUILD)/$(MODEL).$(SWITCH).c
	@timeout $(LIMIT) $(BUILD)/$(MODEL).$(SWITCH).bin > $(BUILD)/$(MODEL).$(SWITCH).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$(MODEL).$(SWITCH).log; then \
	  echo "$(MODEL) without $(SWITCH): no counterexample (exit $$status)"; \
	  exit 1; \
	fi; \
	grep -E -A2 "error trace for|violated" $(BUILD)/$(MODEL).$(SWITCH).log | grep -v "^$$" | sed -n 2p; \
	echo "trace in $(BUILD)/$(MODEL).$(SWITCH).log"

clean:
	rm -rf $(BUILD)
