# Layout tool: laypnr, which takes OpenROAD's commands and scripts.
#
# $(call run_layout,SCRIPT,LOG[,VARIABLES]) runs one stage script in a fresh session, with
# the shell variables given (NAME=value ...). The thread count is pinned, so a stage run
# twice gives the same database. laypnr's own options stand in tools/layout_hooks.tcl,
# which the stage scripts read through LAYOUT_HOOKS, and those of the top alone in
# tools/layout_hooks_top.tcl (TOP_LAYOUT_HOOKS); they run without them on OpenROAD. A
# failed stage shows the end of its log.
#
# Views of the warp lane for the top level are written to build/wrp_lane/views/:
# wrp_lane.lef (abstract, with the pins' antenna areas) and wrp_lane_slow.lib,
# wrp_lane_typ.lib and wrp_lane_fast.lib, each from a session with that corner alone and
# an SDC without set_driving_cell. `make lane-views` writes them from the routed lane,
# `make lane-views-early` from the placed one.

LAYOUT := laypnr
LAYOUT_THREADS := 4
LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
TOP_LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks_top.tcl

run_layout = mkdir -p $(dir $(2)) && { $(3) LAYOUT_HOOKS=$(LAYOUT_HOOKS) TOP_LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS) \
	$(LAYOUT) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null || { tail -5 $(2); exit 1; }; }
