# Power breakdown

POWER_DIR ?= build/signoff/full/power
NETLIST ?= $(FLOW_DIR)/6_final.v
REPORT ?= $(REPORT_DIR)/power_breakdown.rpt
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml

# Break the sign-off power down by group and unit
# The inputs are not prerequisites, so that a missing netlist or power folder
# fails here instead of starting the flow or the sign-off run.
power-breakdown:
	python3 flow/power_breakdown.py $(POWER_DIR) $(NETLIST) $(REPORT) --rtl rtl/$(DESIGN).sv --limits $(POWER_LIMITS)

.PHONY: power-breakdown
