# Layout picture from a DEF, in openroad with QT_QPA_PLATFORM=offscreen

proc save_layout_picture {platform macro_lefs def png} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Misc/Fills" visible false
  save_image -width 800 $png
}
