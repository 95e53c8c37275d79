# Arboga-WRP: synthesis, layout, views and checks of both levels

-include tools/tools.mk
include tools/layout.mk

# The names that tools/tools.mk shares with the layout flow, should it be missing
SYNTH_NETLIST_lane ?= build/wrp_lane/synth/synth.v
SYNTH_NETLIST_top ?= build/wrp_top/synth/synth.v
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

.PHONY: all test signoff lane lane-floorplan lane-pdn lane-place lane-cts lane-route lane-final \
	lane-views lane-views-early lane-gds lane-picture lane-eco clean-lane \
	top top-floorplan top-pdn top-place top-cts top-route top-final top-eco top-gds

all: lane top

# Warp lane

LANE_BUILD := build/wrp_lane
LANE_FLOW := flow/wrp_lane
LANE_NETLIST ?= $(SYNTH_NETLIST_lane)
LANE_SDC ?= constraints/wrp_lane.func.sdc
export LANE_BUILD LANE_NETLIST LANE_SDC

lane_db = $(LANE_BUILD)/$(1)/wrp_lane.odb
LANE_SETUP := $(LANE_FLOW)/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS)

$(call lane_db,floorplan): $(LANE_FLOW)/floorplan.tcl $(LANE_SETUP) $(LANE_NETLIST) $(LANE_SDC)
	rm -f $(LANE_BUILD)/stages.txt
	$(call run_layout,$<,$(LANE_BUILD)/floorplan/floorplan.log)

$(call lane_db,pdn): $(LANE_FLOW)/pdn.tcl $(LANE_SETUP) $(call lane_db,floorplan)
	$(call run_layout,$<,$(LANE_BUILD)/pdn/pdn.log)

$(call lane_db,place): $(LANE_FLOW)/place.tcl $(LANE_SETUP) $(call lane_db,pdn)
	$(call run_layout,$<,$(LANE_BUILD)/place/place.log)

$(call lane_db,clock): $(LANE_FLOW)/clock.tcl $(LANE_SETUP) $(call lane_db,place)
	$(call run_layout,$<,$(LANE_BUILD)/clock/clock.log)

$(call lane_db,route): $(LANE_FLOW)/route.tcl $(LANE_SETUP) $(call lane_db,clock)
	$(call run_layout,$<,$(LANE_BUILD)/route/route.log)

$(call lane_db,final): $(LANE_FLOW)/final.tcl $(LANE_SETUP) $(call lane_db,route)
	$(call run_layout,$<,$(LANE_BUILD)/final/final.log)

$(call lane_db,eco): $(LANE_FLOW)/eco.tcl $(LANE_SETUP) $(call lane_db,route)
	$(call run_layout,$<,$(LANE_BUILD)/eco/eco.log)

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

$(LANE_VIEWS) &: $(call lane_db,final) $(LANE_FLOW)/views.tcl $(LANE_SETUP)
	$(call lane_views,final)

$(FINAL_DEF_lane): $(call lane_db,final)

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

# $(call merge_gds,DEF,GDS,TOP,LEFS,DRAWN GDS FILES)
merge_gds = klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(1) -rd gds_out=$(2) -rd top_cell=$(3) \
	-rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(KIT_LEFS) $(4)" -rd gds_files="$(KIT_GDS) $(5)" \
	> $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(FINAL_GDS_lane): $(call lane_db,final) flow/lib/gds_merge.py
	$(call merge_gds,$(FINAL_DEF_lane),$@,wrp_lane,$(PLATFORM_DIR)/lef/$(MESH_SRAM).lef,$(PLATFORM_DIR)/gds/$(MESH_SRAM).gds)

# Layout picture of the routed lane, kept in the build folder
lane-picture: $(call lane_db,final)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/wrp_lane/picture.tcl \
		> $(LANE_BUILD)/final/picture.log 2>&1

# Top level, on the lane's views

TOP_BUILD := build/wrp_top
TOP_FLOW := flow/wrp_top
TOP_NETLIST ?= $(SYNTH_NETLIST_top)
TOP_SDC ?= constraints/wrp_top.func.sdc
export TOP_BUILD TOP_NETLIST TOP_SDC LANE_LEF LANE_LIB_slow LANE_LIB_typ LANE_LIB_fast

top_db = $(TOP_BUILD)/$(1)/wrp_top.odb
TOP_SETUP := $(wildcard $(TOP_FLOW)/setup.tcl) $(FLOW_LIB) $(LAYOUT_HOOKS)

$(call top_db,floorplan): $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB_slow)
	$(call run_layout,$<,$(TOP_BUILD)/floorplan/floorplan.log)

$(call top_db,pdn): $(TOP_FLOW)/pdn.tcl $(TOP_SETUP) $(call top_db,floorplan)
	$(call run_layout,$<,$(TOP_BUILD)/pdn/pdn.log)

$(call top_db,place): $(TOP_FLOW)/place.tcl $(TOP_SETUP) $(call top_db,pdn)
	$(call run_layout,$<,$(TOP_BUILD)/place/place.log)

$(call top_db,clock): $(TOP_FLOW)/clock.tcl $(TOP_SETUP) $(call top_db,place)
	$(call run_layout,$<,$(TOP_BUILD)/clock/clock.log)

$(call top_db,route): $(TOP_FLOW)/route.tcl $(TOP_SETUP) $(call top_db,clock)
	$(call run_layout,$<,$(TOP_BUILD)/route/route.log)

$(call top_db,final): $(TOP_FLOW)/final.tcl $(TOP_SETUP) $(call top_db,route)
	$(call run_layout,$<,$(TOP_BUILD)/final/final.log)

top-floorplan: $(call top_db,floorplan)
top-pdn: $(call top_db,pdn)
top-place: $(call top_db,place)
top-cts: $(call top_db,clock)
top-route: $(call top_db,route)
$(call top_db,eco): $(TOP_FLOW)/eco.tcl $(TOP_SETUP) $(call top_db,route)
	$(call run_layout,$<,$(TOP_BUILD)/eco/eco.log)

$(FINAL_DEF_top): $(call top_db,final)

$(FINAL_GDS_top): $(call top_db,final) $(FINAL_GDS_lane) flow/lib/gds_merge.py
	$(call merge_gds,$(FINAL_DEF_top),$@,wrp_top,$(BANK_SRAM_VIEWS)/lef/$(BANK_SRAM).lef $(LANE_LEF),$(BANK_SRAM_VIEWS)/gds/$(BANK_SRAM).gds $(FINAL_GDS_lane))

top-final: $(call top_db,final)
top-eco: $(call top_db,eco)
top-gds: $(FINAL_GDS_top)
top: top-final top-gds

# Checks: the project's tests, and the sign-off run of every level with its own scripts

test:
	sh tests/run.sh

signoff:
	sh signoff/run.sh
