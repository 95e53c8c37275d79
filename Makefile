# Arboga-WRP: synthesis, layout, views and checks of both levels

# Content stamps
# A stage depends on a stamp of its sources instead of their dates. The stamp holds the
# checksum of each source file and the values of the make variables that the stage reads, and
# it is rewritten only when that content changes, so a fresh clone or a touched file rebuilds
# nothing that was built from the same content. A stamp NAME covers STAMP_FILES_NAME and
# STAMP_VARIABLES_NAME, and also those of the level in front of the first hyphen (lane for
# lane-place). Built inputs, such as the database of the stage before, stay date prerequisites.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha256
stamp_level = $(firstword $(subst -, ,$(1)))
stamp_files = $(sort $(STAMP_FILES_$(call stamp_level,$(1))) $(STAMP_FILES_$(1)))
stamp_variables = $(STAMP_VARIABLES_$(call stamp_level,$(1))) $(STAMP_VARIABLES_$(1))
shell_quote = '$(subst ','\'',$(1))'

# The new stamp is written beside the old one under the shell's process number, so make runs
# side by side never share a half-written file.
$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D); new=$@.$$$$; \
	{ sha256sum $(call stamp_files,$*) < /dev/null && \
	  printf '%s\n' $(foreach variable,$(call stamp_variables,$*),$(call shell_quote,$(variable)=$($(variable)))); } > $$new \
	  || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$*: sources changed"; fi

FORCE:

-include tools/tools.mk
include tools/layout.mk
-include tools/simulation.mk

# The names that tools/tools.mk shares with the layout flow, should it be missing
SYNTH_NETLIST_lane ?= build/wrp_lane/synth/synth.v
SYNTH_NETLIST_top ?= build/wrp_top/synth/synth.v
SYNTH_NETLIST_trial ?= build/wrp_top_trial/synth/synth.v
TRIAL_RTL ?= build/wrp_top_trial/src
FINAL_DEF_lane ?= build/wrp_lane/final/wrp_lane.def
FINAL_GDS_lane ?= build/wrp_lane/final/wrp_lane.gds
FINAL_DEF_top ?= build/wrp_top/final/wrp_top.def
FINAL_GDS_top ?= build/wrp_top/final/wrp_top.gds
LANE_LEF ?= build/wrp_lane/views/wrp_lane.lef
LANE_LIB_slow ?= build/wrp_lane/views/wrp_lane_slow.lib
LANE_LIB_typ ?= build/wrp_lane/views/wrp_lane_typ.lib
LANE_LIB_fast ?= build/wrp_lane/views/wrp_lane_fast.lib

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

FLOW_LIB := $(wildcard flow/lib/*.tcl)
LAYOUT_VARIABLES := LAYOUT LAYOUT_THREADS PLATFORM_DIR PDK_ROOT

.PHONY: all test signoff worst-paths lane lane-floorplan lane-pdn lane-place lane-cts lane-route lane-final \
	lane-views lane-views-early lane-gds lane-picture lane-eco clean-lane \
	top top-floorplan top-pdn top-place top-cts top-route top-antenna top-final top-gds top-picture \
	check-flow-lane check-flow-top

all: lane top

# Warp lane

LANE_BUILD := build/wrp_lane
LANE_FLOW := flow/wrp_lane
LANE_NETLIST ?= $(SYNTH_NETLIST_lane)
LANE_SDC ?= constraints/wrp_lane.func.sdc
export LANE_BUILD LANE_NETLIST LANE_SDC

lane_db = $(LANE_BUILD)/$(1)/wrp_lane.odb
STAMP_FILES_lane := $(LANE_FLOW)/setup.tcl $(FLOW_LIB) tools/layout_hooks.tcl
STAMP_VARIABLES_lane := $(LAYOUT_VARIABLES) LANE_NETLIST LANE_SDC

STAMP_FILES_lane-floorplan := $(LANE_FLOW)/floorplan.tcl $(LANE_SDC)
STAMP_FILES_lane-pdn := $(LANE_FLOW)/pdn.tcl
STAMP_FILES_lane-place := $(LANE_FLOW)/place.tcl
STAMP_FILES_lane-clock := $(LANE_FLOW)/clock.tcl
STAMP_FILES_lane-route := $(LANE_FLOW)/route.tcl
STAMP_FILES_lane-final := $(LANE_FLOW)/final.tcl
STAMP_FILES_lane-eco := $(LANE_FLOW)/eco.tcl

$(call lane_db,floorplan): $(call stamp,lane-floorplan) $(LANE_NETLIST)
	rm -f $(LANE_BUILD)/stages.txt
	$(call run_layout,$(LANE_FLOW)/floorplan.tcl,$(LANE_BUILD)/floorplan/floorplan.log)

$(call lane_db,pdn): $(call stamp,lane-pdn) $(call lane_db,floorplan)
	$(call run_layout,$(LANE_FLOW)/pdn.tcl,$(LANE_BUILD)/pdn/pdn.log)

$(call lane_db,place): $(call stamp,lane-place) $(call lane_db,pdn)
	$(call run_layout,$(LANE_FLOW)/place.tcl,$(LANE_BUILD)/place/place.log)

$(call lane_db,clock): $(call stamp,lane-clock) $(call lane_db,place)
	$(call run_layout,$(LANE_FLOW)/clock.tcl,$(LANE_BUILD)/clock/clock.log)

$(call lane_db,route): $(call stamp,lane-route) $(call lane_db,clock)
	$(call run_layout,$(LANE_FLOW)/route.tcl,$(LANE_BUILD)/route/route.log)

$(call lane_db,final): $(call stamp,lane-final) $(call lane_db,route)
	$(call run_layout,$(LANE_FLOW)/final.tcl,$(LANE_BUILD)/final/final.log)

$(call lane_db,eco): $(call stamp,lane-eco) $(call lane_db,route)
	$(call run_layout,$(LANE_FLOW)/eco.tcl,$(LANE_BUILD)/eco/eco.log)

lane-floorplan: $(call lane_db,floorplan)
lane-pdn: $(call lane_db,pdn)
lane-place: $(call lane_db,place)
lane-cts: $(call lane_db,clock)
lane-route: $(call lane_db,route)
lane-final: $(call lane_db,final)
lane-eco: $(call lane_db,eco)
lane-gds: $(FINAL_GDS_lane)
lane: lane-final lane-views lane-gds

clean-lane:
	rm -rf $(LANE_BUILD)/floorplan $(LANE_BUILD)/pdn $(LANE_BUILD)/place $(LANE_BUILD)/clock \
		$(LANE_BUILD)/route $(LANE_BUILD)/final $(LANE_BUILD)/eco $(LANE_BUILD)/views $(LANE_BUILD)/stages.txt

# Views for the top, each corner in a session of its own
LANE_CORNERS := slow typ fast
LANE_VIEWS := $(LANE_LEF) $(foreach corner,$(LANE_CORNERS),$(LANE_LIB_$(corner)))
lane_views = $(foreach corner,$(LANE_CORNERS),$(call run_layout,$(LANE_FLOW)/views.tcl,$(LANE_BUILD)/views/views_$(corner).log,VIEW_STAGE=$(1) VIEW_CORNER=$(corner)) &&) true
STAMP_FILES_lane-views := $(LANE_FLOW)/views.tcl
STAMP_VARIABLES_lane-views := LANE_CORNERS LANE_VIEWS

$(LANE_VIEWS) &: $(call stamp,lane-views) $(call lane_db,final)
	$(call lane_views,final)

$(FINAL_DEF_lane) $(LANE_BUILD)/final/wrp_lane.v: $(call lane_db,final)

lane-views: $(LANE_VIEWS)

# Views from the placed lane, for a top that starts before the lane is routed
lane-views-early: $(call lane_db,place) $(LANE_FLOW)/views.tcl
	$(call lane_views,place)

# GDS with the drawn layouts of cells, macros and the lane
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MESH_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
BANK_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
BANK_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STAMP_FILES_gds := flow/lib/gds_merge.py
STAMP_VARIABLES_gds := KIT_LEFS KIT_GDS MESH_SRAM BANK_SRAM BANK_SRAM_VIEWS

# $(call merge_gds,DEF,GDS,TOP,LEFS,DRAWN GDS FILES)
# The DEF reader takes LEF paths from the DEF's folder, so every path is made absolute
merge_gds = klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(1) -rd gds_out=$(2) -rd top_cell=$(3) \
	-rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(abspath $(KIT_LEFS) $(4))" -rd gds_files="$(abspath $(KIT_GDS) $(5))" \
	> $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(FINAL_GDS_lane): $(call stamp,gds-lane) $(call lane_db,final)
	$(call merge_gds,$(FINAL_DEF_lane),$@,wrp_lane,$(PLATFORM_DIR)/lef/$(MESH_SRAM).lef,$(PLATFORM_DIR)/gds/$(MESH_SRAM).gds)

# Layout picture of the routed lane, kept in the build folder
lane-picture: $(call lane_db,final)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/wrp_lane/picture.tcl \
		> $(LANE_BUILD)/final/picture.log 2>&1
	convert $(LANE_BUILD)/final/wrp_lane.png -resize 400x -colors 32 PNG8:$(LANE_BUILD)/final/wrp_lane_doc.png

# Top level, on the lane's views

TOP_BUILD := build/wrp_top
TOP_FLOW := flow/wrp_top
TOP_NETLIST ?= $(SYNTH_NETLIST_top)
TOP_SDC ?= constraints/wrp_top.func.sdc
export TOP_BUILD TOP_NETLIST TOP_SDC LANE_LEF LANE_LIB_slow LANE_LIB_typ LANE_LIB_fast

top_db = $(TOP_BUILD)/$(1)/wrp_top.odb
STAMP_FILES_top := $(wildcard $(TOP_FLOW)/setup.tcl) $(TOP_FLOW)/kept_nets.tcl $(FLOW_LIB) tools/layout_hooks.tcl tools/layout_hooks_top.tcl
STAMP_VARIABLES_top := $(LAYOUT_VARIABLES) TOP_NETLIST TOP_SDC LANE_LEF LANE_LIB_slow LANE_LIB_typ LANE_LIB_fast

STAMP_FILES_top-floorplan := $(TOP_FLOW)/floorplan.tcl $(TOP_SDC)
STAMP_FILES_top-pdn := $(TOP_FLOW)/pdn.tcl
STAMP_FILES_top-place := $(TOP_FLOW)/place.tcl
STAMP_FILES_top-clock := $(TOP_FLOW)/clock.tcl
STAMP_FILES_top-route := $(TOP_FLOW)/route.tcl
STAMP_FILES_top-antenna := $(TOP_FLOW)/antenna.tcl
STAMP_FILES_top-final := $(TOP_FLOW)/final.tcl

$(call top_db,floorplan): $(call stamp,top-floorplan) $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB_slow)
	$(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)

$(call top_db,pdn): $(call stamp,top-pdn) $(call top_db,floorplan)
	$(call run_layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn/pdn.log)

$(call top_db,place): $(call stamp,top-place) $(call top_db,pdn)
	$(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place/place.log)

$(call top_db,clock): $(call stamp,top-clock) $(call top_db,place)
	$(call run_layout,$(TOP_FLOW)/clock.tcl,$(TOP_BUILD)/clock/clock.log)

$(call top_db,route): $(call stamp,top-route) $(call top_db,clock)
	$(call run_layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route/route.log)

$(call top_db,antenna): $(call stamp,top-antenna) $(call top_db,route)
	$(call run_layout,$(TOP_FLOW)/antenna.tcl,$(TOP_BUILD)/antenna/antenna.log)

$(call top_db,final): $(call stamp,top-final) $(call top_db,antenna)
	$(call run_layout,$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/final/final.log)

top-floorplan: $(call top_db,floorplan)
top-pdn: $(call top_db,pdn)
top-place: $(call top_db,place)
top-cts: $(call top_db,clock)
top-route: $(call top_db,route)
top-antenna: $(call top_db,antenna)

$(FINAL_DEF_top) $(TOP_BUILD)/final/wrp_top.v: $(call top_db,final)

$(FINAL_GDS_top): $(call stamp,gds-top) $(call top_db,final) $(FINAL_GDS_lane)
	$(call merge_gds,$(FINAL_DEF_top),$@,wrp_top,$(BANK_SRAM_VIEWS)/lef/$(BANK_SRAM).lef $(LANE_LEF),$(BANK_SRAM_VIEWS)/gds/$(BANK_SRAM).gds $(FINAL_GDS_lane))

top-final: $(call top_db,final)
top-gds: $(FINAL_GDS_top)

# Layout picture of the routed top, kept in the build folder
top-picture: $(call top_db,final)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/wrp_top/picture.tcl \
		> $(TOP_BUILD)/final/picture.log 2>&1
	convert $(TOP_BUILD)/final/wrp_top.png -resize 600x -colors 64 PNG8:$(TOP_BUILD)/final/wrp_top_doc.png
top: top-final top-gds

# Placed trial of the late change
# The late change's patch goes onto a copy of the RTL, which is synthesized as the frozen top is
# and laid out with the frozen top's scripts up to the clock tree in a build folder of its own.
# Its arbitration loop is then reported beside the frozen top's at the same stage.
TRIAL_BUILD := build/wrp_top_trial
ECO_PATCH ?= eco/aged_grant.patch
LOOP_STAGE ?= clock

trial_db = $(TRIAL_BUILD)/$(1)/wrp_top.odb
trial_layout = $(call run_layout,$(TOP_FLOW)/$(1).tcl,$(TRIAL_BUILD)/$(1)/$(1).log,TOP_BUILD=$(TRIAL_BUILD) TOP_NETLIST=$(SYNTH_NETLIST_trial))

# $(call loop_paths,BUILD FOLDER,NETLIST)
loop_paths = $(call run_layout,$(TOP_FLOW)/loop_paths.tcl,$(1)/$(LOOP_STAGE)/loop_paths.log,TOP_BUILD=$(1) TOP_NETLIST=$(2) LOOP_STAGE=$(LOOP_STAGE))

.PHONY: top-trial top-loop trial-rtl

trial-rtl: $(TRIAL_RTL)/design.json

# Only the patch's RTL and file list go onto the copy; its testbench parts do not bear on the
# layout.
$(TRIAL_RTL)/design.json: $(ECO_PATCH) design.json $(RTL_FILES_top)
	rm -rf $(TRIAL_RTL) && mkdir -p $(TRIAL_RTL)
	cp -r rtl designs design.json $(TRIAL_RTL)/
	awk '/^--- /{keep = 0} /^--- a\/(rtl\/|design\.json)/{keep = 1} keep' $(ECO_PATCH) > $(TRIAL_BUILD)/rtl.patch
	@grep -q '^+++ ' $(TRIAL_BUILD)/rtl.patch || { echo "$(ECO_PATCH) changes no RTL"; exit 1; }
	patch -d $(TRIAL_RTL) -p1 --batch --forward --fuzz=0 < $(TRIAL_BUILD)/rtl.patch > $(TRIAL_BUILD)/patch.log 2>&1 \
	  || { cat $(TRIAL_BUILD)/patch.log; echo "$(ECO_PATCH) does not apply to this RTL"; rm -f $@; exit 1; }
	touch $@

$(call trial_db,floorplan): $(call stamp,top-floorplan) $(SYNTH_NETLIST_trial) $(LANE_LEF) $(LANE_LIB_slow)
	$(call trial_layout,floorplan)

$(call trial_db,pdn): $(call stamp,top-pdn) $(call trial_db,floorplan)
	$(call trial_layout,pdn)

$(call trial_db,place): $(call stamp,top-place) $(call trial_db,pdn)
	$(call trial_layout,place)

$(call trial_db,clock): $(call stamp,top-clock) $(call trial_db,place)
	$(call trial_layout,clock)

top-trial: $(call trial_db,$(LOOP_STAGE)) $(call top_db,$(LOOP_STAGE)) $(TOP_FLOW)/loop_paths.tcl
	$(call loop_paths,$(TRIAL_BUILD),$(SYNTH_NETLIST_trial))
	$(call loop_paths,$(TOP_BUILD),$(TOP_NETLIST))
	for build in $(TRIAL_BUILD) $(TOP_BUILD); do head -6 $$build/$(LOOP_STAGE)/loop_paths.rpt; \
	  grep '^bank ' $$build/$(LOOP_STAGE)/loop_paths.rpt | head -1; done | tee $(TRIAL_BUILD)/loop_paths.txt

# The frozen top's loop at any stage, such as LOOP_STAGE=final
top-loop: $(call top_db,$(LOOP_STAGE)) $(TOP_FLOW)/loop_paths.tcl
	$(call loop_paths,$(TOP_BUILD),$(TOP_NETLIST))
	head -6 $(TOP_BUILD)/$(LOOP_STAGE)/loop_paths.rpt; grep '^bank ' $(TOP_BUILD)/$(LOOP_STAGE)/loop_paths.rpt | head -1

# Late change, as an ECO on the frozen routed top

# The patched RTL is synthesized by the frozen top's own script (synth-eco). The frozen layout
# keeps each bank's request and winner nets and the gather ports' head nets under their names
# (flow/wrp_top/kept_nets.tcl), and the edit list takes out the frozen arbiter cells between
# them and puts in the patched netlist's cells there, with the new registers and the logic that
# loads them from the kept nets. The ECO stage applies it to the frozen database, and the final
# stage then runs unchanged on the result in build/wrp_top_eco.
ECO_BUILD := build/wrp_top_eco
ECO_THREADS := 4
ECO_NETLIST ?= $(SYNTH_NETLIST_eco)
ECO_CONE := $(ECO_BUILD)/cone/edits.tcl
ECO_KEPT := $(ECO_BUILD)/cone/kept_nets.txt
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BANK_SRAM_VIEWS)/lef/$(BANK_SRAM).lef $(LANE_LEF)
export ECO_BUILD

eco_db = $(ECO_BUILD)/$(1)/wrp_top.odb
STAMP_FILES_cone := flow/lib/eco_cone.py $(TOP_FLOW)/kept_nets.tcl
STAMP_VARIABLES_cone := ECO_LEFS
STAMP_FILES_eco := $(STAMP_FILES_top)
STAMP_VARIABLES_eco := $(STAMP_VARIABLES_top) ECO_THREADS
ECO_LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks_eco.tcl
STAMP_FILES_eco-layout := $(TOP_FLOW)/eco.tcl tools/layout_hooks_eco.tcl
STAMP_FILES_eco-antenna := $(TOP_FLOW)/antenna.tcl
STAMP_FILES_eco-final := $(TOP_FLOW)/final.tcl

$(ECO_KEPT): $(call stamp,cone)
	mkdir -p $(@D)
	echo 'source $(TOP_FLOW)/kept_nets.tcl; dict for {group names} [kept_nets] { foreach name $$names { puts "$$group $$name" } }' \
	  | tclsh > $@.new && mv $@.new $@

$(ECO_CONE): $(call stamp,cone) $(ECO_KEPT) $(ECO_NETLIST) $(TOP_BUILD)/final/wrp_top.v
	python3 flow/lib/eco_cone.py --frozen $(TOP_BUILD)/final/wrp_top.v --eco $(ECO_NETLIST) \
	  --lef $(ECO_LEFS) --kept $(ECO_KEPT) --shared-groups count --ignore-cells 'spare_*' --out $@ --summary $(@D)/summary.txt

$(call eco_db,route) $(call eco_db,antenna) $(call eco_db,final): private LAYOUT_THREADS = $(ECO_THREADS)

$(call eco_db,route): $(call stamp,eco-layout) $(ECO_CONE) $(call top_db,final)
	rm -f $(ECO_BUILD)/stages.txt
	$(call run_layout,$(TOP_FLOW)/eco.tcl,$(ECO_BUILD)/eco/eco.log,TOP_BUILD=$(ECO_BUILD) FROZEN_DB=$(call top_db,final) ECO_EDITS=$(ECO_CONE) ECO_LAYOUT_HOOKS=$(ECO_LAYOUT_HOOKS))

$(call eco_db,antenna): $(call stamp,eco-antenna) $(call eco_db,route)
	$(call run_layout,$(TOP_FLOW)/antenna.tcl,$(ECO_BUILD)/antenna/antenna.log,TOP_BUILD=$(ECO_BUILD))

$(call eco_db,final): $(call stamp,eco-final) $(call eco_db,antenna)
	$(call run_layout,$(TOP_FLOW)/final.tcl,$(ECO_BUILD)/final/final.log,TOP_BUILD=$(ECO_BUILD))

$(ECO_BUILD)/final/wrp_top.def $(ECO_BUILD)/final/wrp_top.v $(ECO_BUILD)/final/wrp_top.spef: $(call eco_db,final)

$(ECO_BUILD)/final/wrp_top.gds: $(call stamp,gds-top) $(call eco_db,final) $(FINAL_GDS_lane)
	$(call merge_gds,$(ECO_BUILD)/final/wrp_top.def,$@,wrp_top,$(BANK_SRAM_VIEWS)/lef/$(BANK_SRAM).lef $(LANE_LEF),$(BANK_SRAM_VIEWS)/gds/$(BANK_SRAM).gds $(FINAL_GDS_lane))

.PHONY: eco-cone top-eco
eco-cone: $(ECO_CONE)
top-eco: $(call eco_db,final) $(ECO_BUILD)/final/wrp_top.gds

# ECO record: cells added, removed, resized and moved, spares taken, nets routed again, and
# the macros, lanes, pins and outline held against the frozen layout, which must not differ.
# eco-record writes it to runs/eco for the run record, and check-eco-record to the build
# folder, as one of the project's checks. check-eco-record-bad shows the comparison failing on
# a copy of the ECO layout with one bank SRAM moved by a row. eco-timing adds the worst
# paths of both sign-off runs.
ECO_RECORD := runs/eco
eco_record = python3 flow/lib/eco_record.py --frozen $(FINAL_DEF_top) --eco $(1) --stage $(ECO_BUILD)/eco \
	--blocks $(BANK_SRAM) wrp_lane --out $(2)

.PHONY: eco-record check-eco-record check-eco-record-bad eco-timing
eco-record check-eco-record check-eco-record-bad: $(ECO_BUILD)/final/wrp_top.def $(FINAL_DEF_top) flow/lib/eco_record.py

eco-record:
	$(call eco_record,$(ECO_BUILD)/final/wrp_top.def,$(ECO_RECORD))

check-eco-record:
	$(call eco_record,$(ECO_BUILD)/final/wrp_top.def,build/checks/eco_record)

check-eco-record-bad:
	mkdir -p build/bad
	awk '!moved && / $(BANK_SRAM) \+ FIXED \( / { $$(NF-3) = $$(NF-3) + 3780; moved = 1 } { print }' \
	  $(ECO_BUILD)/final/wrp_top.def > build/bad/wrp_top_eco_moved.def
	! $(call eco_record,build/bad/wrp_top_eco_moved.def,build/bad/eco_record) > build/bad/eco_record.log 2>&1
	grep -q 'differ from the frozen layout' build/bad/eco_record.log
	@echo "check-eco-record-bad: the moved SRAM fails the record, as it must"

eco-timing:
	python3 signoff/worst_paths.py --count $(WORST_PATHS_COUNT) build/signoff/wrp_top build/signoff/wrp_top_eco \
	  > $(ECO_RECORD)/timing.txt

# Checks of the layouts: the flow's own results, and the floorplan and scan targets

# $(call check_flow,LEVEL,BUILD FOLDER) checks the final stage of a level: constraints that
# match nothing, unconstrained endpoints, macros, supplies, unrouted nets, router violations
# and slack, the last two unless signoff/pending lists them.
CHECK_PENDING ?= signoff/pending
check_flow = @( $(call run_layout,flow/check_flow.tcl,$(2)/final/check_flow.log,CHECK_LEVEL=$(1) CHECK_PENDING=$(CHECK_PENDING)) ); \
	status=$$?; grep -E '^(PASS|FAIL|LISTED|flow:)' $(2)/final/check_flow.log; exit $$status

check-flow-lane: $(call lane_db,final) flow/check_flow.tcl
	$(call check_flow,wrp_lane,$(LANE_BUILD))

check-flow-top: $(call top_db,final) flow/check_flow.tcl
	$(call check_flow,wrp_top,$(TOP_BUILD))

include flow/check_targets.mk

# The late change
# eco/aged_grant.patch is applied to a copy of the frozen RTL, testbench and tests under
# build/eco/src, which keeps the frozen layout of folders. A hunk that does not apply exactly
# (fuzz or reject) stops the copy, and so does a patch that names a lane file. The copy's own
# design file, build/eco/design.json, names the patched files from the project's root.
ECO_PATCH := eco/aged_grant.patch
ECO_SRC := build/eco/src
ECO_COPY := rtl tb tests design.json
ECO_DESIGN := build/eco/design.json

.PHONY: eco-rtl

eco-rtl: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json $(shell find $(ECO_COPY) -type f)
	@if grep -Eq '^(\+\+\+|---) [^/]+/rtl/lane/' $(ECO_PATCH); then echo "$(ECO_PATCH) changes a lane file"; exit 1; fi
	rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(abspath $(ECO_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; rm -rf $(abspath $(ECO_SRC)); exit 1; }
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then cat build/eco/patch.log; exit 1; fi
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@
	cat build/eco/patch.log

# Checks: the project's tests, and the sign-off run of every level with its own scripts

test:
	bash tests/run.sh

signoff:
	bash signoff/run.sh

# Worst setup and hold paths of finished sign-off runs, for the run records
WORST_PATHS_RUNS ?= build/signoff/wrp_lane build/signoff/wrp_top
WORST_PATHS_COUNT ?= 5

worst-paths:
	python3 signoff/worst_paths.py --count $(WORST_PATHS_COUNT) $(WORST_PATHS_RUNS)

# The project's own checks on the final layouts, and their planted faults
-include flow/checks.mk

# Hand-off views of the frozen and the ECO database, after make signoff: the layouts, the
# lane's abstract and timing views, the routed netlists, each corner's parasitics from the
# sign-off extraction and each mode's constraints, in a folder for each database. The ECO's
# folder also gets the ECO record. A missing file stops the copy.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# $(call handoff_views,FOLDER,TOP BUILD FOLDER,TOP SIGN-OFF FOLDER)
handoff_views = mkdir -p $(1) && \
	cp $(2)/final/wrp_top.gds $(FINAL_GDS_lane) $(LANE_LEF) $(LANE_LIB_slow) $(LANE_LIB_typ) $(LANE_LIB_fast) \
	  $(2)/final/wrp_top.v $(LANE_BUILD)/final/wrp_lane.v $(1)/ && \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/parasitics/$${corner\#\#*:}.spef $(1)/wrp_top_$${corner%%:*}.spef || exit 1; \
	  cp build/signoff/wrp_lane/parasitics/$${corner\#\#*:}.spef $(1)/wrp_lane_$${corner%%:*}.spef || exit 1; \
	done && \
	for level in wrp_top wrp_lane; do \
	  for mode in func shift; do cp constraints/$$level.$$mode.sdc $(1)/ || exit 1; done; \
	done

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	$(call handoff_views,$(HANDOFF)/frozen,$(TOP_BUILD),build/signoff/wrp_top)
	$(call handoff_views,$(HANDOFF)/eco,$(ECO_BUILD),build/signoff/wrp_top_eco)
	cp -r $(ECO_RECORD) $(HANDOFF)/eco/record
	ls $(HANDOFF)/frozen $(HANDOFF)/eco
