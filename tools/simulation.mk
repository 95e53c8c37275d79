# Simulator: poppy, four-state, with the kit's SRAM and cell models.
#
#   sim-RUN             the testbench wrp_tb with +test=RUN (sim-frames_full, sim-workload ...)
#   sim-probe           the gather probe tests/wrp_probe_tb.sv on the workload
#   sim-probe-hostile   the same on the gather cycle model's hostile mesh (+mesh=per_plane)
#   sim-trace-RUN       run RUN under tests/wrp_trace_tb.sv, grant trace in build/sim/RUN.trace
#
# The same on the late change's patched copy (make eco-rtl), logged to build/eco/sim:
#
#   eco-sim-RUN         the patched testbench with +test=RUN
#   eco-probe-MESH      the gather probe on reference case MESH, every wait at most 8
#   eco-probe           the same on both worst legal meshes (worst, aged_worst)
#   eco-trace-RUN       the grant trace of run RUN, with each head's aged flag
#   eco-test            every run of the sign-off list and frames_full, each tried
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
	status=$$?; grep -E '^(FIGURE|BENCH|PROBE)' $(SIM_BUILD)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -5 $(SIM_BUILD)/$(1).log; echo "$(1): simulator exit $$status"; exit 1; fi; \
	if grep -Eq '^(BENCH|PROBE) FAIL' $(SIM_BUILD)/$(1).log; then exit 1; fi; \
	for word in $(5); do grep -q "^$$word PASS" $(SIM_BUILD)/$(1).log || { echo "$(1): no $$word PASS"; exit 1; }; done

.PHONY: sim-probe sim-probe-hostile

sim-probe:
	$(call simulate,probe,wrp_probe_tb,tests/wrp_probe_tb.sv,+test=workload,BENCH PROBE)

sim-probe-hostile:
	$(call simulate,probe_hostile,wrp_probe_tb,tests/wrp_probe_tb.sv,+test=workload +mesh=per_plane,BENCH PROBE)

sim-%:
	$(call simulate,$*,wrp_tb,,+test=$*,BENCH)

sim-trace-%:
	$(call simulate,trace_$*,wrp_trace_tb,tests/wrp_trace_tb.sv,+test=$* +grant_trace=$(SIM_BUILD)/$*.trace,BENCH)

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
	$(call simulate,trace_$*,wrp_trace_tb,$(ECO_SIM_SRC)/tests/wrp_trace_tb.sv,+test=$* $(ECO_SIM_CASES) +grant_trace=$(SIM_BUILD)/$*.trace,BENCH)

# Every run is tried, and the summary names the ones that failed.
eco-test: eco-rtl
	@failed=""; for target in $(addprefix eco-sim-,$(ECO_RUNS)); do \
	  start=$$(date +%s); $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "$$target: $$(( $$(date +%s) - start )) s"; done; \
	if [ -n "$$failed" ]; then echo "eco-test failed:$$failed"; exit 1; fi; echo "eco-test: every run passed"
