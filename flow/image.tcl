# Pictures of a layout stage, drawn from its DEF, at full size and as a small copy
# Environment: IMAGE_DEF and IMAGE_PNG
source [file join [file dirname [info script]] settings.tcl]
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# The display controls work only in the GUI, which runs the view below and closes again.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $png_file
  save_image -width 640 [file rootname $png_file]_small.png
}
gui::show $view false
