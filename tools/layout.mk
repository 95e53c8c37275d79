# Layout tool: laypnr, which takes OpenROAD's commands and scripts.
#
# $(call run_layout,SCRIPT,LOG[,VARIABLES]) runs one stage script in a fresh session, with
# the shell variables given (NAME=value ...). The thread
# count is pinned, so a stage run twice gives the same database. laypnr's own options
# for a stage stand in tools/layout_hooks.tcl, which the stage scripts read through
# LAYOUT_HOOKS and go without when it is empty.
#
# Views of the warp lane for the top level are written to build/wrp_lane/views/:
# wrp_lane.lef (abstract), wrp_lane_slow.lib and wrp_lane_fast.lib, each Liberty file
# from a session with that corner alone. `make lane-views-early` writes them from the
# placed lane, `make lane-views` from the routed one.

LAYOUT := laypnr
LAYOUT_THREADS := 8
LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

run_layout = mkdir -p $(dir $(2)) && $(3) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null
