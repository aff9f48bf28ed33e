# timing view of one corner, with only that corner's libraries loaded: with
# several loaded, every view gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set views $::env(VIEWS_DIR)
set suffix [string tolower $corner]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
# macros: a block's view of this corner where the level has one per corner,
# else the flow's own (the SRAMs have one typical view)
if { [info exists ::env(VIEW_BLOCK_LIBS)] } {
  set macros [dict get $::env(VIEW_BLOCK_LIBS) $corner]
} else {
  set macros $::env(ADDITIONAL_LIBS)
}
foreach library [concat $::env($libraries) $macros] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$suffix.spef
read_spef $views/${design}_$suffix.spef

# the constraints without set_driving_cell, which the model would count into
# every arc from the clock port; the files that they source are written in
proc view_constraints { file } {
  set lines {}
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*set_driving_cell\y} $line] } {
      continue
    }
    if { [regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included] } {
      lappend lines {*}[view_constraints $included]
      continue
    }
    lappend lines $line
  }
  close $channel
  return $lines
}
set sdc $views/$design.sdc
set channel [open $sdc w]
puts $channel [join [view_constraints $::env(VIEW_SDC)] \n]
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# set_load in the constraints is only timed once the parasitics are read again
read_spef $views/${design}_$suffix.spef

# the model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
# the slacks printed here are those of the constraints that the view is written
# from, with scan_en free, so that the scan paths are timed at the core period,
# which sign-off times only in shift
puts [format "view %s from %s: mean register arrival %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [file tail $::env(VIEW_SDC)] [mean_clock_arrival clk] [sta::worst_slack -max] [sta::worst_slack -min]]

if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
