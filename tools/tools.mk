# Tool commands, synthesis and equivalence rules, included by the Makefile.
#
# Names shared with the Makefile and the layout flow:
#   GATESYN LAYPNR POPPY EQCHECK          the four tool commands
#   SYNTH_NETLIST_lane := build/wrp_lane/synth/synth.v
#   SYNTH_NETLIST_top  := build/wrp_top/synth/synth.v     lanes as black boxes
#   FINAL_DEF_lane     := build/wrp_lane/final/wrp_lane.def    routed layouts that sign-off reads
#   FINAL_GDS_lane     := build/wrp_lane/final/wrp_lane.gds
#   FINAL_DEF_top      := build/wrp_top/final/wrp_top.def
#   FINAL_GDS_top      := build/wrp_top/final/wrp_top.gds
#   LANE_LEF           := build/wrp_lane/views/wrp_lane.lef    the lane's abstract for the top
#   LANE_LIB_slow, LANE_LIB_typ, LANE_LIB_fast := build/wrp_lane/views/wrp_lane_{slow,typ,fast}.lib
#                                         one timing view a corner, each written in its own session
#   RTL_FILES_top, RTL_FILES_lane         the RTL in dependency order, from design.json and designs/wrp_lane.json
#   EQ_NETLIST_lane, EQ_NETLIST_top       the netlist that eqcheck-lane and eqcheck-top prove (default: synthesis)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_NETLIST_lane := build/wrp_lane/synth/synth.v
SYNTH_NETLIST_top := build/wrp_top/synth/synth.v
FINAL_DEF_lane := build/wrp_lane/final/wrp_lane.def
FINAL_GDS_lane := build/wrp_lane/final/wrp_lane.gds
FINAL_DEF_top := build/wrp_top/final/wrp_top.def
FINAL_GDS_top := build/wrp_top/final/wrp_top.gds
LANE_LEF := build/wrp_lane/views/wrp_lane.lef
LANE_LIB_slow := build/wrp_lane/views/wrp_lane_slow.lib
LANE_LIB_typ := build/wrp_lane/views/wrp_lane_typ.lib
LANE_LIB_fast := build/wrp_lane/views/wrp_lane_fast.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES_top := $(call design_files,design.json)
RTL_FILES_lane := $(call design_files,designs/wrp_lane.json)

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MESH_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
BANK_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-lane synth-top eqcheck eqcheck-lane eqcheck-top

synth: synth-lane synth-top
synth-lane: $(SYNTH_NETLIST_lane)
synth-top: $(SYNTH_NETLIST_top)

# synthesis
$(SYNTH_NETLIST_lane): tools/synth_lane.tcl tools/cell_counts.awk constraints/wrp_lane.func.sdc designs/wrp_lane.json $(RTL_FILES_lane)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(GATESYN) tools/synth_lane.tcl $(@D) $(RTL_FILES_lane) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

$(SYNTH_NETLIST_top): tools/synth_top.tcl tools/cell_counts.awk constraints/wrp_top.func.sdc design.json $(RTL_FILES_top)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	WRP_LANE_LIB=$(LANE_LIB_slow) $(GATESYN) tools/synth_top.tcl $(@D) $(RTL_FILES_top) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# equivalence with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the
# real folder under build/eq with its inputs copied one folder below. The scan outputs come off
# both sides, since stitching rewires them after synthesis.
EQ_NETLIST_lane ?= $(SYNTH_NETLIST_lane)
EQ_NETLIST_top ?= $(SYNTH_NETLIST_top)
EQ_STAGES_lane ?= build/wrp_lane/synth/stages
EQ_STAGES_top ?= build/wrp_top/synth/stages

eqcheck: eqcheck-lane eqcheck-top

eqcheck-lane: $(EQ_NETLIST_lane) tools/eqcheck/wrp_lane.yaml tools/eqcheck/drop_port.pl
	rm -rf build/eq/wrp_lane
	mkdir -p build/eq/wrp_lane/in
	cp $(KIT_LIB) $(MESH_SRAM_LIB) build/eq/wrp_lane/in/
	$(GATESYN) ref --top wrp_lane --lib $(KIT_LIB) --lib $(MESH_SRAM_LIB) --remove-port scan_out \
	  --findings build/eq/wrp_lane/in/findings.txt -o build/eq/wrp_lane/in/ref.v $(RTL_FILES_lane) > build/eq/wrp_lane/ref.log 2>&1
	perl tools/eqcheck/drop_port.pl scan_out < $(EQ_NETLIST_lane) > build/eq/wrp_lane/in/net.v
	cp -r $(EQ_STAGES_lane) build/eq/wrp_lane/in/st
	cp tools/eqcheck/wrp_lane.yaml build/eq/wrp_lane/job.yaml
	cd $$(realpath build/eq/wrp_lane) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

eqcheck-top: $(EQ_NETLIST_top) tools/eqcheck/wrp_top.yaml tools/eqcheck/drop_port.pl
	rm -rf build/eq/wrp_top
	mkdir -p build/eq/wrp_top/in
	cp $(KIT_LIB) $(BANK_SRAM_LIB) build/eq/wrp_top/in/
	$(GATESYN) ref --top wrp_top --lib $(KIT_LIB) --lib $(BANK_SRAM_LIB) --blackbox wrp_lane --remove-port scan_out \
	  --findings build/eq/wrp_top/in/findings.txt -o build/eq/wrp_top/in/ref.v $(RTL_FILES_top) > build/eq/wrp_top/ref.log 2>&1
	perl tools/eqcheck/drop_port.pl scan_out < $(EQ_NETLIST_top) > build/eq/wrp_top/in/net.v
	cp -r $(EQ_STAGES_top) build/eq/wrp_top/in/st
	cp tools/eqcheck/wrp_top.yaml build/eq/wrp_top/job.yaml
	cd $$(realpath build/eq/wrp_top) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
