# Clock arrival at macros against the registers that capture their data

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The least lead, in ns, of a macro's clock pin over the clock pins of the registers that
# capture its outputs, at the slow corner. Below 0 the macro's clock comes later than theirs
# and the late clock is taken from its read path.
proc macro_clock_lead {macro clock_pin data_pins} {
  set ends [get_fanout -from [get_pins $macro/$data_pins] -endpoints_only -flat]
  set captures [get_pins -of_objects [get_cells -of_objects $ends] -filter "is_clock"]
  set own [pin_arrival $macro/$clock_pin]
  set lead {}
  set latest ""
  foreach capture $captures {
    set gap [expr {[pin_arrival $capture] - $own}]
    if {$lead eq {} || $gap < $lead} {
      set lead $gap
      set latest [get_full_name $capture]
    }
  }
  puts [format "clock: %s/%s at %.3f ns, %d capturing registers, least lead %.3f ns (%s)" \
    $macro $clock_pin $own [llength $captures] $lead $latest]
  return $lead
}

# Moves a macro's clock pin from its leaf net to the net ahead of that leaf's buffer, one
# stage earlier in the tree.
proc advance_macro_clock {macro clock_pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $macro] findITerm $clock_pin]
  set leaf [$iterm getNet]
  set driver [[$leaf getFirstOutput] getInst]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} {
      $iterm connect [$input getNet]
      puts "clock: $macro/$clock_pin moved from [$leaf getName] to [[$input getNet] getName]"
      return
    }
  }
}
