# wrp_top synthesis at the slow corner; arguments: output folder, then the RTL files
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

# libraries, the bank and line buffer SRAM last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The lane's timing view comes from its layout; until then its ports are timed by estimate.
if {[info exists ::env(WRP_LANE_LIB)] && [file exists $::env(WRP_LANE_LIB)]} {
  read_liberty $::env(WRP_LANE_LIB)
}

# Scan flops, lockup latches and delay cells belong to the layout flow, and clock gates come only
# from the RTL's test-enabled wrapper. Pads and bus keepers are not used in this block.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}

# Every register of the RTL keeps its name and polarity until the outline is frozen, so that
# the sign-off check against the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n mcu_rst_n}

# Each bank's arbiter is built apart, so no logic of the address mux, merge or grant return
# is shared with it, and its cells are named under its instance in the flat netlist. The nets
# that the late change edits between keep their names (flow/wrp_top/kept_nets.tcl).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow wrp_top kept_nets.tcl]
set_keep_hierarchy -in_place $arbiter_module

# The four lanes are hardened apart and stay instances.
read_rtl -top wrp_top -blackbox wrp_lane {*}$sources
read_sdc -read_dir /opt/signoff constraints/wrp_top.func.sdc

# An always-enabled gate would otherwise be dropped.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

set kept {}
dict for {group names} [kept_nets] {
  foreach name $names {
    lappend kept [get_nets $name]
  }
}
set_dont_touch $kept

# A bound on the arbiter alone, about a quarter of the period, has it built once for every bank as
# a tree of four levels. Built in place, each came out as a chain of seven or eight small
# gates, all in the arbitration loop.
set_max_delay 2.1 -from [get_pins u_bank_field.g_bank*.u_bank.u_arbiter/request*] \
  -to [get_pins u_bank_field.g_bank*.u_bank.u_arbiter/grant*]

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/synth.v
