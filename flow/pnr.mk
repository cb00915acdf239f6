# Floorplan, power grid and placement stages

FLOORPLAN_ODB := $(FLOW_DIR)/2_floorplan.odb
PDN_ODB := $(FLOW_DIR)/3_pdn.odb
GLOBAL_PLACE_ODB := $(FLOW_DIR)/4_1_global_place.odb
PLACED_ODB := $(FLOW_DIR)/4_place.odb
PLACE_IMAGE := $(REPORT_DIR)/4_place.png
PNR_SETTINGS := platform=$(PLATFORM_DIR) threads=$(THREADS) openroad=$(shell $(OPENROAD) -version 2>/dev/null)

# $(call run_stage,NAME,SCRIPT) runs one OpenROAD stage with its log and prints its run time.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(OPENROAD_RUN) -log $(LOG_DIR)/$(1).log $(2) && \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/$(1).log
endef

# Stamps
# The power grid does not read the constraints, so they are left out of its stamp.
$(eval $(call stage_stamp,floorplan,flow/floorplan.tcl flow/common.tcl $(SYNTH_NETLIST),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,pdn,flow/pdn.tcl flow/common.tcl $(FLOORPLAN_ODB),$(PNR_SETTINGS)))
PLACE_SDC_FILES := $(filter %/bettong_fec.flow.sdc %/bettong_fec.common.sdc %/bettong_fec.ports.sdc,$(SDC_FILES))
$(eval $(call stage_stamp,global_place,flow/global_place.tcl flow/common.tcl $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl) $(PLACE_SDC_FILES) $(PDN_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,place,flow/place.tcl flow/common.tcl $(PLACE_SDC_FILES) $(GLOBAL_PLACE_ODB),$(PNR_SETTINGS)))
$(eval $(call stage_stamp,image,flow/image.tcl $(PLACED_ODB),$(PNR_SETTINGS)))

# Stages
$(FLOORPLAN_ODB): $(STAMP_DIR)/floorplan.hash
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

$(PDN_ODB): $(STAMP_DIR)/pdn.hash
	$(call run_stage,3_pdn,flow/pdn.tcl)

$(GLOBAL_PLACE_ODB): $(STAMP_DIR)/global_place.hash
	$(call run_stage,4_1_global_place,flow/global_place.tcl)

$(PLACED_ODB): $(STAMP_DIR)/place.hash
	$(call run_stage,4_place,flow/place.tcl)

# The picture needs the GUI, which runs headless on the offscreen platform.
$(PLACE_IMAGE): $(STAMP_DIR)/image.hash
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit \
	    -log $(LOG_DIR)/4_image.log flow/image.tcl

floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
global-place: $(GLOBAL_PLACE_ODB)
place: $(PLACED_ODB)
image: $(PLACE_IMAGE)

.PHONY: floorplan pdn global-place place image
