# Picture of the ECO's corner of the layout: the changed nets and the spare gates highlighted
# Environment: IMAGE_DEF, IMAGE_NETS and IMAGE_PNG
source [file join [file dirname [info script]] .. flow settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

set file [open $::env(IMAGE_NETS)]
set ::image_nets [split [string trim [read $file]] \n]
close $file

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::image_nets {
    select -type Net -name $name -highlight 0
  }
  select -type Inst -name spare_*_* -highlight 1
  save_image -area {1 54 13 84} -width 600 $::env(IMAGE_PNG)
}
gui::show $view false
