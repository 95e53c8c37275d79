# Floorplan and scan targets of the placed levels, and a bad floorplan that must fail them

CHECK_KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHECK_BANK_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECK_MESH_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CHECK_BAD_CASE = tests/cases/floorplan_bad

.PHONY: check-targets check-targets-top check-targets-lane check-targets-bad check-targets-spares-bad \
	check-targets-rooms-bad check-targets-kept check-targets-kept-bad check-targets-lane-bad

check-targets: check-targets-lane check-targets-top check-targets-bad check-targets-spares-bad \
	check-targets-rooms-bad check-targets-kept check-targets-kept-bad check-targets-lane-bad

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

# A copy of the placed lane one row taller, which the outline target must fail; this target
# fails if it does not.
check-targets-lane-bad: $(call lane_db,place)
	mkdir -p build/tests
	awk '/^DIEAREA/ { $$8 = $$8 + 3780 } { print }' $(LANE_BUILD)/place/wrp_lane.def > build/tests/wrp_lane_tall.def
	CHECK_LEVEL=wrp_lane CHECK_DEF=build/tests/wrp_lane_tall.def CHECK_SETUP=$(LANE_FLOW)/setup.tcl \
	CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_MESH_LEF)" \
	openroad -exit -no_splash flow/check_targets.tcl > build/tests/targets_lane_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|targets)' build/tests/targets_lane_bad.log; \
	if [ $$status -eq 0 ] || ! grep -Eq '^FAIL outline: .* 551.88 um, 548.10 um high' build/tests/targets_lane_bad.log; then \
	  echo "check-targets-lane-bad: the taller lane was not failed on its outline"; exit 1; fi; \
	echo "check-targets-lane-bad: the taller lane fails on its outline, as it must"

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

# The placed top with a spare gate set down in bank 5's held room and port 2's room left open on
# Metal2, which the room target must fail; this target fails if it does not.
check-targets-rooms-bad: $(call top_db,place) tests/cases/held_room_filled.tcl
	mkdir -p build/tests
	CHECK_LEVEL=wrp_top CHECK_DEF=$(TOP_BUILD)/place/wrp_top.def CHECK_SETUP=$(TOP_FLOW)/setup.tcl \
	CHECK_PLANT=tests/cases/held_room_filled.tcl CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_BANK_LEF) $(LANE_LEF)" \
	openroad -exit -no_splash flow/check_targets.tcl > build/tests/targets_rooms_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|targets)' build/tests/targets_rooms_bad.log; \
	if [ $$status -eq 0 ] || ! grep -Eq '^FAIL held rooms: .*held_bank5 holds 1 cells.*held_port2 has no Metal2 blockage' \
	  build/tests/targets_rooms_bad.log; then \
	  echo "check-targets-rooms-bad: the filled and opened rooms were not found"; exit 1; fi; \
	echo "check-targets-rooms-bad: the filled and opened rooms are found, as they must be"

# Kept nets of the routed top: every net that the late change edits, by name in the final DEF
# and netlist, and the arbiters alone between the request and winner nets
# (scripts/layout_targets.tcl).
kept_targets = TARGET_LEVEL=wrp_top TARGET_DEF=$(1) TARGET_NETLIST=$(2) \
	TARGET_LEFS="$(CHECK_KIT_LEFS) $(CHECK_BANK_LEF) $(LANE_LEF)" \
	openroad -exit -no_splash scripts/layout_targets.tcl > $(3) 2>&1

check-targets-kept: $(call top_db,final) scripts/layout_targets.tcl $(TOP_FLOW)/kept_nets.tcl
	mkdir -p build/tests
	$(call kept_targets,$(TOP_BUILD)/final/wrp_top.def,$(TOP_BUILD)/final/wrp_top.v,build/tests/targets_kept.log); \
	status=$$?; grep -E '^(PASS|FAIL|layout targets)' build/tests/targets_kept.log; exit $$status

# Bank 7's winner net of candidate 4 renamed and an address mux gate of bank 3 moved onto a
# net inside its arbiter, in copies of the final DEF and netlist; this target fails if the
# check passes them.
check-targets-kept-bad: $(call top_db,final) scripts/layout_targets.tcl tests/cases/kept_nets_break.py
	mkdir -p build/tests
	python3 tests/cases/kept_nets_break.py $(TOP_BUILD)/final/wrp_top.def build/tests/wrp_top_kept_bad.def \
	  $(TOP_BUILD)/final/wrp_top.v build/tests/wrp_top_kept_bad.v
	$(call kept_targets,build/tests/wrp_top_kept_bad.def,build/tests/wrp_top_kept_bad.v,build/tests/targets_kept_bad.log); \
	status=$$?; grep -E '^FAIL' build/tests/targets_kept_bad.log; \
	if [ $$status -eq 0 ] || ! grep -Eq '^FAIL kept nets winner: .*missing 1 ' build/tests/targets_kept_bad.log \
	  || ! grep -Eq '^FAIL arbiters between the kept nets: .*outside the arbiter reads' build/tests/targets_kept_bad.log; then \
	  echo "check-targets-kept-bad: the renamed net and the gate inside the arbiter were not both found"; exit 1; fi; \
	echo "check-targets-kept-bad: the renamed net and the gate inside the arbiter are found, as they must be"
