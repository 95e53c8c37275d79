# Nets that keep their names from synthesis to the routed top, for the late change's edit
#
# The arbiter of each bank reads its twelve request nets and drives its twelve winner nets,
# and no other logic lies between them or reads what lies between them, so the late change
# can take out exactly the cells under the arbiter's instance and put its own in their place.
# The gather ports' head stamps, next stamp, load, leave and valid nets, the first occupancy
# bit and the field's cycle count are what the change's flag and order logic reads. A port's
# buffer_empty is the complement of occupancy[0], and synthesis folds that inverter into its
# readers, so the register's net stands for it. Names are written as synthesis gives them,
# without the layout database's escapes. A request net is numbered 12 x bank + candidate,
# since the field holds the requests as one array.
set kept_banks 16
set kept_candidates 12
set kept_ports 4
set kept_stamp_bits 12
set arbiter_module wrp_bank_arbiter

proc arbiter_prefix {bank} {
  return "u_bank_field.g_bank\[$bank\].u_bank.u_arbiter."
}

proc kept_request_net {bank candidate} {
  return "u_bank_field.bank_request\[[expr {$::kept_candidates * $bank + $candidate}]\]"
}

proc kept_winner_net {bank candidate} {
  return "u_bank_field.g_bank\[$bank\].u_bank.winner\[$candidate\]"
}

# Every kept net, as a dict of group and names
proc kept_nets {} {
  set groups {}
  for {set bank 0} {$bank < $::kept_banks} {incr bank} {
    for {set candidate 0} {$candidate < $::kept_candidates} {incr candidate} {
      dict lappend groups request [kept_request_net $bank $candidate]
      dict lappend groups winner [kept_winner_net $bank $candidate]
    }
  }
  for {set port 0} {$port < $::kept_ports} {incr port} {
    set prefix "u_bank_field.g_port\[$port\].u_port"
    foreach name {head_load head_leave head_valid occupancy[0]} {
      dict lappend groups port $prefix.$name
    }
    for {set bit 0} {$bit < $::kept_stamp_bits} {incr bit} {
      dict lappend groups stamp $prefix.head_stamp\[$bit\] $prefix.next_stamp\[$bit\]
    }
  }
  for {set bit 0} {$bit < $::kept_stamp_bits} {incr bit} {
    dict lappend groups count "u_bank_field.now\[$bit\]"
  }
  return $groups
}
