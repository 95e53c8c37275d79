# Both levels linked flat from their routed netlists, with each level's extracted parasitics
# and the top's constraints of one mode, at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set failures {}

proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
}

# Libraries of the corner
set corner_views {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C spef slow_1p08V_125C}
  typ  {cells typ_1p20V_25C macros typ_1p20V_25C spef typ_1p20V_25C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C spef fast_1p32V_m40C}
}
if {![dict exists $corner_views $corner]} {
  error "unknown corner $corner"
}
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $corner_views $corner cells].lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_libs/${sram}_[dict get $corner_views $corner macros].lib
}

# Netlists
# The lanes stay modules of their own, so that their parasitics can be read into each copy.
# OpenSTA alone keeps the hierarchy without being asked, and has no -hier.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -hier wrp_top} message]} {
  puts "link_design -hier: $message"
  link_design wrp_top
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == wrp_lane" *] { get_full_name $cell }]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fail "lanes: found '$lanes', want u_lane0 to u_lane3"
}

# Parasitics
# Each level names candidates in order: a folder of sign-off's per-corner files, then a single
# file of the layout flow. The first that exists and is not older than the level's routed DEF,
# which the final stage writes ahead of its netlist and parasitics, is read. A single file
# serves every corner at its nominal values, which the report notes.
proc parasitics_of {level candidates layout} {
  set spef_name [dict get $::corner_views $::corner spef].spef
  foreach candidate $candidates {
    if {[file isdirectory $candidate]} {
      set candidate [file join $candidate $spef_name]
      set kind "per corner"
    } else {
      set kind "nominal, at every corner"
    }
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $layout]} {
      puts "parasitics $level: $candidate ($kind)"
      return $candidate
    }
  }
  fail "parasitics $level: none of '$candidates' is present and as new as $layout"
  return ""
}

set top_spef [parasitics_of wrp_top $::env(FLAT_TOP_PARASITICS) $::env(FLAT_TOP_LAYOUT)]
set lane_spef [parasitics_of wrp_lane $::env(FLAT_LANE_PARASITICS) $::env(FLAT_LANE_LAYOUT)]
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$lane_spef ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# Every driver with a load must be annotated. Nets across a lane's edge join the lane's part
# and the top's part; a timer that cannot join them reports their drivers here.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set annotation [open $report_dir/annotation.rpt]
set unannotated {}
set partial 0
set section ""
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> pin]} {
    if {[llength [get_fanout -from [get_pins $pin] -flat -pin_levels 1]] > 1} {
      lappend unannotated $pin
    }
  }
}
close $annotation
if {$section eq ""} {
  fail "parasitics: the annotation report could not be read"
} elseif {[llength $unannotated] > 0 || $partial > 0} {
  fail "parasitics: [llength $unannotated] loaded drivers without parasitics ([lrange $unannotated 0 2]), $partial partly annotated"
} else {
  puts "parasitics: every loaded driver annotated"
}

# Constraints
# Port budgets count from the mean clock arrival of the built tree, which now includes the
# lanes' registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT) ne ""} {
  puts "planted fault: $::env(CHECK_PLANT)"
  source $::env(CHECK_PLANT)
}
