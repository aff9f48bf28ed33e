# every clock gate passes every clock edge, as if its enable were stuck high
foreach gate [get_cells -filter "ref_name =~ ICGx*" *] {
  set_power_activity -pins [get_pins -of_objects $gate -filter "name == GCLK"] -activity 2.0 -duty 0.5 -clock clk
}
