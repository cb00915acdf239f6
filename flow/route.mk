# Clock tree, routing and final stages

CTS_ODB := $(FLOW_DIR)/4_cts.odb
ROUTE_ODB := $(FLOW_DIR)/5_route.odb
FINAL_ODB := $(FLOW_DIR)/6_final.odb
FLOW_SDC_FILES := $(filter %/bettong_fec.flow.sdc %/bettong_fec.common.sdc %/bettong_fec.ports.sdc,$(SDC_FILES)) /opt/signoff/sdc.tcl
FINAL_SETTINGS := $(PNR_SETTINGS) klayout=$(shell klayout -v 2>/dev/null)

# Stamps
$(eval $(call stage_stamp,cts,flow/cts.tcl flow/common.tcl $(FLOW_SDC_FILES) $(PLACED_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,route,flow/route.tcl flow/common.tcl $(FLOW_SDC_FILES) $(CTS_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,final,flow/final.tcl flow/common.tcl $(FLOW_SDC_FILES) $(ROUTE_ODB),$(FINAL_SETTINGS)))

# Stages
# The final stage also writes 6_final.def, 6_final.v, 6_final.spef and 6_final.gds.
$(CTS_ODB): $(STAMP_DIR)/cts.hash
	$(call run_stage,4_cts,flow/cts.tcl)

$(ROUTE_ODB): $(STAMP_DIR)/route.hash
	$(call run_stage,5_route,flow/route.tcl)

$(FINAL_ODB): $(STAMP_DIR)/final.hash
	$(call run_stage,6_final,flow/final.tcl)

cts: $(CTS_ODB)
route: $(ROUTE_ODB)
final: $(FINAL_ODB)

.PHONY: cts route final
