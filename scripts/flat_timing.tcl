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

puts "flat $mode $corner: [join $figures {, }]"
if {[llength $failures] > 0} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: PASS"
exit 0
