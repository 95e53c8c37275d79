# Simulator: poppy, four-state, with the kit's SRAM and cell models.
#
#   sim-RUN             the testbench wrp_tb with +test=RUN (sim-frames_full, sim-workload ...)
#   sim-probe           the gather probe tests/wrp_probe_tb.sv on the workload
#   sim-probe-hostile   the same on the gather cycle model's hostile mesh (+mesh=per_plane)
#   sim-trace-RUN       run RUN under tests/wrp_trace_tb.sv, grant trace in build/sim/RUN.trace
#   sim-credits         the gather credit check tests/wrp_credit_tb.sv on every run of the sign-off list
#   sim-credits-RUN     the same on one run
#   sim-frames-seq      every case of the frame sequencing bench tests/wrp_frame_tb.sv, each tried
#   sim-frames-seq-CASE the same on one case (sof_twice, cut_row, enable_again ...)
#
# The same on the late change's patched copy (make eco-rtl), logged to build/eco/sim:
#
#   eco-sim-RUN         the patched testbench with +test=RUN
#   eco-probe-MESH      the gather probe on reference case MESH, every wait at most 8
#   eco-probe           the same on both worst legal meshes (worst, aged_worst)
#   eco-trace-RUN       the grant trace of run RUN, with each head's aged flag
#   eco-test            every run of the sign-off list and frames_full, each tried
#   eco-compare         the patched workload's grants on worst and aged_worst against the cycle
#                       model's aged rule, oldest first: every decision by the rule, every request of
#                       lines 3 to 9 with the model's wait, the lowest lane rates within two points,
#                       and on aged_worst some decisions that lane order would take otherwise
#   eco-compare-bad     the same comparison on aged_worst with the model in lane order, which must fail
#   eco-order-bad       the grant check on a copy of the patched RTL that takes aged heads in lane
#                       order, which must fail
#   eco-gather-order-bad
#                       the patched testbench's gather run on that lane-order copy, which must fail
#                       on layout D's waits
#   eco-frames-seq-r2-CASE
#                       a case of the frame sequencing bench on a copy of the patched RTL at R=2, Q=4
#
# Each run compiles and simulates in one call and logs to build/sim/NAME.log. It passes when
# the simulator exits 0 and the log holds the bench's BENCH PASS (and the probe's PROBE PASS)
# with no FAIL line of either.

SIM_BUILD := build/sim
SIM_THREADS := 8
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
SIM_FILES := $(RTL_FILES_top) $(call bench_files,design.json)

# $(call simulate,NAME,TOP,EXTRA FILES,PLUSARGS,WORDS THAT MUST BE PRINTED), with the files of SIM_FILES
simulate = @echo "simulating $(1)"; mkdir -p $(SIM_BUILD) && \
	$(POPPY) sim +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(SIM_FILES) $(3) --top $(2) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(SIM_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|BENCH|PROBE|TRACE)' $(SIM_BUILD)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -5 $(SIM_BUILD)/$(1).log; echo "$(1): simulator exit $$status"; exit 1; fi; \
	if grep -Eq '^(BENCH|PROBE|TRACE) FAIL' $(SIM_BUILD)/$(1).log; then exit 1; fi; \
	for word in $(5); do grep -q "^$$word PASS" $(SIM_BUILD)/$(1).log || { echo "$(1): no $$word PASS"; exit 1; }; done

bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(a.removeprefix("+test=") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

.PHONY: sim-probe sim-probe-hostile sim-credits sim-frames-seq

sim-probe:
	$(call simulate,probe,wrp_probe_tb,tests/wrp_probe_tb.sv,+test=workload,BENCH PROBE)

sim-probe-hostile:
	$(call simulate,probe_hostile,wrp_probe_tb,tests/wrp_probe_tb.sv,+test=workload +mesh=per_plane,BENCH PROBE)

# Every case of the frame sequencing bench is tried, and the summary names the ones that failed.
FRAME_SEQ_CASES := sof_twice sof_twice_rows sof_once cut_row cut_row_none cut_row_full short_cut short_cut_none enable_again \
	ring_boundary sof_boundary

sim-frames-seq:
	@failed=""; for name in $(FRAME_SEQ_CASES); do \
	  start=$$(date +%s); $(MAKE) --no-print-directory sim-frames-seq-$$name || failed="$$failed $$name"; \
	  echo "sim-frames-seq-$$name: $$(( $$(date +%s) - start )) s"; done; \
	if [ -n "$$failed" ]; then echo "sim-frames-seq failed:$$failed"; exit 1; fi; echo "sim-frames-seq: every case passed"

sim-frames-seq-%:
	$(call simulate,frames_seq_$*,wrp_frame_tb,tests/wrp_frame_tb.sv,+case=$*,BENCH)

sim-credits: $(addprefix sim-credits-,$(call bench_runs,design.json))

sim-credits-%:
	$(call simulate,credits_$*,wrp_credit_tb,tests/wrp_credit_tb.sv,+test=$*,BENCH)

sim-%:
	$(call simulate,$*,wrp_tb,,+test=$*,BENCH)

sim-trace-%:
	$(call simulate,trace_$*,wrp_trace_tb,tests/wrp_trace_tb.sv,+test=$* +grant_trace=$(SIM_BUILD)/$*.trace,BENCH TRACE)

# late change, on the copy that make eco-rtl patched
ECO_SIM_SRC := build/eco/src
ECO_SIM_CASES := +cases=$(ECO_SIM_SRC)/tests/cases
ECO_RUNS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')) frames_full
ECO_TARGETS := $(addprefix eco-sim-,$(ECO_RUNS)) eco-probe-worst eco-probe-aged_worst eco-trace-gather eco-trace-workload

$(ECO_TARGETS) eco-test: SIM_BUILD := build/eco/sim
$(ECO_TARGETS) eco-test: SIM_FILES = $(addprefix $(ECO_SIM_SRC)/,$(RTL_FILES_top) $(call bench_files,design.json))

.PHONY: eco-test eco-probe

eco-sim-%: eco-rtl
	$(call simulate,$*,wrp_tb,,+test=$* $(ECO_SIM_CASES),BENCH)

eco-probe: eco-probe-worst eco-probe-aged_worst

eco-probe-%: eco-rtl
	$(call simulate,probe_$*,wrp_probe_tb,$(ECO_SIM_SRC)/tests/wrp_probe_tb.sv,+test=workload +mesh=$* +max_gather_wait=8 $(ECO_SIM_CASES),BENCH PROBE)

eco-trace-%: eco-rtl
	$(call simulate,trace_$*,wrp_trace_tb,$(ECO_SIM_SRC)/tests/wrp_trace_tb.sv,+test=$* $(ECO_SIM_CASES) +grant_trace=$(SIM_BUILD)/$*.trace,BENCH TRACE)

# Every run is tried, and the summary names the ones that failed.
eco-test: eco-rtl
	@failed=""; for target in $(addprefix eco-sim-,$(ECO_RUNS)); do \
	  start=$$(date +%s); $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "$$target: $$(( $$(date +%s) - start )) s"; done; \
	if [ -n "$$failed" ]; then echo "eco-test failed:$$failed"; exit 1; fi; echo "eco-test: every run passed"

# Grants of the patched RTL against the cycle model. The workload runs one reference case under
# the trace bench, which checks every bank's grant by the rule, and the model runs the same rule
# at the package's Q with one line more than compared, since its run ends after its last line.
# The comparison leaves out lines 0 to 2, in which the lanes wait for the source rows that the
# testbench writes from the frame's start. The workload's own verdict is eco-sim-workload's, so a
# grant run must only reach the bench's end and pass the trace bench's check.
ECO_COMPARE_MESHES := worst aged_worst
ECO_QUEUE_DEPTH := $(shell sed -n 's/.*int QUEUE_DEPTH = \([0-9]*\);.*/\1/p' rtl/wrp_pkg.sv)
ECO_ORDER_SRC := build/eco/lane_order/src
ECO_ORDER_FIELD := $(ECO_ORDER_SRC)/rtl/top/wrp_bank_field.sv

# $(call grant_run,NAME,SOURCE FOLDER,MESH), logged to build/eco/sim/NAME.log with NAME.trace
grant_run = @echo "simulating $(1)"; mkdir -p build/eco/sim && \
	$(POPPY) sim +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(addprefix $(2)/,$(RTL_FILES_top) $(call bench_files,design.json)) \
	  $(2)/tests/wrp_trace_tb.sv --top wrp_trace_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  +test=workload +mesh=$(3) +cases=$(2)/tests/cases +grant_trace=build/eco/sim/$(1).trace \
	  > build/eco/sim/$(1).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|BENCH|TRACE)' build/eco/sim/$(1).log; \
	grep -Eq '^BENCH (PASS|FAIL)' build/eco/sim/$(1).log || { tail -5 build/eco/sim/$(1).log; echo "$(1): the workload did not reach its end"; exit 1; }

# $(call model_run,NAME,MESH,AGED ORDER), the model's figures and trace in build/eco/sim
model_run = python3 model/gather_cycle_model.py --rows 1 --rules aged --aged-order $(3) --queue $(ECO_QUEUE_DEPTH) \
	  --mesh $(2) --first 6 --count 4 --lines 11 --trace build/eco/sim/$(1).trace > build/eco/sim/$(1).txt

.PHONY: eco-compare eco-compare-bad eco-order-copy eco-order-bad eco-gather-order-bad

eco-compare: $(addprefix eco-compare-,$(ECO_COMPARE_MESHES))
	@grep -Eq '^FIGURE order_decisions [1-9]' build/eco/sim/grants_aged_worst.log \
	  || { echo "eco-compare: no decision on aged_worst in which lane order would grant otherwise"; exit 1; }
	@echo "eco-compare: the patched RTL grants as the model's rule on every mesh"

eco-grants-%: eco-rtl
	$(call grant_run,grants_$*,$(ECO_SIM_SRC),$*); \
	if [ $$status -ne 0 ] || ! grep -q '^TRACE PASS' build/eco/sim/grants_$*.log; then echo "grants_$*: simulator exit $$status"; exit 1; fi

eco-compare-%: eco-grants-%
	$(call model_run,model_$*,$*,oldest)
	python3 model/compare_trace.py build/eco/sim/grants_$*.trace build/eco/sim/model_$*.trace \
	  --rates build/eco/sim/grants_$*.log build/eco/sim/model_$*.txt

eco-compare-bad: eco-grants-aged_worst
	$(call model_run,model_aged_worst_lane_order,aged_worst,fixed)
	@! python3 model/compare_trace.py build/eco/sim/grants_aged_worst.trace build/eco/sim/model_aged_worst_lane_order.trace \
	  --rates build/eco/sim/grants_aged_worst.log build/eco/sim/model_aged_worst_lane_order.txt > build/eco/sim/compare_bad.log 2>&1 \
	  || { cat build/eco/sim/compare_bad.log; echo "eco-compare-bad: the model in lane order was not told apart"; exit 1; }
	@grep -E '^(lane|FAIL)' build/eco/sim/compare_bad.log
	@grep -q 'with another wait' build/eco/sim/compare_bad.log
	@echo "eco-compare-bad: the model in lane order fails the comparison, as it must"

# The copy's bank field orders the aged heads by the lower lanes instead of by their entry, the one change.
eco-order-copy: eco-rtl
	rm -rf $(dir $(ECO_ORDER_SRC)) && mkdir -p $(dir $(ECO_ORDER_SRC)) && cp -r $(ECO_SIM_SRC) $(ECO_ORDER_SRC)
	sed -i 's/assign aged_first = aged_before;/assign aged_first = '"'"'1;/' $(ECO_ORDER_FIELD)
	@test "$$(grep -c "assign aged_first = '1;" $(ECO_ORDER_FIELD))" = 1 \
	  || { echo "eco-order-copy: the lane-order copy was not made"; exit 1; }

eco-order-bad: eco-order-copy
	$(call grant_run,grants_lane_order,$(ECO_ORDER_SRC),aged_worst); \
	if ! grep -q '^TRACE FAIL .* granted otherwise than the rule' build/eco/sim/grants_lane_order.log; then \
	  echo "eco-order-bad: the lane-order arbiter passed the grant check"; exit 1; fi
	@grep -m 3 'TRACE FAIL cycle' build/eco/sim/grants_lane_order.log
	@echo "eco-order-bad: the lane-order arbiter fails the grant check, as it must"

# The sign-off testbench sees the grant order only through the counters. Layout D of the gather run
# reads PERF_WAIT 6 and 6 for the near lanes by the rule, and 5 and 7 in lane order.
eco-gather-order-bad: eco-order-copy
	@echo "simulating gather_lane_order"; mkdir -p build/eco/sim && \
	$(POPPY) sim +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(addprefix $(ECO_ORDER_SRC)/,$(RTL_FILES_top) $(call bench_files,design.json)) \
	  --top wrp_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +test=gather +cases=$(ECO_ORDER_SRC)/tests/cases \
	  > build/eco/sim/gather_lane_order.log 2>&1; \
	status=$$?; grep -E '^BENCH' build/eco/sim/gather_lane_order.log; \
	grep -Eq '^BENCH FAIL [0-9]+ errors in gather' build/eco/sim/gather_lane_order.log \
	  || { tail -5 build/eco/sim/gather_lane_order.log; echo "eco-gather-order-bad: simulator exit $$status, and the lane-order arbiter passed the gather run"; exit 1; }; \
	grep -q '^BENCH FAIL read of PERF_WAIT [23] after the requests released in layout D' build/eco/sim/gather_lane_order.log \
	  || { echo "eco-gather-order-bad: the gather run failed, but not on layout D's waits"; exit 1; }
	@echo "eco-gather-order-bad: the patched testbench fails the lane-order arbiter on layout D, as it must"

# The frame sequencing bench at R=2 and Q=4, on a copy of the patched tree with both set in its
# package. ring_boundary takes its mesh and vout_ready pattern from the package's ROWS.
ECO_ROWS2_SRC := build/eco/rows2/src
ECO_ROWS2_PACKAGE := $(ECO_ROWS2_SRC)/rtl/wrp_pkg.sv

.PHONY: eco-rows2-copy

eco-rows2-copy: eco-rtl
	rm -rf $(dir $(ECO_ROWS2_SRC)) && mkdir -p $(dir $(ECO_ROWS2_SRC)) && cp -r $(ECO_SIM_SRC) $(ECO_ROWS2_SRC)
	sed -i -e 's/int ROWS = [0-9]*;/int ROWS = 2;/' -e 's/int QUEUE_DEPTH = [0-9]*;/int QUEUE_DEPTH = 4;/' $(ECO_ROWS2_PACKAGE)
	@grep -q 'localparam int ROWS = 2;' $(ECO_ROWS2_PACKAGE) && grep -q 'localparam int QUEUE_DEPTH = 4;' $(ECO_ROWS2_PACKAGE) \
	  || { echo "eco-rows2-copy: ROWS and QUEUE_DEPTH were not set in the copy"; exit 1; }

eco-frames-seq-r2-%: SIM_BUILD := build/eco/sim
eco-frames-seq-r2-%: SIM_FILES = $(addprefix $(ECO_ROWS2_SRC)/,$(RTL_FILES_top) $(call bench_files,design.json))

eco-frames-seq-r2-%: eco-rows2-copy
	$(call simulate,frames_seq_r2_$*,wrp_frame_tb,$(ECO_ROWS2_SRC)/tests/wrp_frame_tb.sv,+case=$*,BENCH)

# The probe against a copy of the counters that takes the old rule's opposite for a waiting
# pixel (sign-off's surviving mutant of that line). The probe reads the counters' rule at the
# lanes' pins, so it must fail the copy.
RULE_BAD_SRC := build/sim/rule_bad
RULE_BAD_COUNTERS := $(RULE_BAD_SRC)/rtl/top/wrp_perf_counters.sv

.PHONY: sim-probe-rule-bad

sim-probe-rule-bad:
	rm -rf $(RULE_BAD_SRC) && mkdir -p $(RULE_BAD_SRC) && cp -r rtl $(RULE_BAD_SRC)/
	sed -i 's/assign stalled = (lane_px_valid\[l\] & ~ready_seen\[l\] & ~lane_request\[l\])/assign stalled = ~(lane_px_valid[l] \& ~ready_seen[l] \& ~lane_request[l])/' $(RULE_BAD_COUNTERS)
	@test "$$(grep -c 'assign stalled = ~(' $(RULE_BAD_COUNTERS))" = 1 \
	  || { echo "sim-probe-rule-bad: the copy was not made"; exit 1; }
	@echo "simulating probe_rule_bad"; mkdir -p $(SIM_BUILD); \
	$(POPPY) sim +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(subst rtl/,$(RULE_BAD_SRC)/rtl/,$(RTL_FILES_top)) \
	  $(call bench_files,design.json) tests/wrp_probe_tb.sv --top wrp_probe_tb \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +test=workload > $(SIM_BUILD)/probe_rule_bad.log 2>&1; \
	grep -E '^PROBE FAIL lane [0-9]: the counters differ' $(SIM_BUILD)/probe_rule_bad.log \
	  || { tail -5 $(SIM_BUILD)/probe_rule_bad.log; echo "sim-probe-rule-bad: the probe passed the counters with the inverted rule"; exit 1; }
	@echo "sim-probe-rule-bad: the probe fails the counters with the inverted rule, as it must"
