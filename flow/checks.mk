# Project checks

ifndef SIM
include tools/tools.mk
endif

FLOW_OUT ?= build/flow
CHECKS_OUT := build/checks
SEED ?= 1
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SCAN_NETLIST ?= $(FLOW_OUT)/3_4_place_detail.v
XCHECK_RTL ?= rtl
XCHECK_NETLIST ?= $(FLOW_OUT)/6_final.v
GRAPH_RATES ?= tests/perf/run_graph_rates.sh
STREAM_RATE ?= tests/perf/run_stream_rate.sh
VT_INPUT ?= $(FLOW_OUT)/3_4_place_detail.def
IR_REPORT ?= build/signoff/wfst_decoder/report.json
SPARES_DEF ?= $(FLOW_OUT)/6_final.def

SIM_ENV = SIM_TB_RUN='$(SIM_TB_RUN)' SIM_TB_SEED='$(SIM_TB_SEED)' SIM_GATE_FLAGS='$(SIM_GATE_FLAGS)' SEED=$(SEED)

.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad \
  check-vt check-vt-bad ir-report ir-report-cases graph-rates graph-rates-bad stream-rate stream-rate-bad \
  busy-peak busy-peak-bad occupancy spares spares-bad spares-image

# Run every check, then fail if any failed. A failed check whose name stands
# in signoff/pending is reported as open, as the sign-off command reports its
# own listed items, and does not fail the target.
own-checks:
	@failed=""; open=""; \
	for check in scan-shift xcheck xcheck-netlist check-vt ir-report graph-rates stream-rate spares; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then result=PASS; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then result="OPEN (listed in signoff/pending)"; open="$$open $$check"; \
	  else result=FAIL; failed="$$failed $$check"; fi; \
	  echo "own-checks: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "own-checks: OPEN$$open"; exit 0; fi; \
	echo "own-checks: PASS"

# Each check must fail on its bad case
own-checks-bad: scan-shift-bad xcheck-bad xcheck-netlist-bad check-vt-bad ir-report-cases graph-rates-bad stream-rate-bad spares-bad

# Lowest workload rate of 25 graphs at the 32-cycle fetch latency, with the
# lowest at 48 and 64 cycles beside it
graph-rates:
	RATES_OUT=$(abspath $(CHECKS_OUT))/rates $(GRAPH_RATES)

# Rate over one stream of 200 frames on graphs 14, 25 and 1, which the
# workload's 16-frame streams do not reach
stream-rate:
	STREAM_RATE_OUT=$(abspath $(CHECKS_OUT))/stream_rate RATE_THRESHOLD=1.2 $(STREAM_RATE)

# Logs whose last 50 frames fall below 1.2 on one graph must fail, though
# that graph's whole stream is above it
stream-rate-bad:
	mkdir -p $(CHECKS_OUT)
	! RATE_THRESHOLD=1.2 tests/perf/run_stream_rate.sh --logs tests/cases/stream_rate_slowing > $(CHECKS_OUT)/stream_rate_bad.log
	grep -q '^stream_rate: FAIL, graph 14 gives 1.150 over frames 151-200, below 1.2$$' $(CHECKS_OUT)/stream_rate_bad.log
	@echo "stream-rate-bad: failed as it must"

# A set of logs with one graph below 1.2 must fail
graph-rates-bad:
	mkdir -p $(CHECKS_OUT)
	! tests/perf/run_graph_rates.sh --logs tests/cases/graph_rates_low > $(CHECKS_OUT)/graph_rates_bad.log
	grep -q '^graph_rates: FAIL, graph 14 gives 1.150 at latency 32, below 1.2$$' $(CHECKS_OUT)/graph_rates_bad.log
	@echo "graph-rates-bad: failed as it must"

# Scan shift through every chain of the netlist
scan-shift:
	$(SIM_ENV) SCAN_OUT=$(CHECKS_OUT)/scan tests/scan/run_scan_shift.sh $(SCAN_NETLIST)

# A scan flop whose SE is tied low must break its chain
scan-shift-bad:
	mkdir -p $(CHECKS_OUT)/scan_bad
	tests/cases/scan_broken_enable.py $(SCAN_NETLIST) $(CHECKS_OUT)/scan_bad/broken_enable.v 10000
	! $(SIM_ENV) SCAN_OUT=$(CHECKS_OUT)/scan_bad tests/scan/run_scan_shift.sh $(CHECKS_OUT)/scan_bad/broken_enable.v
	@echo "scan-shift-bad: failed as it must"

# Control outputs known after reset, RTL from X
xcheck:
	$(SIM_ENV) XCHECK_OUT=$(CHECKS_OUT)/xcheck tests/xcheck/run_xcheck.sh $(XCHECK_RTL)

# An unreset word FIFO count must leave word_valid unknown
xcheck-bad:
	tests/cases/xcheck_unreset.sh $(CHECKS_OUT)/xcheck_bad/rtl
	! $(SIM_ENV) XCHECK_OUT=$(CHECKS_OUT)/xcheck_bad tests/xcheck/run_xcheck.sh $(CHECKS_OUT)/xcheck_bad/rtl
	@echo "xcheck-bad: failed as it must"

# Control outputs known after reset, routed netlist from X
xcheck-netlist:
	$(SIM_ENV) XCHECK_OUT=$(CHECKS_OUT)/xcheck_netlist tests/xcheck/run_xcheck.sh --netlist $(XCHECK_NETLIST)

# A word FIFO count with rst cut from its next-state logic must leave
# word_valid unknown
xcheck-netlist-bad:
	mkdir -p $(CHECKS_OUT)/xcheck_netlist_bad
	tests/cases/xcheck_netlist_unreset.py $(XCHECK_NETLIST) $(CHECKS_OUT)/xcheck_netlist_bad/unreset.v
	! $(SIM_ENV) XCHECK_OUT=$(CHECKS_OUT)/xcheck_netlist_bad tests/xcheck/run_xcheck.sh --netlist $(CHECKS_OUT)/xcheck_netlist_bad/unreset.v
	grep -q '^xcheck: word_valid unknown in ' $(CHECKS_OUT)/xcheck_netlist_bad/sim.log
	@echo "xcheck-netlist-bad: failed as it must"

# SLVT share of the standard cells
check-vt:
	tclsh flow/check_vt.tcl $(VT_INPUT)

check-vt-bad:
	! tclsh flow/check_vt.tcl tests/cases/vt_slvt_heavy.def
	@echo "check-vt-bad: failed as it must"

# IR drop at 1.25 times the workload's power, from the sign-off report
ir-report:
	python3 flow/ir_report.py $(IR_REPORT)

# The script passes a report within the limit, and fails one over it, one
# without drop figures and a missing file
ir-report-cases:
	python3 flow/ir_report.py tests/cases/ir_report_pass.json
	! python3 flow/ir_report.py tests/cases/ir_report_over.json
	! python3 flow/ir_report.py tests/cases/ir_report_no_drop.json
	! python3 flow/ir_report.py $(CHECKS_OUT)/no_such_report.json
	@echo "ir-report-cases: each case gave the result it must"

# Largest FRAME_LOAD busy count of the workload's 25 graphs and the 200-frame
# streams at fetch latencies of 32, 48 and 64 cycles, which must stay below
# saturation, and the probe's failure on logs with a saturated count
busy-peak:
	BUSY_PEAK_OUT=$(abspath $(CHECKS_OUT))/busy_peak tests/perf/run_busy_peak.sh

busy-peak-bad:
	mkdir -p $(CHECKS_OUT)
	! tests/perf/run_busy_peak.sh --logs $(abspath tests/cases/busy_peak_saturated) > $(CHECKS_OUT)/busy_peak_bad.log
	grep -q "^run_busy_peak: FAIL$$" $(CHECKS_OUT)/busy_peak_bad.log
	@echo "busy-peak-bad: the probe fails on a saturated count"

# Peak occupancy of the queues and tables held in flip-flops over the 25
# graphs and the 200-frame streams at fetch latencies of 32, 48 and 64 cycles
occupancy:
	OCCUPANCY_OUT=$(abspath $(CHECKS_OUT))/occupancy tests/perf/run_occupancy.sh

# Spare cells: listed by region and type, each idle with every input tied
spares:
	python3 flow/spare_report.py $(SPARES_DEF)

spares-bad:
	mkdir -p $(CHECKS_OUT)
	! python3 flow/spare_report.py tests/cases/spares_bad/spares_bad.def > $(CHECKS_OUT)/spares_bad.log
	grep -q "^spare_report: FAIL" $(CHECKS_OUT)/spares_bad.log
	@echo "spares-bad: the spare check fails on a spare that drives a net, a floating input and a clocked flop"

# Picture of the final layout with the spare cells marked
spares-image: $(SPARES_DEF)
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /^spare_/ { names = names " " $$2 } END { print "set eco_new_insts {" names " }" }' \
	  $(SPARES_DEF) > $(FLOW_OUT)/spares_marked.tcl
	$(GDS_RUN) -rd def_file=$(SPARES_DEF) -rd png=$(FLOW_OUT)/6_final_spares.png -rd marked=$(FLOW_OUT)/spares_marked.tcl \
	  -r flow/eco_image.py > $(FLOW_OUT)/logs/spares_image.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/spares_image.log; exit 1)
	@grep -E "^eco_image" $(FLOW_OUT)/logs/spares_image.log
