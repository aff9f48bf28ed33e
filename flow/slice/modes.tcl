# functional and shift constraints as two modes. The first mode takes over
# the flow's corner scenes, and each other mode gets a scene of its own at
# every corner, named after mode and corner. Repair works on every scene, so
# shift paths get hold repair with scan_en held as in sign-off
set scenes_defined [info exists ::mode_scenes]
set first_mode ""
foreach { mode sdc } $::env(SLICE_MODES) {
  if { $first_mode eq "" } {
    set first_mode $mode
    dict set ::mode_scenes $mode $::env(CORNERS)
  } else {
    set_mode $mode
    if { !$scenes_defined } {
      foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        dict lappend ::mode_scenes $mode ${mode}_$corner
      }
    }
  }
  read_sdc -mode $mode $sdc
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode $first_mode
