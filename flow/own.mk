# Own checks

OWN_DIR := build/own
OWN_THREADS := 4
OWN_RUN = THREADS=$(OWN_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS)
FINAL_ODB ?= $(FLOW_DIR)/6_final.odb
OWN_PLACE_DB ?= $(PLACED_ODB)
OWN_FINAL_DB ?= $(FINAL_ODB)
OWN_NETLIST ?= $(SYNTH_NETLIST)
OWN_PLACE_CHECKS := outline_util pin_sides slvt_share
OWN_FINAL_CHECKS := outline_util pin_sides slvt_share hold_buffers clock_skew pin_order

# $(call own_checks,DATABASE,CHECKS) runs every check, then fails if any of them failed.
# The pin order is written next to the logs under the database's stage name.
define own_checks
	@mkdir -p $(OWN_DIR)
	@failed=""; \
	for check in $(2); do \
	    echo "$$check: checking $(1)"; \
	    OWN_DB=$(1) OWN_PIN_ORDER=$(OWN_DIR)/$(basename $(notdir $(1)))_pin_order.txt \
	        $(OWN_RUN) tests/own/$$check.tcl 2>&1 | tee $(OWN_DIR)/$(basename $(notdir $(1)))_$$check.log \
	        || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed on $(1)"
endef

own-place: $(OWN_PLACE_DB)
	$(call own_checks,$(OWN_PLACE_DB),$(OWN_PLACE_CHECKS))

own-final: $(OWN_FINAL_DB) four-state
	$(call own_checks,$(OWN_FINAL_DB),$(OWN_FINAL_CHECKS))

four-state: $(OWN_NETLIST)
	tests/own/run_four_state.sh $(OWN_NETLIST)

# Run each check on a bad input, and fail unless it reports the fault
# The placed database has no clock tree, which is the bad input for clock_skew.
OWN_FAULTS := outline_util:die_widened pin_sides:pins_moved slvt_share:slvt_swapped hold_buffers:hold_added clock_skew: pin_order:pins_swapped

own-fault: $(OWN_PLACE_DB) $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)
	@for pair in $(OWN_FAULTS); do \
	    check=$${pair%%:*}; fault=$${pair#*:}; \
	    log=$(OWN_DIR)/fault_$$check.log; \
	    echo "own-fault: $$check with $${fault:-no clock tree}, expecting FAIL"; \
	    if OWN_DB=$(OWN_PLACE_DB) OWN_FAULT=$$fault OWN_PIN_ORDER=$(OWN_DIR)/fault_pin_order.txt \
	        $(OWN_RUN) tests/own/$$check.tcl >$$log 2>&1; then \
	        echo "own-fault: $$check passed with the fault, see $$log"; exit 1; \
	    fi; \
	    grep -E "^FAIL |FAIL, no clock tree" $$log || { echo "own-fault: $$check did not report the fault, see $$log"; exit 1; }; \
	done
	@echo "own-fault: four_state with no_core_reset, expecting FAIL"
	@if OWN_FAULT=no_core_reset FOUR_STATE_DIR=$(OWN_DIR)/four_state_fault \
	    tests/own/run_four_state.sh $(OWN_NETLIST) >$(OWN_DIR)/fault_four_state.log 2>&1; then \
	    echo "own-fault: four_state passed with the fault"; exit 1; \
	fi
	@grep "unknown control output bits seen" $(OWN_DIR)/fault_four_state.log \
	    || { echo "own-fault: four_state did not report unknown outputs"; exit 1; }
	@echo "own-fault: every check failed on its bad input"

.PHONY: own-place own-final four-state own-fault
