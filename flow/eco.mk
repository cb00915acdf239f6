# Hold and transition ECO revision

ECO_DIR := build/flow_eco
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_ODB := $(ECO_DIR)/5_3_eco.odb
ECO_SECOND_ODB := $(ECO_DIR)/5_4_eco.odb
ECO_THIRD_ODB := $(ECO_DIR)/5_5_eco.odb
ECO_FINAL_ODB := $(ECO_DIR)/6_final.odb
ECO_BASE_SPEF := $(FLOW_DIR)/6_final.spef
ECO_FLOW_SDC := constraints/bettong_fec.flow.sdc constraints/bettong_fec.eco.sdc
ECO_FUNC_SDC := constraints/bettong_fec.eco_func.sdc
ECO_SHIFT_SDC := constraints/bettong_fec.eco_shift.sdc

# The ECO runs on twelve threads, because most of each round is the
# detailed route, which the threads share. The detailed route takes about
# 25 GB, which left too little memory for the base revision's sign-off
# beside it in run 13, so make signoff builds the ECO revision first.
ECO_THREADS := 12

# Setup slack in ps that hold repair keeps after the first round
# The first round repairs the new hold misses wherever setup allows, and
# the later rounds repair setup, so their hold buffers must not take it back.
ECO_HOLD_SETUP_MARGIN := 2

# Stamps
# FLOW_SDC_FILES, FINAL_ODB and FINAL_SETTINGS come from flow/route.mk, so
# this file is included after it.
$(eval $(call stage_stamp,eco,flow/eco.tcl flow/common.tcl $(FLOW_SDC_FILES) constraints/bettong_fec.eco.sdc $(FINAL_ODB) $(ECO_BASE_SPEF),$(PNR_SETTINGS) eco_threads=$(ECO_THREADS)))
$(eval $(call stage_stamp,eco_second,flow/eco.tcl flow/common.tcl $(FLOW_SDC_FILES) constraints/bettong_fec.eco.sdc $(ECO_ODB) $(ECO_DIR)/5_3_eco.spef,$(PNR_SETTINGS) eco_threads=$(ECO_THREADS) hold_setup_margin=$(ECO_HOLD_SETUP_MARGIN)))
$(eval $(call stage_stamp,eco_third,flow/eco.tcl flow/eco_loop.sh flow/common.tcl $(FLOW_SDC_FILES) constraints/bettong_fec.eco.sdc $(ECO_SECOND_ODB) $(ECO_DIR)/5_4_eco.spef,$(PNR_SETTINGS) eco_threads=$(ECO_THREADS) hold_setup_margin=$(ECO_HOLD_SETUP_MARGIN)))
$(eval $(call stage_stamp,eco_final,flow/final.tcl flow/common.tcl $(FLOW_SDC_FILES) $(ECO_THIRD_ODB),$(FINAL_SETTINGS) eco_threads=$(ECO_THREADS)))

# ECO on the base revision's final database
# The base SPEF comes from the same final stage, so the ECO session needs no
# extraction of its own before repair. The folders and threads are
# overridden, because a FLOW_DIR or THREADS given on the command line would
# otherwise send the ECO to the base revision's folder.
$(ECO_ODB): private export ECO_INPUT := $(FINAL_ODB)
$(ECO_ODB): private export ECO_SPEF := $(ECO_BASE_SPEF)
$(ECO_ODB): private export ECO_OUTPUT := $(ECO_ODB)
$(ECO_ODB): private export ECO_SDC := $(ECO_FLOW_SDC)
$(ECO_ODB) $(ECO_SECOND_ODB) $(ECO_THIRD_ODB) $(ECO_FINAL_ODB): private export override FLOW_DIR := $(ECO_DIR)
$(ECO_ODB) $(ECO_SECOND_ODB) $(ECO_THIRD_ODB) $(ECO_FINAL_ODB): private export override THREADS := $(ECO_THREADS)
$(ECO_ODB) $(ECO_SECOND_ODB) $(ECO_THIRD_ODB): private export ECO_FROZEN_CLOCK := 1
$(ECO_ODB) $(ECO_SECOND_ODB) $(ECO_THIRD_ODB) $(ECO_FINAL_ODB): private override LOG_DIR := $(ECO_LOG_DIR)
$(ECO_ODB) $(ECO_SECOND_ODB) $(ECO_THIRD_ODB) $(ECO_FINAL_ODB): private override REPORT_DIR := $(ECO_REPORT_DIR)
$(ECO_ODB): $(STAMP_DIR)/eco.hash
	$(call run_stage,5_3_eco,flow/eco.tcl)

# Repair again on the first round's extraction, as the base does
$(ECO_DIR)/5_3_eco.spef: $(ECO_ODB) ;

$(ECO_SECOND_ODB): private export ECO_INPUT := $(ECO_ODB)
$(ECO_SECOND_ODB): private export ECO_SPEF := $(ECO_DIR)/5_3_eco.spef
$(ECO_SECOND_ODB): private export ECO_OUTPUT := $(ECO_SECOND_ODB)
$(ECO_SECOND_ODB): private export ECO_SDC := $(ECO_FLOW_SDC)
$(ECO_SECOND_ODB): private export ECO_HOLD_SETUP_MARGIN := $(ECO_HOLD_SETUP_MARGIN)
$(ECO_SECOND_ODB): $(STAMP_DIR)/eco_second.hash
	$(call run_stage,5_4_eco,flow/eco.tcl)

# Repair in rounds on the second round's extraction until timing is met
# In run 12 the second round's hold buffers, sized on estimated wires, left
# setup at -1.5 ps at SS once routed, and in another clean build -3.0 ps
# that only a third round cleared. flow/eco_loop.sh therefore runs rounds
# 5_5_eco_round1, 5_5_eco_round2 and on until setup, hold and slew are met,
# copies the met round to 5_5_eco.odb and 5_5_eco.spef, and stops with the
# worst setup path when a round changes nothing or the last one misses.
# Every ECO round's figures go to reports/eco_rounds.rpt. The base needs no
# third round, so only the ECO revision has one.
$(ECO_DIR)/5_4_eco.spef: $(ECO_SECOND_ODB) ;

# Rounds after the loop's first
# Each round takes about 15 minutes (911 to 995 s in run 13), and in run 13
# and the later clean build one more round cleared each miss, so four more
# leave room and stop a loop that no longer converges within about an hour.
# The cap stays out of the stamp, because a met result does not depend on it.
ECO_EXTRA_ROUNDS := 4

$(ECO_THIRD_ODB): private export ECO_INPUT := $(ECO_SECOND_ODB)
$(ECO_THIRD_ODB): private export ECO_SPEF := $(ECO_DIR)/5_4_eco.spef
$(ECO_THIRD_ODB): private export ECO_OUTPUT := $(ECO_THIRD_ODB)
$(ECO_THIRD_ODB): private export ECO_SDC := $(ECO_FLOW_SDC)
$(ECO_THIRD_ODB): private export ECO_HOLD_SETUP_MARGIN := $(ECO_HOLD_SETUP_MARGIN)
$(ECO_THIRD_ODB): $(STAMP_DIR)/eco_third.hash
	OPENROAD=$(OPENROAD) ECO_EXTRA_ROUNDS=$(ECO_EXTRA_ROUNDS) flow/eco_loop.sh 5_3_eco 5_4_eco

$(ECO_DIR)/5_5_eco.spef: $(ECO_THIRD_ODB) ;

# Final stage of the ECO revision
# The final stage also writes 6_final.def, 6_final.v, 6_final.spef and 6_final.gds.
$(ECO_FINAL_ODB): private export FINAL_INPUT := $(ECO_THIRD_ODB)
$(ECO_FINAL_ODB): $(STAMP_DIR)/eco_final.hash
	$(call run_stage,6_final,flow/final.tcl)

$(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_FINAL_ODB) ;

# Pictures of the ECO revision
ECO_FINAL_IMAGE := $(ECO_REPORT_DIR)/6_final_routing.png
$(eval $(call stage_stamp,eco_final_image,flow/image.tcl $(ECO_FINAL_ODB),$(PNR_SETTINGS)))

$(ECO_FINAL_IMAGE): private export override FLOW_DIR := $(ECO_DIR)
$(ECO_FINAL_IMAGE): $(STAMP_DIR)/eco_final_image.hash
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_CHECKPOINT=$(ECO_FINAL_ODB) IMAGE_ROUTED=1 \
	    $(OPENROAD) -no_init -no_splash -gui -exit -log $(ECO_LOG_DIR)/6_image.log flow/image.tcl

eco: $(ECO_ODB)
eco-final: $(ECO_FINAL_ODB)
eco-image: $(ECO_FINAL_IMAGE)

.PHONY: eco eco-final eco-image

# Hand-off views of the ECO revision
$(eval $(call handoff_views,handoff-eco,$(ECO_DIR),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(ECO_DIR)/handoff))

# Hold and transition margins of the base revision under the ECO constraints
ECO_MARGINS_REPORT := $(ECO_REPORT_DIR)/eco_margins.rpt

$(ECO_MARGINS_REPORT): flow/eco_margins.tcl $(FINAL_ODB) $(ECO_BASE_SPEF) $(ECO_FLOW_SDC)
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	MARGINS_DB=$(FINAL_ODB) MARGINS_SPEF=$(ECO_BASE_SPEF) MARGINS_SDC="$(ECO_FLOW_SDC)" MARGINS_REPORT=$@ \
	    THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) \
	    -log $(ECO_LOG_DIR)/eco_margins.log flow/eco_margins.tcl

eco-margins: $(ECO_MARGINS_REPORT)
	@cat $<

.PHONY: eco-margins

# Own check of the ECO against the base revision
ECO_OWN_DIR := $(OWN_DIR)/eco
ECO_OWN_RUN = OWN_BASE_DB=$(FINAL_ODB) OWN_ECO_DB=$(ECO_FINAL_ODB) OWN_SPEF=$(ECO_DIR)/6_final.spef \
    OWN_SDC="$(ECO_FUNC_SDC)" $(OWN_RUN) tests/own/eco_targets.tcl

eco-own: $(FINAL_ODB) $(ECO_FINAL_ODB) $(ECO_DIR)/6_final.spef
	@mkdir -p $(ECO_OWN_DIR)
	$(ECO_OWN_RUN) 2>&1 | tee $(ECO_OWN_DIR)/eco_targets.log

# Run the check with one SRAM and 3% of the cells moved, and fail unless it reports them
eco-own-fault: $(FINAL_ODB) $(ECO_FINAL_ODB) $(ECO_DIR)/6_final.spef
	@mkdir -p $(ECO_OWN_DIR)
	@echo "eco-own-fault: eco_targets with eco_moved, expecting FAIL"
	@if OWN_FAULT=eco_moved $(ECO_OWN_RUN) >$(ECO_OWN_DIR)/fault_eco_targets.log 2>&1; then \
	    echo "eco-own-fault: eco_targets passed with the fault, see $(ECO_OWN_DIR)/fault_eco_targets.log"; exit 1; \
	fi
	@for item in moved sram_placement; do \
	    grep "^FAIL $$item:" $(ECO_OWN_DIR)/fault_eco_targets.log \
	        || { echo "eco-own-fault: eco_targets did not report $$item, see $(ECO_OWN_DIR)/fault_eco_targets.log"; exit 1; }; \
	done

.PHONY: eco-own eco-own-fault

# Sign-off of the ECO revision
# The same parts as the base revision's, plus the ECO's own targets and the
# base revision's margins under the ECO constraints. The own
# checks write to a folder of their own, since both revisions' final
# databases are named 6_final.
# The sign-off command comes last here and first in the base's part, so that
# under make signoff each part runs its other checks while the other part's
# command holds the lock. In run 18 the two commands (41 and 50 minutes in
# the release runs) and each part's other checks followed one another, and
# the sign-off parts took about 100 minutes after both layouts.
signoff-eco: $(ECO_FINAL_ODB)
	@failed=""; \
	echo "signoff-eco: full run on $(ECO_FINAL_ODB)"; \
	mkdir -p build; \
	FOUR_STATE_DIR=$(ECO_OWN_DIR)/four_state $(MAKE) --no-print-directory own-final OWN_FINAL_DB=$(ECO_FINAL_ODB) \
	    OWN_NETLIST=$(ECO_DIR)/6_final.v OWN_DIR=$(ECO_OWN_DIR) || failed="$$failed own-final"; \
	$(MAKE) --no-print-directory eco-own || failed="$$failed eco-own"; \
	$(MAKE) --no-print-directory eco-margins || failed="$$failed eco-margins"; \
	SCAN_SIM_DIR=build/scan/eco tests/scan/run_scan_sim.sh $(ECO_FINAL_ODB) $(REPORT_DIR)/4_place_scan_chains.rpt \
	    || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory handoff-eco eco-image || failed="$$failed handoff"; \
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(DESIGN)_eco.toml --out build/signoff/eco $(SIGNOFF_ARGS) \
	    || failed="$$failed signoff"; \
	if [[ -n $$failed ]]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: every part passed"

.PHONY: signoff-eco

# Slack of release 1.0's thinnest paths on the ECO revision, under its constraints
named-paths-eco: $(ECO_FINAL_ODB)
	NAMED_DB=$(ECO_FINAL_ODB) NAMED_SPEF=$(ECO_DIR)/6_final.spef NAMED_SDC="$(ECO_FLOW_SDC)" \
	    NAMED_REPORT=$(ECO_REPORT_DIR)/named_paths.rpt FLOW_DIR=$(ECO_DIR) \
	    $(OPENROAD_RUN) -log $(ECO_LOG_DIR)/named_paths.log flow/named_paths.tcl

.PHONY: named-paths-eco
