# Hand-off views of the routed block

VIEWS_OUT ?= $(FLOW_OUT)/views
VIEWS_STAMPS := $(VIEWS_OUT)/stamps
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEW := $(VIEWS_OUT)/wfst_decoder
VIEWS_COMMON := flow/views.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)
VIEWS_RUN = FLOW_OUT=$(FLOW_OUT) VIEWS_OUT=$(VIEWS_OUT) THREADS=$(THREADS) $(PNR_RUN) flow/views.tcl
VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff

# Timing model of a mode and corner. The functional models keep the names
# that they had before the shift models came.
views_model = $(VIEW)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(mode),$(corner))))

.PHONY: views views-check views-check-bad views-compare views-compare-bad capture-timing capture-timing-bad

views: $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW)_pins.csv \
  $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc $(VIEW)_$(mode)_model.sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef) $(VIEWS_MODELS)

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
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,spef_$(corner),$(FLOW_OUT)/6_final.odb $(VIEWS_COMMON))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,model_$(mode)_$(corner),\
  $(FLOW_OUT)/6_final.odb $(VIEW)_$(corner).spef $(VIEW)_$(mode)_model.sdc $(VIEWS_COMMON)))))

# LEF abstract and netlists
$(VIEW).lef $(VIEW).v $(VIEW)_pg.v &: $(VIEWS_STAMPS)/abstract.sha | $(VIEWS_LOGS)
	$(VIEWS_RUN) > $(VIEWS_LOGS)/abstract.log 2>&1 || (tail -20 $(VIEWS_LOGS)/abstract.log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/abstract.log

# Constraints of each mode as read, with the budgets moved to plain flops,
# and the same without port drivers for the timing models
define views_mode
$(VIEW)_$(1).sdc $(VIEW)_$(1)_model.sdc &: $(VIEWS_STAMPS)/sdc_$(1).sha | $(VIEWS_LOGS)
	VIEWS_MODE=$(1) $$(VIEWS_RUN) > $(VIEWS_LOGS)/sdc_$(1).log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$(1).log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/sdc_$(1).log
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))

# Parasitics of each corner
define views_corner
$(VIEW)_$(1).spef: $(VIEWS_STAMPS)/spef_$(1).sha | $(VIEWS_LOGS)
	VIEWS_CORNER=$(1) $$(VIEWS_RUN) > $(VIEWS_LOGS)/spef_$(1).log 2>&1 || (tail -20 $(VIEWS_LOGS)/spef_$(1).log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/spef_$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# Timing model of each mode and corner, one corner a session
define views_model_rule
$(call views_model,$(1),$(2)): $(VIEWS_STAMPS)/model_$(1)_$(2).sha | $(VIEWS_LOGS)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $$(VIEWS_RUN) > $(VIEWS_LOGS)/model_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(VIEWS_LOGS)/model_$(1)_$(2).log; exit 1)
	@grep -E "^views:" $(VIEWS_LOGS)/model_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(mode),$(corner)))))

# Pin order along the edges
$(VIEW)_pins.csv: $(VIEWS_STAMPS)/pin_order.sha
	python3 flow/pin_order.py $(FLOW_OUT)/6_final.def $@

# Checks of the views. Each check has a content stamp of the files that it
# reads, as the views do, and its result is kept only when it passes, so a
# failed or broken check runs again on the next call.
VIEWS_CHECKS := $(VIEWS_OUT)/checks
TIMER := sta
TIMER_RUN = $(TIMER) -no_splash -exit -threads $(THREADS)
VIEWS_CHECK_ENV = VIEWS_OUT=$(VIEWS_OUT) CHECK_OUT=$(VIEWS_CHECKS)

views-check: $(VIEWS_CHECKS)/model_vs_block.rst $(VIEWS_CHECKS)/pin_access.txt $(VIEWS_CHECKS)/bumps.txt \
  $(VIEWS_CHECKS)/pin_places.txt views-compare

# The LEF abstract and the pin order must equal release 1.5's, whose SHA-256
# sums (from run r30, commit 2796baf) flow/views_release15.sha256 holds
views-compare: $(VIEW).lef $(VIEW)_pins.csv
	cd $(VIEWS_OUT) && sha256sum --check --strict $(abspath flow/views_release15.sha256)
	@echo "views-compare: the LEF abstract and the pin order are release 1.5's"

views-compare-bad: $(VIEW).lef $(VIEW)_pins.csv
	mkdir -p $(VIEWS_BAD)
	sed 's/RECT  0 0 240 240 ;/RECT  0 0 240 239 ;/' $(VIEW).lef > $(VIEWS_BAD)/wfst_decoder.lef
	cp $(VIEW)_pins.csv $(VIEWS_BAD)/wfst_decoder_pins.csv
	! (cd $(VIEWS_BAD) && sha256sum --check --strict $(abspath flow/views_release15.sha256))
	@echo "views-compare-bad: an abstract with one changed rectangle fails the comparison"

$(VIEWS_CHECKS) $(VIEWS_CHECKS)/bad:
	mkdir -p $@

# Each hand-off SDC read alone in the open timer, with the block's own
# timing at its ports
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,check_block_$(mode)_$(corner),\
  $(VIEW)_$(mode).sdc $(VIEW).v $(VIEW)_$(corner).spef flow/views_timing.tcl flow/views_wires.tcl flow/views_ports.tcl flow/settings.tcl))))
define views_timing
$(VIEWS_CHECKS)/block_$(1)_$(2).tsv: $(VIEWS_STAMPS)/check_block_$(1)_$(2).sha | $(VIEWS_CHECKS)
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(VIEW)_$(1).sdc CHECK_NAME=block_$(1)_$(2) $(VIEWS_CHECK_ENV) \
	  $(TIMER_RUN) flow/views_timing.tcl > $(VIEWS_CHECKS)/block_$(1)_$(2).log 2>&1; \
	  grep -E "^views_timing:" $(VIEWS_CHECKS)/block_$(1)_$(2).log; \
	  grep -q "^views_timing: $(1) $(2) check_setup clean" $(VIEWS_CHECKS)/block_$(1)_$(2).log \
	    || { echo "views_timing: $(1) $(2) FAIL, see $(VIEWS_CHECKS)/block_$(1)_$(2).log"; exit 1; }
	mv $(VIEWS_CHECKS)/block_$(1)_$(2).tsv.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))

# Each timing model alone, as the top will read it, and again with the
# block's derates on it
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,check_model_$(mode)_$(corner),\
  $(call views_model,$(mode),$(corner)) $(VIEW)_$(mode).sdc flow/views_model.tcl flow/views_ports.tcl flow/settings.tcl))))
define views_model_timing
$(VIEWS_CHECKS)/model_$(1)_$(2).tsv $(VIEWS_CHECKS)/derated_$(1)_$(2).tsv &: $(VIEWS_STAMPS)/check_model_$(1)_$(2).sha | $(VIEWS_CHECKS)
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(VIEW)_$(1).sdc CHECK_MODEL=$(call views_model,$(1),$(2)) $(VIEWS_CHECK_ENV) \
	  $(TIMER_RUN) flow/views_model.tcl > $(VIEWS_CHECKS)/model_$(1)_$(2).log 2>&1; \
	  grep -E "^views_model:" $(VIEWS_CHECKS)/model_$(1)_$(2).log; \
	  grep -q "^views_model: $(1) $(2) done" $(VIEWS_CHECKS)/model_$(1)_$(2).log \
	    || { echo "views_model: $(1) $(2) FAIL, see $(VIEWS_CHECKS)/model_$(1)_$(2).log"; exit 1; }
	mv $(VIEWS_CHECKS)/derated_$(1)_$(2).tsv.new $(VIEWS_CHECKS)/derated_$(1)_$(2).tsv
	mv $(VIEWS_CHECKS)/model_$(1)_$(2).tsv.new $(VIEWS_CHECKS)/model_$(1)_$(2).tsv
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_timing,$(mode),$(corner)))))

# Model arcs against the block's own port paths, by port group
VIEWS_TIMING_TABLES := $(foreach kind,block model derated,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_CHECKS)/$(kind)_$(mode)_$(corner).tsv)))
$(eval $(call views_stamp,check_compare,$(VIEWS_TIMING_TABLES) flow/views_compare.py))
$(VIEWS_CHECKS)/model_vs_block.rst: $(VIEWS_STAMPS)/check_compare.sha
	python3 flow/views_compare.py $(VIEWS_CHECKS) $@.new
	mv $@.new $@

# Pin access of the abstract from an empty top
$(eval $(call views_stamp,check_pins,$(VIEW).lef flow/views_pins.tcl flow/settings.tcl))
$(VIEWS_CHECKS)/pin_access.txt: $(VIEWS_STAMPS)/check_pins.sha | $(VIEWS_CHECKS)
	PINS_LEF=$(VIEW).lef PINS_REPORT=$@.new $(PNR_RUN) flow/views_pins.tcl > $(VIEWS_CHECKS)/pin_access.log 2>&1 \
	  || { grep -E "^views_pins" $(VIEWS_CHECKS)/pin_access.log; exit 1; }
	@grep -E "^views_pins" $(VIEWS_CHECKS)/pin_access.log
	mv $@.new $@

# Supply straps of the abstract under the bump map
$(eval $(call views_stamp,check_bumps,$(VIEW).lef flow/bumps.csv flow/views_bumps.py flow/settings.tcl))
$(VIEWS_CHECKS)/bumps.txt: $(VIEWS_STAMPS)/check_bumps.sha | $(VIEWS_CHECKS)
	python3 flow/views_bumps.py $(VIEW).lef flow/bumps.csv > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	mv $@.new $@

# Pins of the abstract against the places that the floorplan holds
PIN_PLACES := flow/pin_places.csv
$(eval $(call views_stamp,check_pin_places,$(VIEW).lef $(PIN_PLACES) flow/views_pin_places.py))
$(VIEWS_CHECKS)/pin_places.txt: $(VIEWS_STAMPS)/check_pin_places.sha | $(VIEWS_CHECKS)
	python3 flow/views_pin_places.py $(VIEW).lef $(PIN_PLACES) > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	mv $@.new $@

# Each check must fail on its bad case: a functional SDC without one input
# delay, a LEF with one pin moved under the obstructions, a bump map with one
# net swapped, a LEF with one supply strap on the wrong net and a LEF with one
# pin slid ten M5 tracks along its edge
VIEWS_BAD := $(VIEWS_CHECKS)/bad
views-check-bad: $(VIEW)_func.sdc $(VIEW)_ss.spef $(VIEW).v $(VIEW).lef | $(VIEWS_BAD)
	python3 tests/cases/sdc_drop_input_delay.py $(VIEW)_func.sdc $(VIEWS_BAD)/func_no_input_delay.sdc 'arc0_data[5]'
	! CHECK_MODE=func CHECK_CORNER=ss CHECK_SDC=$(VIEWS_BAD)/func_no_input_delay.sdc CHECK_NAME=bad/block_func_ss \
	  $(VIEWS_CHECK_ENV) $(TIMER_RUN) flow/views_timing.tcl > $(VIEWS_BAD)/timing.log 2>&1
	grep -E "^views_timing:" $(VIEWS_BAD)/timing.log
	grep -q "^views_timing: func ss check_setup FAIL" $(VIEWS_BAD)/timing.log
	python3 tests/cases/lef_buried_pin.py $(VIEW).lef $(VIEWS_BAD)/buried_pin.lef 'word_data[3]'
	! PINS_LEF=$(VIEWS_BAD)/buried_pin.lef PINS_REPORT=$(VIEWS_BAD)/pin_access.txt $(PNR_RUN) flow/views_pins.tcl \
	  > $(VIEWS_BAD)/pin_access.log 2>&1
	grep -E "^views_pins" $(VIEWS_BAD)/pin_access.log
	! python3 flow/views_bumps.py $(VIEW).lef tests/cases/bumps_swapped_net.csv
	python3 tests/cases/lef_swapped_strap.py $(VIEW).lef $(VIEWS_BAD)/swapped_strap.lef 23.44
	! python3 flow/views_bumps.py $(VIEWS_BAD)/swapped_strap.lef flow/bumps.csv
	python3 tests/cases/lef_slid_pin.py $(VIEW).lef $(VIEWS_BAD)/slid_pin.lef 'ahb_hrdata[7]' 0.48
	! python3 flow/views_pin_places.py $(VIEWS_BAD)/slid_pin.lef $(PIN_PLACES)
	@echo "views-check-bad: each check failed as it must"

# Scan capture (scan_en 0, test_mode 1) on the final netlist, one corner a
# session. Its result is kept only when it passes, as for the view checks.
CAPTURE_SDC := constraints/capture.sdc
CAPTURE_INPUTS := $(FLOW_OUT)/6_final.v $(CAPTURE_SDC) \
  $(addprefix constraints/,clocks_shift.sdc derates.sdc drivers.sdc ports_shift.sdc crossings.sdc) \
  /opt/signoff/sdc.tcl flow/capture_timing.tcl flow/views_wires.tcl flow/settings.tcl
CAPTURE_RUN = CHECK_OUT=$(VIEWS_CHECKS) CAPTURE_NETLIST=$(FLOW_OUT)/6_final.v $(TIMER_RUN) flow/capture_timing.tcl

capture-timing: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/capture_$(corner).tsv)

define capture_timing
$(eval $(call views_stamp,capture_$(1),$(VIEW)_$(1).spef $(CAPTURE_INPUTS)))
$(VIEWS_CHECKS)/capture_$(1).tsv: $(VIEWS_STAMPS)/capture_$(1).sha | $(VIEWS_CHECKS)
	CAPTURE_CORNER=$(1) CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_SPEF=$(VIEW)_$(1).spef CAPTURE_NAME=capture_$(1) \
	  $(CAPTURE_RUN) > $(VIEWS_CHECKS)/capture_$(1).log 2>&1; \
	  grep -E "^capture_timing:" $(VIEWS_CHECKS)/capture_$(1).log; \
	  grep -q "^capture_timing: $(1) pass" $(VIEWS_CHECKS)/capture_$(1).log \
	    || { echo "capture_timing: $(1) FAIL, see $(VIEWS_CHECKS)/capture_$(1).log"; exit 1; }
	mv $(VIEWS_CHECKS)/capture_$(1).tsv.new $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call capture_timing,$(corner))))

# The capture check must fail on clocks of 500 ps, at which setup fails
capture-timing-bad: $(FLOW_OUT)/6_final.v $(VIEW)_ss.spef | $(VIEWS_BAD)
	python3 tests/cases/sdc_short_period.py $(CAPTURE_SDC) $(VIEWS_BAD)/capture_short_period.sdc 500
	! CAPTURE_CORNER=ss CAPTURE_SDC=$(VIEWS_BAD)/capture_short_period.sdc CAPTURE_SPEF=$(VIEW)_ss.spef \
	  CAPTURE_NAME=bad/capture_ss $(CAPTURE_RUN) > $(VIEWS_BAD)/capture.log 2>&1
	grep -E "^capture_timing:" $(VIEWS_BAD)/capture.log
	grep -q "^capture_timing: ss setup FAIL" $(VIEWS_BAD)/capture.log
	@echo "capture-timing-bad: the check failed as it must"
