# Flat setup and hold of both levels at one corner and mode; exits 1 on negative slack

source [file join [file dirname [info script]] flat_design.tcl]

proc last_number {text} {
  if {[regexp {(-?[0-9.]+(e-?[0-9]+)?)\s*$} [string trim $text] -> number]} {
    return $number
  }
  return ""
}

set figures {}
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 3]
  with_output_to_variable total [list report_tns -$side -digits 3]
  set wns [last_number $worst]
  set tns [last_number $total]
  if {$wns eq "" || $tns eq ""} {
    fail "$check $mode $corner: the slack reports could not be read"
    continue
  }
  lappend figures "$check wns $wns tns $tns"
  if {$wns < 0} {
    fail [format "%s %s %s: worst slack %.3f ns, total %.3f ns" $check $mode $corner $wns $tns]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 3 > $report_dir/$check.rpt
}

# Arbitration loop
# From the gather ports' head registers through the bank arbiters and merged grants back to
# the ports' registers and head clock gate enables, in functional mode at the slow corner.
# The second freeze asks for +0.25 ns here (specification, "Second freeze").
set loop_target 0.25
if {$mode eq "func" && $corner eq "slow"} {
  set heads [get_pins -quiet u_bank_field.g_port*.u_port.head_*/CLK]
  set port_ends [concat [get_pins -quiet u_bank_field.g_port*.u_port.*/D] [get_pins -quiet u_bank_field.g_port*.u_port.*u_cell/GATE]]
  set paths {}
  if {[llength $heads] && [llength $port_ends]} {
    set paths [find_timing_paths -from $heads -to $port_ends -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    fail "loop $mode $corner: no path from [llength $heads] head registers to [llength $port_ends] port ends"
  } else {
    set path [lindex $paths 0]
    set loop [get_property $path slack]
    lappend figures [format "loop %.3f" $loop]
    puts [format "loop %s %s: %.3f ns, %s -> %s" $mode $corner $loop [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {$loop < $loop_target} {
      fail [format "loop %s %s: worst slack %.3f ns, under the freeze's %.2f ns" $mode $corner $loop $loop_target]
    }
    report_checks -from $heads -to $port_ends -path_delay max -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 3 > $report_dir/loop.rpt
  }
}

puts "flat $mode $corner: [join $figures {, }]"
if {[llength $failures] > 0} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: PASS"
exit 0
