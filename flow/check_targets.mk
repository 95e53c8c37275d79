# Floorplan and scan targets of the placed levels, and a bad floorplan that must fail them

CHECK_KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHECK_BANK_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECK_MESH_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CHECK_BAD_CASE = tests/cases/floorplan_bad

.PHONY: check-targets check-targets-top check-targets-lane check-targets-bad check-targets-spares-bad

check-targets: check-targets-lane check-targets-top check-targets-bad check-targets-spares-bad

check-targets-top: $(call top_db,place)
	CHECK_LEVEL=wrp_top CHECK_DEF=$(TOP_BUILD)/place/wrp_top.def CHECK_SETUP=$(TOP_FLOW)/setup.tcl \
	CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_BANK_LEF) $(LANE_LEF)" \
	openroad -exit -no_splash flow/check_targets.tcl > $(TOP_BUILD)/place/targets.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|targets)' $(TOP_BUILD)/place/targets.log; exit $$status

check-targets-lane: $(call lane_db,place)
	CHECK_LEVEL=wrp_lane CHECK_DEF=$(LANE_BUILD)/place/wrp_lane.def CHECK_SETUP=$(LANE_FLOW)/setup.tcl \
	CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_MESH_LEF)" \
	openroad -exit -no_splash flow/check_targets.tcl > $(LANE_BUILD)/place/targets.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|targets)' $(LANE_BUILD)/place/targets.log; exit $$status

# The check must fail here; this target fails if it does not.
check-targets-bad:
	mkdir -p build/tests
	CHECK_LEVEL=wrp_top CHECK_DEF=$(CHECK_BAD_CASE)/wrp_top.def \
	CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_BANK_LEF) $(CHECK_BAD_CASE)/wrp_lane.lef" \
	openroad -exit -no_splash flow/check_targets.tcl > build/tests/targets_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|targets)' build/tests/targets_bad.log; \
	if [ $$status -eq 0 ] || ! grep -Eq '^targets: [0-9]+ passed, [1-9][0-9]* failed' build/tests/targets_bad.log; then \
	  echo "check-targets-bad: the bad floorplan was not failed by its targets"; exit 1; fi; \
	echo "check-targets-bad: the bad floorplan fails, as it must"

# The placed top with one spare flop of port 2 taken out of its chain, which the chain targets
# must fail; this target fails if they do not.
check-targets-spares-bad: $(call top_db,place) tests/cases/spare_off_chain.tcl
	mkdir -p build/tests
	CHECK_LEVEL=wrp_top CHECK_DEF=$(TOP_BUILD)/place/wrp_top.def CHECK_PLANT=tests/cases/spare_off_chain.tcl \
	CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_BANK_LEF) $(LANE_LEF)" \
	openroad -exit -no_splash flow/check_targets.tcl > build/tests/targets_spares_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|targets)' build/tests/targets_spares_bad.log; \
	if [ $$status -eq 0 ] || ! grep -Eq '^FAIL spare flops in clk chains: .* 1 outside' build/tests/targets_spares_bad.log; then \
	  echo "check-targets-spares-bad: the spare left out of its chain was not found"; exit 1; fi; \
	echo "check-targets-spares-bad: the spare left out of its chain is found, as it must be"
