# timing view of one corner, with only that corner's libraries loaded: with
# several loaded, every view gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set suffix [string tolower $corner]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/rse_slice_$suffix.spef
read_spef $views/rse_slice_$suffix.spef

# the flow's constraints without set_driving_cell, which the model would
# count into every arc from the clock port
set channel [open $::env(SLICE_SDC_FILE) r]
set lines {}
foreach line [split [read $channel] \n] {
  if { ![regexp {^\s*set_driving_cell\y} $line] } {
    lappend lines $line
  }
}
close $channel
set sdc $views/rse_slice.sdc
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# set_load in the constraints is only timed once the parasitics are read again
read_spef $views/rse_slice_$suffix.spef

# the model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rse_slice_$suffix -cell_name rse_slice $views/rse_slice_$suffix.lib
puts [format "view %s: mean register arrival %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner [mean_clock_arrival clk] [sta::worst_slack -max] [sta::worst_slack -min]]

if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/rse_slice.lef
}
