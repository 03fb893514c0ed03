# Hand-off views of the routed block

VIEWS_OUT ?= $(FLOW_OUT)/views
VIEWS_STAMPS := $(VIEWS_OUT)/stamps
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEW := $(VIEWS_OUT)/wfst_decoder
VIEWS_COMMON := flow/views.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)
VIEWS_RUN = FLOW_OUT=$(FLOW_OUT) VIEWS_OUT=$(VIEWS_OUT) THREADS=$(THREADS) $(PNR_RUN) flow/views.tcl
VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff

.PHONY: views

views: $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW)_pins.csv \
  $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef)

$(VIEWS_STAMPS) $(VIEWS_LOGS):
	mkdir -p $@

# Content stamps, as for the layout stages, kept beside the views
define views_stamp
$(VIEWS_STAMPS)/$(1).sha: $(2) FORCE | $(VIEWS_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views $(1): inputs changed"; fi
endef

$(eval $(call views_stamp,abstract,$(FLOW_OUT)/6_final.odb $(VIEWS_COMMON)))
$(eval $(call views_stamp,pin_order,$(FLOW_OUT)/6_final.def flow/pin_order.py))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_stamp,sdc_$(mode),$(FLOW_OUT)/6_final.odb $(VIEWS_COMMON))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,corner_$(corner),$(FLOW_OUT)/6_final.odb $(VIEW)_func_model.sdc $(VIEWS_COMMON))))

# LEF abstract and netlists
$(VIEW).lef $(VIEW).v $(VIEW)_pg.v &: $(VIEWS_STAMPS)/abstract.sha | $(VIEWS_LOGS)
	$(VIEWS_RUN) > $(VIEWS_LOGS)/abstract.log 2>&1 || (tail -20 $(VIEWS_LOGS)/abstract.log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/abstract.log

# Constraints of each mode as read, and the functional ones without port
# drivers for the timing models
define views_mode
$(VIEW)_$(1).sdc $(if $(filter func,$(1)),$(VIEW)_func_model.sdc) &: $(VIEWS_STAMPS)/sdc_$(1).sha | $(VIEWS_LOGS)
	VIEWS_MODE=$(1) $$(VIEWS_RUN) > $(VIEWS_LOGS)/sdc_$(1).log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$(1).log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/sdc_$(1).log
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))

# Parasitics and timing model of each corner, one corner a session
define views_corner
$(VIEW)_$(1).lib $(VIEW)_$(1).spef &: $(VIEWS_STAMPS)/corner_$(1).sha | $(VIEWS_LOGS)
	VIEWS_CORNER=$(1) $$(VIEWS_RUN) > $(VIEWS_LOGS)/corner_$(1).log 2>&1 || (tail -20 $(VIEWS_LOGS)/corner_$(1).log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/corner_$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# Pin order along the edges
$(VIEW)_pins.csv: $(VIEWS_STAMPS)/pin_order.sha
	python3 flow/pin_order.py $(FLOW_OUT)/6_final.def $@
