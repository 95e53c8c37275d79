# Kit views, corners and layer settings for IHP SG13G2

# Physical views; only a session that starts from a netlist needs them.
proc read_physical_views {} {
  global platform macros
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Liberty of each corner named, kit cells first so that they set the units.
# Views for the top are written with one corner loaded, so the list may hold one.
proc read_timing_views {{names {}}} {
  global platform macros corners macro_liberty
  if {$names eq {}} {
    set names $::flow_corners
  }
  define_corners {*}$names
  set ::loaded_corners $names
  foreach corner $names {
    set suffix [dict get $corners $corner cells]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
    foreach macro $macros {
      read_liberty -corner $corner $macro_liberty/${macro}_[dict get $corners $corner macros].lib
    }
  }
}

# Wire values, cells kept out and routing layers
proc set_layer_settings {} {
  global platform dont_use signal_layers
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
  run_tool_hook layer_settings
}

# The platform's RC script overwrites each cut layer's resistance in the database with its
# estimate's value (0.002 ohm for Via1), which extraction would then take. This puts back
# the technology LEF's figures (20 ohm for Via1) ahead of each extraction.
proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  set file [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        set layer ""
      }
    } elseif {[regexp {^\S} $line]} {
      set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $file
}

# Tracks on the cells' own grid: 0.48 um across and 0.42 um up, so pins sit on tracks.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Global route capacity: Metal2 carries the pin access, so it is kept lightest.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
