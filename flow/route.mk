# Clock tree, routing and final stages

CTS_ODB := $(FLOW_DIR)/4_cts.odb
GRT_ODB := $(FLOW_DIR)/5_1_grt.odb
ROUTE_ODB := $(FLOW_DIR)/5_route.odb
POST_ROUTE_ECO_ODB := $(FLOW_DIR)/5_3_eco.odb
SECOND_ECO_ODB := $(FLOW_DIR)/5_4_eco.odb
FINAL_ODB := $(FLOW_DIR)/6_final.odb
FLOW_SDC_FILES := $(filter %/bettong_fec.flow.sdc %/bettong_fec.common.sdc %/bettong_fec.ports.sdc,$(SDC_FILES)) /opt/signoff/sdc.tcl
FINAL_SETTINGS := $(PNR_SETTINGS) klayout=$(shell klayout -v 2>/dev/null)

# Stamps
$(eval $(call stage_stamp,cts,flow/cts.tcl flow/common.tcl $(FLOW_SDC_FILES) $(PLACED_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,grt,flow/grt.tcl flow/common.tcl $(FLOW_SDC_FILES) $(CTS_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,route,flow/route.tcl flow/common.tcl $(GRT_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,post_route_eco,flow/eco.tcl flow/clock_slew.tcl flow/clock_trim.tcl flow/common.tcl $(FLOW_SDC_FILES) $(ROUTE_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,second_eco,flow/eco.tcl flow/eco_loop.sh flow/clock_slew.tcl flow/clock_trim.tcl flow/common.tcl $(FLOW_SDC_FILES) $(POST_ROUTE_ECO_ODB) $(FLOW_DIR)/5_3_eco.spef,$(PNR_SETTINGS)))
$(eval $(call stage_stamp,final,flow/final.tcl flow/common.tcl $(FLOW_SDC_FILES) $(SECOND_ECO_ODB),$(FINAL_SETTINGS)))

# Stages
# The final stage also writes 6_final.def, 6_final.v, 6_final.spef and 6_final.gds.
$(CTS_ODB): $(STAMP_DIR)/cts.hash
	$(call run_stage,4_cts,flow/cts.tcl)

$(GRT_ODB): $(STAMP_DIR)/grt.hash
	$(call run_stage,5_1_grt,flow/grt.tcl)

$(ROUTE_ODB): $(STAMP_DIR)/route.hash
	$(call run_stage,5_route,flow/route.tcl)

# Repair the last slew, setup and hold misses on extracted parasitics
# The first round also repairs the routed clock slew (flow/clock_slew.tcl) and
# trims the routed core_clk skew (flow/clock_trim.tcl), and the loop's first
# round does both again on the first round's extraction (ECO_LOOP_CLOCK_TRIM).
$(POST_ROUTE_ECO_ODB): private export ECO_CLOCK_TRIM := 1
$(POST_ROUTE_ECO_ODB): private export ECO_INPUT := $(ROUTE_ODB)
$(POST_ROUTE_ECO_ODB): private export ECO_OUTPUT := $(POST_ROUTE_ECO_ODB)
$(POST_ROUTE_ECO_ODB): $(STAMP_DIR)/post_route_eco.hash
	$(call run_stage,5_3_eco,flow/eco.tcl)

# Repair again on the first round's extraction, in rounds until timing is met
# The first round sizes its new cells on estimated wires, and in run 11 a new
# buffer's routed net made setup miss by 0.5 ps. Run 16's first round ended
# at -12.7 ps at SS, more than one more round may clear. flow/eco_loop.sh
# therefore runs rounds 5_4_eco_round1, 5_4_eco_round2 and on from the first
# round's database and SPEF until setup, hold and slew are met, copies the
# met round to 5_4_eco.odb and 5_4_eco.spef, and stops with the worst setup
# path when a round changes nothing or the last one misses. A round that
# finds nothing to repair copies its input. The rounds' figures go to
# reports/eco_rounds.rpt. ECO_EXTRA_ROUNDS comes from flow/eco.mk.
$(FLOW_DIR)/5_3_eco.spef: $(POST_ROUTE_ECO_ODB) ;

$(SECOND_ECO_ODB): private export ECO_LOOP_CLOCK_TRIM := 1
$(SECOND_ECO_ODB): private export ECO_INPUT := $(POST_ROUTE_ECO_ODB)
$(SECOND_ECO_ODB): private export ECO_SPEF := $(FLOW_DIR)/5_3_eco.spef
$(SECOND_ECO_ODB): private export ECO_OUTPUT := $(SECOND_ECO_ODB)
$(SECOND_ECO_ODB): $(STAMP_DIR)/second_eco.hash
	OPENROAD=$(OPENROAD) ECO_EXTRA_ROUNDS=$(ECO_EXTRA_ROUNDS) flow/eco_loop.sh 5_3_eco

$(FINAL_ODB): private export FINAL_INPUT := $(SECOND_ECO_ODB)
$(FINAL_ODB): $(STAMP_DIR)/final.hash
	$(call run_stage,6_final,flow/final.tcl)

# Pictures of the final layout: cells by unit, wiring, estimated congestion
# and density, headless like the placed picture.
FINAL_IMAGE := $(REPORT_DIR)/6_final_routing.png
$(eval $(call stage_stamp,final_image,flow/image.tcl $(FINAL_ODB),$(PNR_SETTINGS)))

$(FINAL_IMAGE): $(STAMP_DIR)/final_image.hash
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_CHECKPOINT=$(FINAL_ODB) IMAGE_ROUTED=1 \
	    $(OPENROAD) -no_init -no_splash -gui -exit -log $(LOG_DIR)/6_image.log flow/image.tcl

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
post-route-eco: $(POST_ROUTE_ECO_ODB)
second-eco: $(SECOND_ECO_ODB)
final: $(FINAL_ODB)
final-image: $(FINAL_IMAGE)

.PHONY: cts grt route post-route-eco second-eco final final-image


# Slack of release 1.0's thinnest paths on the final database
named-paths: $(FINAL_ODB)
	NAMED_DB=$(FINAL_ODB) NAMED_SPEF=$(FLOW_DIR)/6_final.spef NAMED_REPORT=$(REPORT_DIR)/named_paths.rpt \
	    $(OPENROAD_RUN) -log $(LOG_DIR)/named_paths.log flow/named_paths.tcl

.PHONY: named-paths

# Timing arcs of the hand-off Liberty views against an earlier release's
# LIB_ARCS_OLD names the earlier release's folder of views, for example a
# build of release 1.0's commit: make lib-arcs LIB_ARCS_OLD=../rel10/build/flow/handoff
lib-arcs:
	@[[ -n "$(LIB_ARCS_OLD)" ]] || { echo "lib-arcs: give LIB_ARCS_OLD, the earlier views' folder"; exit 1; }
	@for corner in slow fast; do \
	    echo "lib-arcs: $(DESIGN)_$$corner.lib"; \
	    python3 flow/lib_arcs.py $(LIB_ARCS_OLD)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib || exit 1; \
	done

.PHONY: lib-arcs
