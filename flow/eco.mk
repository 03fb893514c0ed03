# ECO stages on a routed database

# An ECO names itself (ECO_NAME), its start database, its patches in eco/ and
# its sign-off configuration, and make applies the patches to a copy of the
# sources. The stages are defined only when an ECO is named, for example
# make eco-signoff ECO_NAME=eco3, with signoff/wfst_decoder_eco3.toml beside
# the release's configuration.
ifdef ECO_NAME
ECO_START ?= $(FLOW_OUT)/6_final.odb
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_CONFIG ?= signoff/wfst_decoder_$(ECO_NAME).toml
export ECO_NAME

ECO_ROOT := build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_OUT := $(ECO_ROOT)/flow
ECO_SYNTH_OUT := $(ECO_ROOT)/synth
ECO_NETLIST := $(ECO_SYNTH_OUT)/wfst_decoder.v
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_LOGS := $(ECO_OUT)/logs
ECO_SIGNOFF_OUT := build/signoff/wfst_decoder_$(ECO_NAME)
ECO_CHECKS_OUT := build/checks/$(ECO_NAME)
ECO_FROZEN_SOURCES := $(sort $(shell find rtl sim model tb tests doc -type f)) design.json

# The ECO's rules are left out of the inner calls that run the release's
# rules on the ECO's folder, where they would name the same files
ifndef ECO_INNER

PNR_ECO_STAGE = FLOW_OUT=$(ECO_OUT) ECO_START=$(ECO_START) ECO_CONES=$(ECO_OUT)/cones THREADS=$(THREADS) $(PNR_RUN)

.PHONY: eco-src eco-synth eco-final eco-unit eco-bench eco-function eco-ci eco-views eco-views-compare eco-checks eco-prepare eco-signoff

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)
eco-final: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds $(ECO_OUT)/6_final.png $(ECO_STAMPS)/clock_6_final.done

$(ECO_STAMPS) $(ECO_LOGS):
	mkdir -p $@

# Content stamps, as for the release's stages
define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) FORCE | $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call eco_stamp,eco_src,eco/apply.sh $(ECO_PATCHES) $(ECO_FROZEN_SOURCES)))

# Patched copy of the frozen sources
$(ECO_SRC)/design.json: $(ECO_STAMPS)/eco_src.sha | $(ECO_LOGS)
	eco/apply.sh $(ECO_SRC) $(ECO_PATCHES) > $(ECO_LOGS)/apply.log 2>&1 || (cat $(ECO_LOGS)/apply.log; exit 1)
	@grep -E "^eco:" $(ECO_LOGS)/apply.log

# Resynthesis of the patched RTL with the release's script and settings. The
# copy's file list is known only once the patches are applied, so the stamp
# reads it from the copy's design.json.
ECO_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)
$(ECO_STAMPS)/eco_synth.sha: $(ECO_SRC)/design.json FORCE | $(ECO_STAMPS)
	@sha256sum tools/synth.tcl tools/tools.mk flow/settings.tcl $(SDC_FILES) $(ECO_RTL_LIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_synth: inputs changed"; fi
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.sha | $(ECO_LOGS)
	$(SYNTH_RUN) $(ECO_SYNTH_OUT) $(ECO_RTL_LIST) > $(ECO_LOGS)/synth.log 2>&1 || (tail -20 $(ECO_LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_LOGS)/synth.log

# Unit benches and the top-level testbench on the patched copy
eco-unit: $(ECO_SRC)/design.json
	for bench in $(ECO_SRC)/tests/unit/run_*.sh; do \
	  $$bench || exit 1; \
	done

eco-bench: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && EXTRA_MODELS=$(CELL_MODELS) tests/run_bench.sh

# Sign-off's function group on the patched copy: lock, design, bench and
# mutants, as for the release
eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/$(ECO_NAME)_function

# The patches apply, and the patched copy passes its unit benches and
# sign-off's function group
eco-ci: eco-unit eco-function

# Cones of the changed and new registers and ports, chosen where the two
# netlists' functions differ, and the edit list that copies them
ECO_CONES := $(ECO_OUT)/cones
ECO_COMMON := flow/eco_settings.tcl flow/eco_procs.tcl $(FLOW_COMMON)
ECO_START_NETLIST := $(basename $(ECO_START)).v
$(eval $(call eco_stamp,eco_cones,$(NETLIST) $(ECO_NETLIST) $(ECO_START_NETLIST) flow/eco_cones.py flow/settings.tcl flow/eco_settings.tcl))
$(ECO_CONES)/summary.txt: $(ECO_STAMPS)/eco_cones.sha | $(ECO_LOGS)
	python3 flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(ECO_CONES) --select function --start $(ECO_START_NETLIST) > $(ECO_LOGS)/cones.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/cones.log; exit 1)
	@cat $@

# ECO stages on the routed database, each saving its database and DEF and
# adding its run time to the log of times
define eco_stage
$(ECO_OUT)/$(2).odb: $(ECO_STAMPS)/$(1).sha | $(ECO_LOGS)
	@start=$$$$(date +%s); \
	$$(PNR_ECO_STAGE) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s at $(THREADS) threads" > $(ECO_LOGS)/$(1).time
	@grep -E "^$(1):" $(ECO_LOGS)/$(1).log | tail -1
$(ECO_OUT)/$(2).def: $(ECO_OUT)/$(2).odb
endef

$(eval $(call eco_stamp,eco_netlist,$(ECO_START) $(ECO_CONES)/summary.txt flow/eco_netlist.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,eco_place,$(ECO_OUT)/eco_1_netlist.odb $(FLOW_OUT)/6_final.def flow/eco_place.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,eco_clock,$(ECO_OUT)/eco_2_place.odb flow/eco_clock.tcl flow/corners.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,eco_scan,$(ECO_OUT)/eco_3_clock.odb $(FLOW_OUT)/scan_chains.txt flow/eco_scan.tcl flow/scan.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,eco_route,$(ECO_OUT)/eco_4_scan.odb flow/eco_route.tcl flow/corners.tcl tools/pnr.tcl tools/pnr_eco.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,eco_repair,$(ECO_OUT)/eco_5_route.odb flow/eco_repair.tcl flow/corners.tcl tools/pnr.tcl tools/pnr_eco.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,eco_fill,$(ECO_OUT)/eco_6_repair.odb flow/eco_fill.tcl flow/corners.tcl tools/pnr.tcl $(ECO_COMMON)))

$(eval $(call eco_stage,eco_netlist,eco_1_netlist))
$(eval $(call eco_stage,eco_place,eco_2_place))
$(eval $(call eco_stage,eco_clock,eco_3_clock))
$(eval $(call eco_stage,eco_scan,eco_4_scan))
$(eval $(call eco_stage,eco_route,eco_5_route))
$(eval $(call eco_stage,eco_repair,eco_6_repair))
$(eval $(call eco_stage,eco_fill,eco_final))
$(ECO_OUT)/eco_final.v: $(ECO_OUT)/eco_final.odb
$(ECO_OUT)/eco_changes.tcl: $(ECO_OUT)/eco_1_netlist.odb

# Frozen exceptions from the manifest, which must equal the copy that the
# ECO's sign-off configuration includes
ECO_EXCEPT := signoff/wfst_decoder_$(ECO_NAME)_except.toml
$(ECO_OUT)/frozen_except.toml: $(ECO_OUT)/eco_final.odb flow/eco_except.tcl
	tclsh flow/eco_except.tcl $(ECO_OUT) $(ECO_NAME) > $@.new
	mv $@.new $@

.PHONY: eco-except eco-except-check
eco-except: $(ECO_OUT)/frozen_except.toml
	cp $< $(ECO_EXCEPT)

eco-except-check: $(ECO_OUT)/frozen_except.toml
	@cmp -s $< $(ECO_EXCEPT) || { echo "eco-except-check: FAIL $(ECO_EXCEPT) differs from the ECO's manifest (make eco-except writes it)"; \
	  diff $(ECO_EXCEPT) $< | head -20; exit 1; }
	@echo "eco-except-check: the committed frozen exceptions equal the ECO's manifest"

# The ECO's final database also goes by the flow's final names, so that the
# rules for the GDS, the clock report, the views and the checks serve it
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/eco_final.odb
	ln -f $(ECO_OUT)/eco_final.odb $(ECO_OUT)/6_final.odb
	ln -f $(ECO_OUT)/eco_final.def $(ECO_OUT)/6_final.def
	ln -f $(ECO_OUT)/eco_final.v $(ECO_OUT)/6_final.v
$(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v: $(ECO_OUT)/6_final.odb

# GDS, with the time from the start database to the GDS
$(eval $(call eco_stamp,eco_gds,$(ECO_OUT)/6_final.def flow/gds_merge.py flow/settings.tcl))
$(ECO_OUT)/6_final.gds: $(ECO_STAMPS)/eco_gds.sha
	@start=$$(date +%s); \
	$(GDS_RUN) -rd def_file=$(ECO_OUT)/6_final.def -rd gds_file=$@ -r flow/gds_merge.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }; \
	echo "eco_gds $$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/eco_gds.time
	@grep -E "^gds_merge: wrote" $(ECO_LOGS)/gds.log
	@cat $(ECO_LOGS)/*.time | awk '{ total += $$2 } END { print "eco: " total " s from the start database to the GDS" }' 

# Picture of the ECO's layout with its new cells marked
$(eval $(call eco_stamp,eco_image,$(ECO_OUT)/6_final.def $(ECO_OUT)/eco_changes.tcl flow/eco_image.py flow/settings.tcl))
$(ECO_OUT)/6_final.png: $(ECO_STAMPS)/eco_image.sha
	$(GDS_RUN) -rd def_file=$(ECO_OUT)/6_final.def -rd png=$@ -rd marked=$(ECO_OUT)/eco_changes.tcl -r flow/eco_image.py \
	  > $(ECO_LOGS)/image.log 2>&1 || (tail -20 $(ECO_LOGS)/image.log; exit 1)
	@grep -E "^eco_image" $(ECO_LOGS)/image.log

# The release's rules for the clock report, the hand-off views, their checks
# and the scan capture timing, run again on the ECO's folder. Its final
# database is never rebuilt from the flow's stages there.
ECO_SUBMAKE = $(MAKE) --no-print-directory ECO_INNER=1 FLOW_OUT=$(ECO_OUT) $(foreach kind,odb def v gds,-o $(ECO_OUT)/6_final.$(kind))

$(ECO_STAMPS)/clock_6_final.done: $(ECO_OUT)/6_final.odb FORCE
	$(ECO_SUBMAKE) $@

eco-views: $(ECO_OUT)/6_final.odb
	$(ECO_SUBMAKE) views views-check capture-timing

# The LEF abstract and the pin order must come out as the start layout's
eco-views-compare: views eco-views
	cmp $(FLOW_OUT)/views/wfst_decoder.lef $(ECO_OUT)/views/wfst_decoder.lef
	cmp $(FLOW_OUT)/views/wfst_decoder_pins.csv $(ECO_OUT)/views/wfst_decoder_pins.csv
	@echo "eco-views-compare: the LEF abstract and the pin order are the start layout's"

# The project's own checks on the ECO's netlist and layout
eco-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_OUT=$(ECO_CHECKS_OUT) SCAN_NETLIST=$(ECO_OUT)/6_final.v \
	  XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_NETLIST=$(ECO_OUT)/6_final.v VT_INPUT=$(ECO_OUT)/6_final.def \
	  IR_REPORT=$(ECO_SIGNOFF_OUT)/report.json GRAPH_RATES=$(ECO_SRC)/tests/perf/run_graph_rates.sh \
	  STREAM_RATE=$(ECO_SRC)/tests/perf/run_stream_rate.sh

# The whole sign-off of the ECO's configuration, at the release bars unless
# ECO_SIGNOFF_FLAGS says otherwise
ECO_SIGNOFF_FLAGS ?= --release
eco-prepare: eco-final eco-views-compare eco-except-check
eco-signoff: eco-prepare
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT); echo $$? > build/signoff/$(ECO_NAME)_verdict.rc
	$(MAKE) --no-print-directory eco-checks
	@test "$$(cat build/signoff/$(ECO_NAME)_verdict.rc)" = 0

endif
endif
