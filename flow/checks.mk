# The project's own sign-off checks on the final layouts of both levels, and the planted faults
# that each must catch. Included by the Makefile after its layout rules, whose names it uses.

-include tools/checks.mk

CHECK_DIR := build/checks
CHECK_MODES := func shift
CHECK_CORNERS := slow typ fast

CHECK_TOP_NETLIST := $(FINAL_DEF_top:.def=.v)
CHECK_LANE_NETLIST := $(FINAL_DEF_lane:.def=.v)
CHECK_TOP_PARASITICS := build/signoff/wrp_top/parasitics $(FINAL_DEF_top:.def=.spef)
CHECK_LANE_PARASITICS := build/signoff/wrp_lane/parasitics $(FINAL_DEF_lane:.def=.spef)
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MESH_SRAM_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BANK_SRAM_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(CHECK_DIR)/cells/cells.v

.PHONY: check-all check-all-bad check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad \
	check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad \
	check-layout-targets check-layout-targets-bad check-eco-names check-eco-names-bad check-tools

check-all: check-flat-timing check-clock-tree check-scan-shift check-four-state check-layout-targets check-eco-names
check-all-bad: check-flat-timing-bad check-clock-tree-bad check-scan-shift-bad check-four-state-bad check-layout-targets-bad \
	check-eco-names-bad

check-tools:
	@[ -n "$(CHECK_TIMER)" ] && [ -n "$(CHECK_SIM)" ] || { echo "checks: no timer or simulator command (tools/checks.mk)"; exit 1; }

# $(call detected,LOG,PATTERN) follows a check run on a planted fault: that run must have
# failed, and its log must name the fault.
detected = status=$$?; if [ $$status -eq 0 ] || ! grep -Eq '$(2)' $(1); then \
	echo "$(1): the planted fault was not detected"; exit 1; fi; \
	grep -E '$(2)' $(1) | head -2; echo "$(1): detected, as it must be"

# Flat timing and clock arrival across both levels

# $(call flat_env,MODE,CORNER,REPORT_FOLDER)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/wrp_top.$(1).sdc FLAT_REPORT_DIR=$(3) \
	FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	FLAT_TOP_LAYOUT=$(FINAL_DEF_top) FLAT_LANE_LAYOUT=$(FINAL_DEF_lane) \
	FLAT_TOP_PARASITICS="$(CHECK_TOP_PARASITICS)" FLAT_LANE_PARASITICS="$(CHECK_LANE_PARASITICS)"

FLAT_SCRIPTS := scripts/flat_design.tcl scripts/flat_timing.tcl scripts/clock_tree.tcl

# $(call flat_runs,SCRIPT,FOLDER,SUMMARY PATTERN): every mode and corner in a session of its own
flat_runs = mkdir -p $(2); status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(2)/$${mode}_$${corner}.log; \
	  $(call flat_env,$$mode,$$corner,$(2)/$${mode}_$${corner}) $(CHECK_TIMER) $(1) > $$log 2>&1 || status=1; \
	  grep -Eq "^[a-z ]+ $$mode $$corner: PASS" $$log || status=1; \
	  grep -E '$(3)' $$log; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "$(2): FAIL, see the logs there"; exit 1; fi; echo "$(2): PASS"

check-flat-timing: check-tools $(FLAT_SCRIPTS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@$(call flat_runs,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing,^(FAIL|parasitics w|flat |loop ))

check-clock-tree: check-tools $(FLAT_SCRIPTS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@$(call flat_runs,scripts/clock_tree.tcl,$(CHECK_DIR)/clock_tree,^(FAIL|PASS|clk |clock slew))

# Every clock setup check loses 6 ns, so setup and the arbitration loop both fail, and a
# lane's parasitics are missing.
check-flat-timing-bad: check-tools $(FLAT_SCRIPTS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	@$(call flat_env,func,slow,$(CHECK_DIR)/bad/flat_tight) FLAT_SDC=tests/cases/flat_timing_tight.sdc \
	  $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECK_DIR)/bad/flat_tight.log 2>&1; \
	$(call detected,$(CHECK_DIR)/bad/flat_tight.log,^FAIL setup func slow: worst slack -)
	@grep -Eq '^FAIL loop func slow: worst slack' $(CHECK_DIR)/bad/flat_tight.log || \
	  { echo "$(CHECK_DIR)/bad/flat_tight.log: the loop under the tight constraints was not caught"; exit 1; }; \
	grep -E '^FAIL loop' $(CHECK_DIR)/bad/flat_tight.log | head -1; echo "$(CHECK_DIR)/bad/flat_tight.log: loop detected, as it must be"
	@$(call flat_env,func,slow,$(CHECK_DIR)/bad/flat_unextracted) FLAT_LANE_PARASITICS=tests/cases/no_such_parasitics \
	  $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECK_DIR)/bad/flat_unextracted.log 2>&1; \
	$(call detected,$(CHECK_DIR)/bad/flat_unextracted.log,^FAIL parasitics)

# u_lane0's clock comes four delay cells late, and a clock-path slew limit that the tree misses.
check-clock-tree-bad: check-tools $(FLAT_SCRIPTS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	@$(call flat_env,func,slow,$(CHECK_DIR)/bad/clock_late) CHECK_PLANT=tests/cases/clock_late_lane.tcl \
	  $(CHECK_TIMER) scripts/clock_tree.tcl > $(CHECK_DIR)/bad/clock_late.log 2>&1; \
	$(call detected,$(CHECK_DIR)/bad/clock_late.log,^FAIL port registers)
	@$(call flat_env,func,slow,$(CHECK_DIR)/bad/clock_slew) FLAT_SDC=tests/cases/clock_slew_limit.sdc \
	  $(CHECK_TIMER) scripts/clock_tree.tcl > $(CHECK_DIR)/bad/clock_slew.log 2>&1; \
	$(call detected,$(CHECK_DIR)/bad/clock_slew.log,^FAIL clock slew)

# Scan shift through every chain of the routed netlists

# Functional models of the kit's cells, from their Liberty
$(CELL_MODELS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/models.log 2>&1 \
	  || { tail -5 $(@D)/models.log; exit 1; }

SCAN_BENCH := scripts/scan_chain_probe.sv scripts/sg13g2_slgcp_1.v scripts/scan_shift.py
SCAN_LANE_FILES = $(CELL_MODELS) scripts/sg13g2_slgcp_1.v $(MESH_SRAM_MODELS)
SCAN_TOP_FILES = $(SCAN_LANE_FILES) $(BANK_SRAM_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) \
	scripts/scan_chain_probe.sv scripts/scan_shift_top_tb.sv

check-scan-shift: check-tools $(SCAN_BENCH) scripts/scan_shift_lane_tb.sv scripts/scan_shift_top_tb.sv \
		$(CELL_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan_shift
	@$(CHECK_SIM) $(SCAN_LANE_FILES) $(CHECK_LANE_NETLIST) scripts/scan_chain_probe.sv scripts/scan_shift_lane_tb.sv \
	  --top scan_shift_lane_tb > $(CHECK_DIR)/scan_shift/wrp_lane.log 2>&1 || { tail -5 $(CHECK_DIR)/scan_shift/wrp_lane.log; exit 1; }
	@python3 scripts/scan_shift.py $(CHECK_DIR)/scan_shift/wrp_lane.log --level wrp_lane --chains 2 \
	  --netlist $(CHECK_LANE_NETLIST)
	@$(CHECK_SIM) $(SCAN_TOP_FILES) --top scan_shift_top_tb > $(CHECK_DIR)/scan_shift/wrp_top.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/scan_shift/wrp_top.log; exit 1; }
	@python3 scripts/scan_shift.py $(CHECK_DIR)/scan_shift/wrp_top.log --level wrp_top --chains 16 \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST):4

# The same shift through every chain of the ECO's routed netlist, whose flag flops took the
# places of spare scan flops in the top's clk chains
ECO_TOP_NETLIST := $(ECO_BUILD)/final/wrp_top.v
check-scan-shift-eco: check-tools $(SCAN_BENCH) scripts/scan_shift_top_tb.sv $(CELL_MODELS) $(CHECK_LANE_NETLIST) \
		$(ECO_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan_shift
	@$(CHECK_SIM) $(SCAN_LANE_FILES) $(BANK_SRAM_MODELS) $(CHECK_LANE_NETLIST) $(ECO_TOP_NETLIST) \
	  scripts/scan_chain_probe.sv scripts/scan_shift_top_tb.sv --top scan_shift_top_tb \
	  > $(CHECK_DIR)/scan_shift/wrp_top_eco.log 2>&1 || { tail -5 $(CHECK_DIR)/scan_shift/wrp_top_eco.log; exit 1; }
	@python3 scripts/scan_shift.py $(CHECK_DIR)/scan_shift/wrp_top_eco.log --level wrp_top --chains 16 \
	  --netlist $(ECO_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST):4

# One flop in the middle of the lane loses its scan input.
check-scan-shift-bad: check-tools $(SCAN_BENCH) scripts/scan_shift_lane_tb.sv tests/cases/scan_chain_break.py \
		$(CELL_MODELS) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 tests/cases/scan_chain_break.py $(CHECK_LANE_NETLIST) $(CHECK_DIR)/bad/wrp_lane_broken.v
	@$(CHECK_SIM) $(SCAN_LANE_FILES) $(CHECK_DIR)/bad/wrp_lane_broken.v scripts/scan_chain_probe.sv \
	  scripts/scan_shift_lane_tb.sv --top scan_shift_lane_tb > $(CHECK_DIR)/bad/scan_broken_sim.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/bad/scan_broken_sim.log; exit 1; }
	@python3 scripts/scan_shift.py $(CHECK_DIR)/bad/scan_broken_sim.log --level wrp_lane --chains 2 \
	  --netlist $(CHECK_DIR)/bad/wrp_lane_broken.v > $(CHECK_DIR)/bad/scan_broken.log 2>&1; \
	$(call detected,$(CHECK_DIR)/bad/scan_broken.log,^FAIL chain [0-9]+: broken)

# Four-state simulation of the RTL after reset

FOUR_STATE_FILES = -v $(KIT_MODELS)/sg13g2_udp.v -v $(KIT_MODELS)/sg13g2_stdcell.v $(BANK_SRAM_MODELS) $(MESH_SRAM_MODELS)

# $(call four_state,RTL FILES,LOG)
four_state = $(CHECK_SIM) $(FOUR_STATE_FILES) $(1) scripts/four_state_tb.sv --top four_state_tb > $(2) 2>&1

check-four-state: check-tools scripts/four_state_tb.sv design.json $(CHECK_RTL)
	@mkdir -p $(CHECK_DIR)/four_state
	@$(call four_state,$(CHECK_RTL),$(CHECK_DIR)/four_state/wrp_top.log); status=$$?; \
	grep -E '^(ERROR|four-state|FOUR-STATE)' $(CHECK_DIR)/four_state/wrp_top.log | head -24; \
	[ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(CHECK_DIR)/four_state/wrp_top.log

# The lanes' px_valid register loses its reset.
FOUR_STATE_PLANT := rtl/lane/wrp_lane_vertical.sv
check-four-state-bad: check-tools scripts/four_state_tb.sv tests/cases/four_state_no_reset.py $(CHECK_RTL)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 tests/cases/four_state_no_reset.py $(FOUR_STATE_PLANT) px_valid $(CHECK_DIR)/bad/$(notdir $(FOUR_STATE_PLANT))
	@$(call four_state,$(subst $(FOUR_STATE_PLANT),$(CHECK_DIR)/bad/$(notdir $(FOUR_STATE_PLANT)),$(CHECK_RTL)),$(CHECK_DIR)/bad/four_state.log); \
	$(call detected,$(CHECK_DIR)/bad/four_state.log,u_lane[0-3]\.px_valid is x after reset)

# Targets read from the final layouts: utilization, channels between the lanes, TopMetal2
# spacing, and the top's kept nets

CHECK_KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHECK_LANE_LEFS := $(CHECK_KIT_LEF) $(PLATFORM_DIR)/lef/$(MESH_SRAM).lef
CHECK_TOP_LEFS := $(CHECK_KIT_LEF) $(BANK_SRAM_VIEWS)/lef/$(BANK_SRAM).lef $(LANE_LEF)
CHECK_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# $(call layout_targets,LEVEL,DEF,LEFS,LOG[,NETLIST])
layout_targets = TARGET_LEVEL=$(1) TARGET_DEF=$(2) TARGET_LEFS="$(3)" TARGET_NETLIST=$(5) \
	openroad -exit -no_splash scripts/layout_targets.tcl > $(4) 2>&1
tm2_spacing = python3 scripts/tm2_spacing.py $(1) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --map $(CHECK_LAYER_MAP) > $(2) 2>&1

check-layout-targets: scripts/layout_targets.tcl scripts/tm2_spacing.py $(FINAL_DEF_lane) $(FINAL_DEF_top) $(CHECK_TOP_NETLIST) $(LANE_LEF)
	@mkdir -p $(CHECK_DIR)/layout_targets
	@status=0; \
	$(call layout_targets,wrp_lane,$(FINAL_DEF_lane),$(CHECK_LANE_LEFS),$(CHECK_DIR)/layout_targets/wrp_lane.log) || status=1; \
	$(call layout_targets,wrp_top,$(FINAL_DEF_top),$(CHECK_TOP_LEFS),$(CHECK_DIR)/layout_targets/wrp_top.log,$(CHECK_TOP_NETLIST)) || status=1; \
	$(call tm2_spacing,$(FINAL_DEF_top),$(CHECK_DIR)/layout_targets/tm2_spacing.log) || status=1; \
	grep -hE '^(PASS|FAIL|TopMetal2|  )' $(CHECK_DIR)/layout_targets/wrp_lane.log $(CHECK_DIR)/layout_targets/wrp_top.log \
	  $(CHECK_DIR)/layout_targets/tm2_spacing.log; \
	exit $$status

# A nearly empty lane core, a 60 um channel in the north row, and a 6 um TopMetal2 strap 2 um from its neighbour
LAYOUT_BAD := tests/cases/layout_bad
check-layout-targets-bad: scripts/layout_targets.tcl scripts/tm2_spacing.py
	@mkdir -p $(CHECK_DIR)/bad
	@$(call layout_targets,wrp_lane,$(LAYOUT_BAD)/wrp_lane.def,$(CHECK_KIT_LEF),$(CHECK_DIR)/bad/utilization.log); \
	$(call detected,$(CHECK_DIR)/bad/utilization.log,^FAIL utilization)
	@$(call layout_targets,wrp_top,$(LAYOUT_BAD)/wrp_top.def,$(CHECK_KIT_LEF) $(LAYOUT_BAD)/wrp_lane.lef,$(CHECK_DIR)/bad/channel.log); \
	$(call detected,$(CHECK_DIR)/bad/channel.log,^FAIL channel north)
	@$(call tm2_spacing,$(LAYOUT_BAD)/wrp_top.def,$(CHECK_DIR)/bad/tm2_spacing.log); \
	$(call detected,$(CHECK_DIR)/bad/tm2_spacing.log,^FAIL TopMetal2 spacing)

# Names by which the late change's ECO finds its cone in the top's routed netlist: each gather
# port's head registers, entry stamps, pointers, occupancy and clock gates, and each bank
# SRAM's read address pins, at the package's queue depth

ECO_NAMES := python3 scripts/eco_names.py $(CHECK_TOP_NETLIST) --package rtl/wrp_pkg.sv

check-eco-names: scripts/eco_names.py rtl/wrp_pkg.sv $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)/eco_names
	@$(ECO_NAMES) > $(CHECK_DIR)/eco_names/wrp_top.log 2>&1; status=$$?; \
	cat $(CHECK_DIR)/eco_names/wrp_top.log; exit $$status

# A head stamp flop of port 2 under a generic name, and an address pin of bank 7 tied low
check-eco-names-bad: scripts/eco_names.py tests/cases/eco_names_rename.py rtl/wrp_pkg.sv $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 tests/cases/eco_names_rename.py $(CHECK_TOP_NETLIST) $(CHECK_DIR)/bad/wrp_top_renamed.v
	@python3 scripts/eco_names.py $(CHECK_DIR)/bad/wrp_top_renamed.v --package rtl/wrp_pkg.sv \
	  > $(CHECK_DIR)/bad/eco_names.log 2>&1; \
	$(call detected,$(CHECK_DIR)/bad/eco_names.log,^FAIL registers of port 2: 1 of)
