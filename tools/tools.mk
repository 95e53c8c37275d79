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
#   TRIAL_RTL          := build/wrp_top_trial/src    the late change's patched copy of the RTL (Makefile)
#   SYNTH_NETLIST_trial := build/wrp_top_trial/synth/synth.v   the top synthesized from that copy
#   EQ_NETLIST_lane, EQ_NETLIST_top       the netlist that equivalence-lane and equivalence-top prove (default: synthesis)
#   EQ_FINAL_NETLIST_lane, EQ_FINAL_NETLIST_top   the routed netlists of equivalence-lane-final and equivalence-top-final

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

.PHONY: synth synth-lane synth-top synth-trial equivalence equivalence-lane equivalence-top

synth: synth-lane synth-top
synth-lane: $(SYNTH_NETLIST_lane)
synth-top: $(SYNTH_NETLIST_top)

# synthesis
# Each run depends on the content stamp of its sources (see the Makefile). The top reads the
# routed lane's slow timing view, so it follows the lane's layout.
STAMP_FILES_synth-lane := tools/synth_lane.tcl tools/cell_counts.awk constraints/wrp_lane.func.sdc designs/wrp_lane.json $(RTL_FILES_lane)
STAMP_FILES_synth-top := tools/synth_top.tcl flow/wrp_top/kept_nets.tcl tools/cell_counts.awk constraints/wrp_top.func.sdc design.json $(RTL_FILES_top)
STAMP_VARIABLES_synth := GATESYN PDK_ROOT

$(SYNTH_NETLIST_lane): $(call stamp,synth-lane)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(GATESYN) tools/synth_lane.tcl $(@D) $(RTL_FILES_lane) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

$(SYNTH_NETLIST_top): $(call stamp,synth-top) $(LANE_LIB_slow)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	WRP_LANE_LIB=$(LANE_LIB_slow) $(GATESYN) tools/synth_top.tcl $(@D) $(RTL_FILES_top) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# synthesis of the placed trial
# The late change's patched copy of the RTL, with the frozen top's script and settings. The
# file list is the copy's own, since the patch may add a file.
TRIAL_RTL := build/wrp_top_trial/src
SYNTH_NETLIST_trial := build/wrp_top_trial/synth/synth.v

synth-trial: $(SYNTH_NETLIST_trial)

$(SYNTH_NETLIST_trial): $(TRIAL_RTL)/design.json tools/synth_top.tcl flow/wrp_top/kept_nets.tcl tools/cell_counts.awk constraints/wrp_top.func.sdc $(LANE_LIB_slow)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(TRIAL_RTL)/design.json $(TRIAL_RTL)) && \
	WRP_LANE_LIB=$(LANE_LIB_slow) $(GATESYN) tools/synth_top.tcl $(@D) $$files > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# equivalence with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the
# real folder under build/eq with its inputs copied one folder below. The scan outputs come off
# both sides, since stitching rewires them after synthesis. A job proves the synthesized
# netlist (equivalence-lane, equivalence-top) or the routed one (equivalence-lane-final,
# equivalence-top-final), with the synthesis stages as hints in both.
EQ_NETLIST_lane ?= $(SYNTH_NETLIST_lane)
EQ_NETLIST_top ?= $(SYNTH_NETLIST_top)
EQ_STAGES_lane ?= build/wrp_lane/synth/stages
EQ_STAGES_top ?= build/wrp_top/synth/stages
EQ_FINAL_NETLIST_lane := build/wrp_lane/final/wrp_lane.v
EQ_FINAL_NETLIST_top := build/wrp_top/final/wrp_top.v
EQ_LIBS_lane := $(KIT_LIB) $(MESH_SRAM_LIB)
EQ_LIBS_top := $(KIT_LIB) $(BANK_SRAM_LIB)
EQ_BOXES_top := --blackbox wrp_lane
EQ_TOP_lane := wrp_lane
EQ_TOP_top := wrp_top
EQ_JOB_lane := tools/eqcheck/wrp_lane.yaml
EQ_JOB_top := tools/eqcheck/wrp_top.yaml

# $(call eqcheck_job,LEVEL,NETLIST,FOLDER) for LEVEL lane, top or eco, the top after the late change
eqcheck_job = rm -rf $(3) && mkdir -p $(3)/in && cp $(EQ_LIBS_$(1)) $(3)/in/ && \
	{ $(GATESYN) ref --top $(EQ_TOP_$(1)) $(foreach lib,$(EQ_LIBS_$(1)),--lib $(lib)) $(EQ_BOXES_$(1)) --remove-port scan_out \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(RTL_FILES_$(1)) > $(3)/ref.log 2>&1 || { tail -5 $(3)/ref.log; exit 1; }; } && \
	perl tools/eqcheck/drop_port.pl scan_out < $(2) > $(3)/in/net.v && \
	cp -r $(EQ_STAGES_$(1)) $(3)/in/st && \
	cp $(EQ_JOB_$(1)) $(3)/job.yaml && \
	cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

.PHONY: equivalence-lane-final equivalence-top-final

equivalence: equivalence-lane equivalence-top

equivalence-lane: $(EQ_NETLIST_lane) tools/eqcheck/wrp_lane.yaml tools/eqcheck/drop_port.pl
	$(call eqcheck_job,lane,$(EQ_NETLIST_lane),build/eq/wrp_lane)

equivalence-top: $(EQ_NETLIST_top) tools/eqcheck/wrp_top.yaml tools/eqcheck/drop_port.pl
	$(call eqcheck_job,top,$(EQ_NETLIST_top),build/eq/wrp_top)

equivalence-lane-final: $(EQ_FINAL_NETLIST_lane) tools/eqcheck/wrp_lane.yaml tools/eqcheck/drop_port.pl
	$(call eqcheck_job,lane,$(EQ_FINAL_NETLIST_lane),build/eq/wrp_lane_final)

equivalence-top-final: $(EQ_FINAL_NETLIST_top) tools/eqcheck/wrp_top.yaml tools/eqcheck/drop_port.pl
	$(call eqcheck_job,top,$(EQ_FINAL_NETLIST_top),build/eq/wrp_top_final)

# synthesis of the late change
# The patched copy of the RTL (make eco-rtl) goes through the frozen top's own script. Its
# file list comes from the copy's design file when the rule runs, since the copy is built.
ECO_DESIGN ?= build/eco/design.json
SYNTH_NETLIST_eco := build/wrp_top_eco/synth/synth.v
eco_rtl_files = $(call design_files,$(ECO_DESIGN))
STAMP_FILES_synth-eco := tools/synth_top.tcl flow/wrp_top/kept_nets.tcl tools/cell_counts.awk constraints/wrp_top.func.sdc
STAMP_VARIABLES_synth-eco := ECO_DESIGN

.PHONY: synth-eco

synth-eco: $(SYNTH_NETLIST_eco)

$(SYNTH_NETLIST_eco): $(call stamp,synth-eco) $(ECO_DESIGN) $(LANE_LIB_slow)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	WRP_LANE_LIB=$(LANE_LIB_slow) $(GATESYN) tools/synth_top.tcl $(@D) $(eco_rtl_files) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(@D)/cells.txt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# equivalence of the late change
# The ECO's routed netlist, the frozen one with the changed cone replaced, against the patched
# RTL, with the ECO synthesis stages as hints.
RTL_FILES_eco = $(eco_rtl_files)
EQ_TOP_eco := wrp_top
EQ_JOB_eco := tools/eqcheck/wrp_top.yaml
EQ_LIBS_eco := $(EQ_LIBS_top)
EQ_BOXES_eco := $(EQ_BOXES_top)
EQ_STAGES_eco := build/wrp_top_eco/synth/stages
EQ_FINAL_NETLIST_eco := build/wrp_top_eco/final/wrp_top.v

.PHONY: equivalence-eco-final

equivalence-eco-final: $(EQ_FINAL_NETLIST_eco) $(SYNTH_NETLIST_eco) tools/eqcheck/wrp_top.yaml tools/eqcheck/drop_port.pl
	$(call eqcheck_job,eco,$(EQ_FINAL_NETLIST_eco),build/eq/wrp_top_eco_final)
