# Hand-off views

HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CHECKS := lef liberty_slow liberty_fast netlist spef sdc_func sdc_shift gds

# Each check with the fault that it must report
HANDOFF_FAULTS := lef:lef_pin_removed liberty_slow:liberty_pin_renamed liberty_fast:liberty_other_corner \
    netlist:netlist_truncated spef:spef_truncated sdc_func:sdc_truncated sdc_shift:sdc_unmatched gds:gds_truncated

# The final stage writes its GDS, netlist and SPEF beside the database.
$(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FINAL_ODB) ;

# $(call handoff_gds,FLOW,OUT,REPORT) reads the GDS back in KLayout.
define handoff_gds
	@mkdir -p $(1)/logs
	klayout -b -r flow/handoff_gds.py -rd gds_file=$(2)/$(DESIGN).gds -rd design=$(DESIGN) \
	    -rd report_file=$(3) 2>&1 | tee $(1)/logs/7_handoff_check_gds.log
endef

# $(call handoff_listing,TARGET,VIEWS,REPORTS) fails on a missing or empty view and prints the results.
define handoff_listing
	@for view in $(2); do \
	    if [[ ! -s $$view ]]; then echo "$(1): $$view is missing or empty"; exit 1; fi; \
	    echo "$(1): $$view, $$(stat -c %s $$view) bytes"; \
	done
	@cat $(3)
endef

# $(call handoff_faults,TARGET,FLOW,OUT) runs every check with its fault and
# fails unless each reports it. The damaged copies go to FLOW/handoff_fault.
define handoff_faults
	@for pair in $(HANDOFF_FAULTS); do \
	    check=$${pair%%:*}; fault=$${pair#*:}; \
	    log=$(2)/logs/7_handoff_fault_$$check.log; \
	    echo "$(1): $$check with $$fault, expecting FAIL"; \
	    if [[ $$check == gds ]]; then \
	        klayout -b -r flow/handoff_gds.py -rd gds_file=$(3)/$(DESIGN).gds -rd design=$(DESIGN) \
	            -rd fault=$$fault -rd scratch_dir=$(2)/handoff_fault >$$log 2>&1; \
	    else \
	        HANDOFF_CHECK=$$check HANDOFF_FAULT=$$fault HANDOFF_DIR=$(3) FLOW_DIR=$(2) \
	            $(OPENROAD_RUN) -log $$log flow/handoff_check.tcl >/dev/null 2>&1; \
	    fi && { echo "$(1): $$check passed with $$fault, see $$log"; exit 1; }; \
	    grep "^FAIL $$check:" $$log || { echo "$(1): $$check did not report $$fault, see $$log"; exit 1; }; \
	done
	@rm -rf $(2)/handoff_fault
	@echo "$(1): every check failed on its bad input"
endef

# $(call handoff_views,TARGET,FLOW,FUNC_SDC,SHIFT_SDC,OUT) defines make
# TARGET, which writes the views of FLOW/6_final.odb into the folder OUT, with
# the SDC of modes func and shift read from FUNC_SDC and SHIFT_SDC, and reads
# each view back. TARGET-fault runs every read-back on a damaged copy.
# Every session's log and report goes to FLOW/logs and FLOW/reports.
define handoff_views
$(1)_VIEWS := $(addprefix $(5)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef .func.sdc .shift.sdc)
$(1)_REPORTS := $(patsubst %,$(2)/reports/7_handoff_check_%.rpt,$(HANDOFF_CHECKS))
$(1)_READBACKS := $(patsubst %,$(2)/reports/7_handoff_check_%.rpt,$(filter-out gds,$(HANDOFF_CHECKS)))
$(1)_SESSIONS := $(5)/$(DESIGN).lef $(5)/$(DESIGN)_slow.lib $(5)/$(DESIGN)_fast.lib $(5)/$(DESIGN).func.sdc \
    $(5)/$(DESIGN).shift.sdc $$($(1)_READBACKS)

# Stamps
# Every mode SDC is stamped with all the constraints, since it sources others.
$(call stage_stamp,$(1)_lef,flow/handoff.tcl $(2)/6_final.odb,$(PNR_SETTINGS))
$(call stage_stamp,$(1)_sdc_func,flow/handoff.tcl flow/common.tcl $(sort $(3) $(SDC_FILES)) /opt/signoff/sdc.tcl $(2)/6_final.odb $(2)/6_final.spef,$(PNR_SETTINGS))
$(call stage_stamp,$(1)_sdc_shift,flow/handoff.tcl flow/common.tcl $(sort $(4) $(SDC_FILES)) /opt/signoff/sdc.tcl $(2)/6_final.odb $(2)/6_final.spef,$(PNR_SETTINGS))
$(call stage_stamp,$(1)_lib,flow/handoff.tcl $(2)/6_final.odb $(5)/$(DESIGN)_slow.spef $(5)/$(DESIGN)_fast.spef $(5)/$(DESIGN).func.sdc,$(PNR_SETTINGS))

# Sessions
# flow/handoff.tcl writes the view named by HANDOFF_VIEW, and
# flow/handoff_check.tcl reads back the one named by HANDOFF_CHECK, each in a
# session of its own. The folders are overridden, because FLOW_DIR given on
# the command line would otherwise send another revision's sessions to it.
$$($(1)_SESSIONS): private export override FLOW_DIR := $(2)
$$($(1)_SESSIONS): private export override HANDOFF_DIR := $(5)
$$($(1)_SESSIONS): private override LOG_DIR := $(2)/logs
$$($(1)_SESSIONS): private override REPORT_DIR := $(2)/reports

$(5)/$(DESIGN).lef: private export HANDOFF_VIEW := lef
$(5)/$(DESIGN).lef: $(STAMP_DIR)/$(1)_lef.hash
	$$(call run_stage,7_handoff_lef,flow/handoff.tcl)

$(5)/$(DESIGN).func.sdc: private export HANDOFF_VIEW := sdc_func
$(5)/$(DESIGN).func.sdc: private export HANDOFF_SDC := $(3)
$(5)/$(DESIGN).func.sdc: $(STAMP_DIR)/$(1)_sdc_func.hash
	$$(call run_stage,7_handoff_sdc_func,flow/handoff.tcl)

$(5)/$(DESIGN).shift.sdc: private export HANDOFF_VIEW := sdc_shift
$(5)/$(DESIGN).shift.sdc: private export HANDOFF_SDC := $(4)
$(5)/$(DESIGN).shift.sdc: $(STAMP_DIR)/$(1)_sdc_shift.hash
	$$(call run_stage,7_handoff_sdc_shift,flow/handoff.tcl)

$(5)/$(DESIGN)_slow.lib: private export HANDOFF_VIEW := slow
$(5)/$(DESIGN)_fast.lib: private export HANDOFF_VIEW := fast
$(5)/$(DESIGN)_slow.lib $(5)/$(DESIGN)_fast.lib: $(STAMP_DIR)/$(1)_lib.hash
	$$(call run_stage,7_handoff_$$(HANDOFF_VIEW),flow/handoff.tcl)

# Copies
# The kit has one set of extraction rules, so the slow and fast SPEF are both
# copies of the final stage's one extraction.
$(5)/$(DESIGN).gds: $(2)/6_final.gds
$(5)/$(DESIGN).v: $(2)/6_final.v
$(5)/$(DESIGN)_slow.spef $(5)/$(DESIGN)_fast.spef: $(2)/6_final.spef
$(5)/$(DESIGN).gds $(5)/$(DESIGN).v $(5)/$(DESIGN)_slow.spef $(5)/$(DESIGN)_fast.spef:
	@[[ -s $$< ]] || { echo "$(1): $$< is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@

# Read-back
$(2)/reports/7_handoff_check_lef.rpt: private export HANDOFF_CHECK := lef
$(2)/reports/7_handoff_check_lef.rpt: $(5)/$(DESIGN).lef $(5)/$(DESIGN).v
$(2)/reports/7_handoff_check_liberty_slow.rpt: private export HANDOFF_CHECK := liberty_slow
$(2)/reports/7_handoff_check_liberty_slow.rpt: $(5)/$(DESIGN)_slow.lib $(5)/$(DESIGN).v
$(2)/reports/7_handoff_check_liberty_fast.rpt: private export HANDOFF_CHECK := liberty_fast
$(2)/reports/7_handoff_check_liberty_fast.rpt: $(5)/$(DESIGN)_fast.lib $(5)/$(DESIGN).v
$(2)/reports/7_handoff_check_netlist.rpt: private export HANDOFF_CHECK := netlist
$(2)/reports/7_handoff_check_netlist.rpt: $(5)/$(DESIGN).v
$(2)/reports/7_handoff_check_spef.rpt: private export HANDOFF_CHECK := spef
$(2)/reports/7_handoff_check_spef.rpt: $(5)/$(DESIGN)_slow.spef $(5)/$(DESIGN)_fast.spef $(5)/$(DESIGN).v
$(2)/reports/7_handoff_check_sdc_func.rpt: private export HANDOFF_CHECK := sdc_func
$(2)/reports/7_handoff_check_sdc_func.rpt: $(5)/$(DESIGN).func.sdc $(5)/$(DESIGN)_slow.spef $(5)/$(DESIGN)_fast.spef $(5)/$(DESIGN).v
$(2)/reports/7_handoff_check_sdc_shift.rpt: private export HANDOFF_CHECK := sdc_shift
$(2)/reports/7_handoff_check_sdc_shift.rpt: $(5)/$(DESIGN).shift.sdc $(5)/$(DESIGN)_slow.spef $(5)/$(DESIGN)_fast.spef $(5)/$(DESIGN).v

$$($(1)_READBACKS): flow/handoff_check.tcl flow/common.tcl
	$$(call run_stage,7_handoff_check_$$(HANDOFF_CHECK),flow/handoff_check.tcl)

$(2)/reports/7_handoff_check_gds.rpt: $(5)/$(DESIGN).gds flow/handoff_gds.py
	$$(call handoff_gds,$(2),$(5),$$@)

# Targets
$(1): $$($(1)_VIEWS) $$($(1)_REPORTS)
	$$(call handoff_listing,$(1),$$($(1)_VIEWS),$$($(1)_REPORTS))

$(1)-fault: $$($(1)_REPORTS)
	$$(call handoff_faults,$(1)-fault,$(2),$(5))

.PHONY: $(1) $(1)-fault
endef

$(eval $(call handoff_views,handoff,$(FLOW_DIR),constraints/bettong_fec.func.sdc,constraints/bettong_fec.shift.sdc,$(HANDOFF_DIR)))
