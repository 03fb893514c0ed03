# Synthesis, placement and routing of wfst_decoder

include tools/tools.mk

FLOW_OUT ?= build/flow
STAMPS := $(FLOW_OUT)/stamps
LOGS := $(FLOW_OUT)/logs
NETLIST := $(FLOW_OUT)/synth/wfst_decoder.v

RTL_FILES := rtl/wfst_pkg.sv $(filter-out rtl/wfst_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(filter-out constraints/capture.sdc,$(wildcard constraints/*.sdc)))
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILES)

PNR_STAGE = FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(NETLIST) THREADS=$(THREADS) $(PNR_RUN)

.PHONY: synth floorplan place ci-place check-floorplan-bad equiv early cts route final clock-report clock-report-bad FORCE

synth: $(NETLIST)
floorplan: $(FLOW_OUT)/2_4_scan.odb
place: $(FLOW_OUT)/3_4_place_detail.odb $(FLOW_OUT)/3_4_place_detail.png $(STAMPS)/check_placed.done
ci-place: $(STAMPS)/ci_place.done
equiv: $(STAMPS)/equiv.done
cts: $(FLOW_OUT)/4_1_cts.odb $(STAMPS)/clock_4_1_cts.done
route: $(FLOW_OUT)/5_2_detailed_route.odb
final: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.png $(FLOW_OUT)/6_final_clock.png $(STAMPS)/clock_6_final.done
clock-report: $(STAMPS)/clock_4_1_cts.done $(STAMPS)/clock_6_final.done
early: $(STAMPS)/early.done

$(STAMPS) $(LOGS):
	mkdir -p $@

# Content stamps: a stamp is rewritten only when the hash of its inputs
# changes, so a stage reruns on new content and never on a new date alone.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE | $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,tools/synth.tcl tools/tools.mk flow/settings.tcl $(RTL_FILES) $(SDC_FILES)))
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl flow/pin_places.csv $(FLOW_COMMON)))
$(eval $(call stamp,taps,$(FLOW_OUT)/2_1_floorplan.odb flow/taps.tcl $(FLOW_COMMON)))
$(eval $(call stamp,grid,$(FLOW_OUT)/2_2_taps.odb flow/grid.tcl flow/bumps.csv $(FLOW_COMMON)))
$(eval $(call stamp,scan_swap,$(FLOW_OUT)/2_3_grid.odb flow/scan_swap.tcl flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,place_global,$(FLOW_OUT)/2_4_scan.odb flow/place_global.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan_stitch,$(FLOW_OUT)/3_1_place_global.odb flow/scan_stitch.tcl flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,repair,$(FLOW_OUT)/3_2_scan_stitch.odb flow/repair.tcl $(FLOW_COMMON)))
$(eval $(call stamp,place_detail,$(FLOW_OUT)/3_3_repair.odb flow/place_detail.tcl flow/spares.tcl $(FLOW_COMMON)))
$(eval $(call stamp,cts,$(FLOW_OUT)/3_4_place_detail.odb flow/cts.tcl flow/scan.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)))
$(eval $(call stamp,route_global,$(FLOW_OUT)/4_1_cts.odb flow/route_global.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)))
$(eval $(call stamp,route_detail,$(FLOW_OUT)/5_1_global_route.odb flow/route_detail.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)))
$(eval $(call stamp,fill,$(FLOW_OUT)/5_2_detailed_route.odb flow/fill.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)))
$(eval $(call stamp,gds,$(FLOW_OUT)/6_final.def flow/gds_merge.py flow/settings.tcl))
$(eval $(call stamp,image_final,$(FLOW_OUT)/6_final.def flow/image.tcl flow/settings.tcl))
$(eval $(call stamp,clock_4_1_cts,$(FLOW_OUT)/4_1_cts.odb flow/clock_report.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)))
$(eval $(call stamp,clock_6_final,$(FLOW_OUT)/6_final.odb flow/clock_report.tcl flow/corners.tcl tools/pnr.tcl $(FLOW_COMMON)))
$(eval $(call stamp,image,$(FLOW_OUT)/3_4_place_detail.def flow/image.tcl flow/settings.tcl))
$(eval $(call stamp,check_placed,$(FLOW_OUT)/3_4_place_detail.def flow/check_floorplan.tcl flow/scan.tcl flow/settings.tcl))
$(eval $(call stamp,equiv,$(FLOW_OUT)/3_2_scan_stitch.v $(NETLIST) $(RTL_FILES) $(EQUIV_RUN)))
$(eval $(call stamp,early,$(FLOW_OUT)/3_2_scan_stitch.def $(SDC_FILES) signoff/wfst_decoder.toml signoff/wfst_decoder.limits.toml design.json))
$(eval $(call stamp,ci_place,$(FLOW_OUT)/3_2_scan_stitch.odb flow/ci_checks.tcl flow/check_floorplan.tcl flow/scan.tcl $(FLOW_COMMON)))

# Synthesis
$(NETLIST): $(STAMPS)/synth.sha | $(LOGS)
	$(SYNTH_RUN) $(FLOW_OUT)/synth $(RTL_FILES) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(LOGS)/synth.log

# Layout stages, each saving its database and DEF
define pnr_stage
$(FLOW_OUT)/$(2).odb: $(STAMPS)/$(1).sha | $(LOGS)
	$$(PNR_STAGE) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
	@echo "$(1): done"
$(FLOW_OUT)/$(2).def: $(FLOW_OUT)/$(2).odb
endef

$(eval $(call pnr_stage,floorplan,2_1_floorplan))
$(eval $(call pnr_stage,taps,2_2_taps))
$(eval $(call pnr_stage,grid,2_3_grid))
$(eval $(call pnr_stage,scan_swap,2_4_scan))
$(eval $(call pnr_stage,place_global,3_1_place_global))
$(eval $(call pnr_stage,scan_stitch,3_2_scan_stitch))
$(FLOW_OUT)/3_2_scan_stitch.v $(FLOW_OUT)/scan_chains.txt: $(FLOW_OUT)/3_2_scan_stitch.odb
$(eval $(call pnr_stage,repair,3_3_repair))
$(eval $(call pnr_stage,place_detail,3_4_place_detail))
$(eval $(call pnr_stage,cts,4_1_cts))
$(eval $(call pnr_stage,route_global,5_1_global_route))
$(eval $(call pnr_stage,route_detail,5_2_detailed_route))
$(eval $(call pnr_stage,fill,6_final))
$(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb

# Picture of the placed layout
$(FLOW_OUT)/3_4_place_detail.png: $(STAMPS)/image.sha
	IMAGE_DEF=$(FLOW_OUT)/3_4_place_detail.def IMAGE_PNG=$@ $(VIEWER_RUN) flow/image.tcl > $(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; exit 1)

# GDS from the kit's cell layouts, and a picture of the routed layout
$(FLOW_OUT)/6_final.gds: $(STAMPS)/gds.sha
	$(GDS_RUN) -rd def_file=$(FLOW_OUT)/6_final.def -rd gds_file=$@ -r flow/gds_merge.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@grep -E "^gds_merge: wrote" $(LOGS)/gds.log
$(FLOW_OUT)/6_final.png: $(STAMPS)/image_final.sha
	IMAGE_DEF=$(FLOW_OUT)/6_final.def IMAGE_PNG=$@ $(VIEWER_RUN) flow/image.tcl > $(LOGS)/image_final.log 2>&1 || (tail -20 $(LOGS)/image_final.log; exit 1)
$(FLOW_OUT)/6_final_clock.png: $(STAMPS)/image_final.sha
	IMAGE_DEF=$(FLOW_OUT)/6_final.def IMAGE_PNG=$@ IMAGE_CLOCK=1 $(VIEWER_RUN) flow/image.tcl > $(LOGS)/image_clock.log 2>&1 || (tail -20 $(LOGS)/image_clock.log; exit 1)

# Clock insertion, skew and slew in both modes at both corners
define clock_report
$(STAMPS)/clock_$(1).done: $(STAMPS)/clock_$(1).sha
	for mode in func shift; do for corner in SS FF; do \
	  CLOCK_DB=$(FLOW_OUT)/$(1).odb CLOCK_SDC=constraints/$$$$mode.sdc CLOCK_CORNER=$$$$corner FLOW_OUT=$(FLOW_OUT) \
	    $(PNR_RUN) flow/clock_report.tcl > $(LOGS)/clock_$(1)_$$$${mode}_$$$$corner.log 2>&1 \
	    || { grep -E "^(FAIL|clock_report)" $(LOGS)/clock_$(1)_$$$${mode}_$$$$corner.log; exit 1; }; \
	  grep -E "^clock_report: $$$$mode" $(LOGS)/clock_$(1)_$$$${mode}_$$$$corner.log; \
	done; done
	@touch $$@
endef
$(eval $(call clock_report,4_1_cts))
$(eval $(call clock_report,6_final))

# The clock report must fail on a skew limit that no tree meets
clock-report-bad: $(FLOW_OUT)/4_1_cts.odb
	! CLOCK_DB=$(FLOW_OUT)/4_1_cts.odb CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=SS CLOCK_SKEW_MAX=5 FLOW_OUT=$(FLOW_OUT) \
	  $(PNR_RUN) flow/clock_report.tcl > $(LOGS)/clock_bad.log 2>&1
	@grep -E "^(FAIL|clock_report)" $(LOGS)/clock_bad.log

# Floorplan and scan targets on the placed design
$(STAMPS)/check_placed.done: $(STAMPS)/check_placed.sha
	CHECK_DEF=$(FLOW_OUT)/3_4_place_detail.def $(PNR_RUN) flow/check_floorplan.tcl > $(LOGS)/check_placed.log 2>&1 || (grep -E "^(FAIL|check_floorplan)" $(LOGS)/check_placed.log; exit 1)
	@grep -E "^check_floorplan" $(LOGS)/check_placed.log
	@touch $@

# CI: constraints in both modes, macros, supplies, then floorplan and scan
# targets on a legalized copy of the global placement
$(STAMPS)/ci_place.done: $(STAMPS)/ci_place.sha
	for mode in func shift; do \
	  CHECK_STAGE=3_2_scan_stitch CHECK_SDC=constraints/$$mode.sdc FLOW_OUT=$(FLOW_OUT) $(PNR_RUN) flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 \
	    || { grep -E "^(FAIL|ci_checks)" $(LOGS)/ci_$$mode.log; exit 1; }; \
	  grep -E "^ci_checks" $(LOGS)/ci_$$mode.log; \
	done
	CHECK_DEF=$(FLOW_OUT)/ci_legal.def $(PNR_RUN) flow/check_floorplan.tcl > $(LOGS)/check_ci.log 2>&1 || (grep -E "^(FAIL|check_floorplan)" $(LOGS)/check_ci.log; exit 1)
	@grep -E "^check_floorplan" $(LOGS)/check_ci.log
	@touch $@

# The check must fail on a floorplan that breaks its targets
check-floorplan-bad: $(FLOW_OUT)/3_4_place_detail.odb
	FLOW_OUT=$(FLOW_OUT) $(PNR_RUN) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	! CHECK_DEF=$(FLOW_OUT)/bad_floorplan.def $(PNR_RUN) flow/check_floorplan.tcl > $(LOGS)/check_bad.log 2>&1
	@grep -E "^(FAIL|check_floorplan)" $(LOGS)/check_bad.log

# CI: the stitched netlist must be proved equal to the RTL in functional mode
$(STAMPS)/equiv.done: $(STAMPS)/equiv.sha
	$(EQUIV_RUN) $(FLOW_OUT)/3_2_scan_stitch.v $(FLOW_OUT)/synth/stages $(FLOW_OUT)/equiv $(RTL_FILES) > $(LOGS)/equiv.log 2>&1 || (tail -20 $(LOGS)/equiv.log; exit 1)
	@grep -E "^equiv: proved" $(LOGS)/equiv.log
	@touch $@

# CI: the early sign-off run on the stitched layout. Its best verdict is
# partial, and it must name no failed check.
EARLY_OUT := build/signoff/early
$(STAMPS)/early.done: $(STAMPS)/early.sha
	signoff run signoff/wfst_decoder.toml --early $(FLOW_OUT)/3_2_scan_stitch.def --out $(EARLY_OUT) > $(LOGS)/early.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|SIGNOFF)" $(LOGS)/early.log; \
	  grep -q "^SIGNOFF PARTIAL" $(LOGS)/early.log && ! grep -q "^FAIL" $(LOGS)/early.log \
	    || { echo "early: status $$status, not a clean partial verdict"; exit 1; }
	@touch $@
