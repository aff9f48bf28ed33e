set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/$lef.lef
}
read_def build/slice/rse_slice_placed.def

# cells, macros and pins; the supply straps and rails would hide the cells.
# the picture is saved as PPM and packed into a palette PNG afterwards
set draw {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.27 build/slice/rse_slice_placed.ppm
}
gui::show $draw false
