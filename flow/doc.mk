# Pin order document

DOC_THREADS := 4
DOC_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(DOC_THREADS)
FINAL_ODB ?= $(FLOW_DIR)/6_final.odb
OWN_DIR ?= build/own
PIN_ORDER_DOC := doc/pin_order.rst

# Regenerate the pin order from the final database
# Another database is given as PIN_ORDER_ODB, and not as FINAL_ODB, whose
# path is the final stage's own target and would start that stage.
PIN_ORDER_ODB ?= $(FINAL_ODB)

pin-order-doc: $(PIN_ORDER_ODB)
	FINAL_ODB=$(PIN_ORDER_ODB) PIN_ORDER_DOC=$(PIN_ORDER_DOC) $(DOC_RUN) flow/pin_order.tcl

# Compare the committed pin order with OWN_DB, by default the final database
OWN_PIN_ORDER_DB = $(or $(OWN_DB),$(FINAL_ODB))

own-pin-order: $(OWN_PIN_ORDER_DB)
	@mkdir -p $(OWN_DIR)
	OWN_DB=$(OWN_PIN_ORDER_DB) OWN_PIN_ORDER_DOC=$(PIN_ORDER_DOC) $(DOC_RUN) tests/own/pin_order.tcl \
	    2>&1 | tee $(OWN_DIR)/$(basename $(notdir $(OWN_PIN_ORDER_DB)))_pin_order.log

.PHONY: pin-order-doc own-pin-order
