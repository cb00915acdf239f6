# Bettong-FEC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN := bettong_fec
# Threads of the base revision's stages
# Twelve, as the ECO revision's: under make signoff nothing runs beside the
# base's layout, and its global placement and detailed routes share the
# threads (run 18 took 2 h 39 min for the base's layout on eight). Results
# repeat exactly only at the same count, which is therefore in every stamp.
THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

export THREADS PLATFORM_DIR FLOW_DIR

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Sources
RTL_FILES := rtl/fec_pkg.sv $(filter-out rtl/fec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
export RTL_FILES

# Content stamps
# $(call stage_stamp,NAME,FILES,SETTINGS) defines $(STAMP_DIR)/NAME.hash.
# The stamp is rewritten only when the hash of FILES and SETTINGS changes, so
# a stage that depends on it reruns on a change of content and not of date.
# The new hash goes to a file named by the shell's process number, so two
# make runs in one checkout can check the same stamp at once.
define stage_stamp
$(STAMP_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# Synthesis
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
SYNTH_SETTINGS := platform=$(PLATFORM_DIR) yosys=$(shell $(YOSYS) -V 2>/dev/null)

$(eval $(call stage_stamp,synth,flow/synth.tcl $(RTL_FILES),$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

synth: $(SYNTH_NETLIST)

# Floorplan, power grid and placement
include flow/pnr.mk

PLACED_ODB ?= $(FLOW_DIR)/4_place.odb

# Checks of the globally placed design
# CI stops at global placement, where the cells are legal and the scan chains
# stitched. CHECK_ODB=$(PLACED_ODB) runs them on the placed design instead.
CHECK_ODB ?= $(GLOBAL_PLACE_ODB)

check: $(CHECK_ODB)
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_ODB) $(OPENROAD_RUN) -log $(LOG_DIR)/check_design.log flow/check_design.tcl

# Run the check with one fault put in, and fail unless the check that should
# catch that fault reports it
# The faults run side by side, because each loads the whole database.
CHECK_FAULTS := macro_moved:macros/legal pin_side:pins/sides scan_si_moved:chains/connected

check-fault: $(CHECK_ODB)
	@mkdir -p $(LOG_DIR)
	@for pair in $(CHECK_FAULTS); do \
	    fault=$${pair%%:*}; \
	    echo "check-fault: $$fault, expecting $${pair#*:} to fail"; \
	    { CHECK_DB=$(CHECK_ODB) CHECK_FAULT=$$fault $(OPENROAD_RUN) -log $(LOG_DIR)/check_fault_$$fault.log \
	        flow/check_design.tcl >/dev/null 2>&1; echo $$? >$(LOG_DIR)/check_fault_$$fault.status; } & \
	done; \
	wait
	@for pair in $(CHECK_FAULTS); do \
	    fault=$${pair%%:*}; item=$${pair#*:}; \
	    log=$(LOG_DIR)/check_fault_$$fault.log; \
	    [[ $$(cat $(LOG_DIR)/check_fault_$$fault.status) != 0 ]] || { echo "check-fault: the check passed with $$fault"; exit 1; }; \
	    grep "^FAIL $$item:" $$log || { echo "check-fault: $$item did not report $$fault"; exit 1; }; \
	done

# Sign-off of the constraints and taps before routing
early: $(CHECK_ODB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(CHECK_ODB)

# Sign-off of the RTL and its testbench, coverage and mutants included
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Unit benches, each also run once with a fault put in
units:
	tests/unit/run_rs.sh
	tests/unit/run_front.sh
	tests/unit/run_back.sh

# The post-route loop's control, with a stand-in for each round (seconds)
loop-test:
	tests/eco/run_loop_test.sh

# Continuous integration: the unit benches, the testbench with coverage and
# mutants, then the flow through placement with its checks
ci: units loop-test function check check-fault early

clean:
	rm -rf $(FLOW_DIR)

.PHONY: synth check check-fault early units loop-test function ci clean

# Shift a pattern through every scan chain of the placed netlist
scan-sim: $(PLACED_ODB)
	tests/scan/run_scan_sim.sh $(PLACED_ODB) $(REPORT_DIR)/4_place_scan_chains.rpt

.PHONY: scan-sim

# Later stages and the project's own checks
include flow/route.mk
include flow/handoff.mk
include flow/own.mk
include flow/eco.mk
include flow/doc.mk
include flow/power.mk

# Full sign-off of both revisions
# Each revision's part runs the sign-off command, the project's own checks on
# the final database, the scan shift simulation of the routed netlist, the
# four-state simulation, the hand-off views and the layout pictures, and
# fails at the end if any of them failed. The ECO revision's part also runs
# its own targets against the base. Pass SIGNOFF_ARGS=--record to renew
# runs/signoff.csv.
# Both revisions' layouts are built first, and then the two parts run side
# by side, each line marked with its part's name. In run 13 the ECO
# revision's detailed route (25 GB) was killed for want of memory while the
# base's sign-off ran beside it, so the ECO rounds now have the machine to
# themselves. The ECO revision's layout is on the critical path either way.
# The two sign-off commands take turns through a lock (SIGNOFF_LOCK), while
# the other parts still run side by side: in the first clean build of
# release 1.1 the two commands side by side used all 47 GB, and the ECO
# revision's (12.5 GB of its own, besides its timing sessions) was killed.
SIGNOFF_ARGS ?=
SIGNOFF_LOCK := build/signoff.lock

signoff: $(FINAL_ODB) $(ECO_FINAL_ODB)
	@failed=""; \
	{ $(MAKE) --no-print-directory signoff-base 2>&1 | sed -u 's/^/[base] /'; } & base_part=$$!; \
	{ $(MAKE) --no-print-directory signoff-eco 2>&1 | sed -u 's/^/[eco] /'; } & eco_part=$$!; \
	wait $$base_part || failed="$$failed base"; \
	wait $$eco_part || failed="$$failed eco"; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both revisions passed"

signoff-base: $(FINAL_ODB)
	@failed=""; \
	echo "signoff-base: full run on $(FINAL_ODB)"; \
	mkdir -p build; \
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(DESIGN).toml --out build/signoff/full $(SIGNOFF_ARGS) \
	    || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-final OWN_NETLIST=$(FLOW_DIR)/6_final.v || failed="$$failed own-final"; \
	SCAN_SIM_DIR=build/scan/final tests/scan/run_scan_sim.sh $(FINAL_ODB) $(REPORT_DIR)/4_place_scan_chains.rpt \
	    || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory handoff final-image || failed="$$failed handoff"; \
	if [[ -n $$failed ]]; then echo "signoff-base: failed:$$failed"; exit 1; fi; \
	echo "signoff-base: every part passed"

.PHONY: signoff signoff-base
