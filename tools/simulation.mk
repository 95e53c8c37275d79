# Simulator: poppy, four-state, with the kit's SRAM and cell models.
#
#   sim-RUN             the testbench wrp_tb with +test=RUN (sim-frames_full, sim-workload ...)
#   sim-probe           the gather probe tests/wrp_probe_tb.sv on the workload
#   sim-probe-hostile   the same on the gather cycle model's hostile mesh (+mesh=per_plane)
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

# $(call simulate,NAME,TOP,EXTRA FILES,PLUSARGS,WORDS THAT MUST BE PRINTED)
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
