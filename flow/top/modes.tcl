# A mode's constraints hold one mean arrival for all of its scenes, so from
# the tree on each corner is the one scene of a mode of its own.
set ::top_scenes {slow fast}

# A library read without a scene joins every scene, so the fast ones are read
# while the default scene is the only one, which the slow scene then replaces.
proc define_corner_modes {} {
  if { [llength [get_scenes]] > 1 } {
    return
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
  }
  # the first names replace mode default and scene default
  set_mode slow
  define_scene slow -mode slow -liberty $::env(SLOW_LIB_FILES)
  set_mode fast
  define_scene fast -mode fast -liberty $::env(FAST_LIB_FILES)
  set_mode slow
}

# after parasitics are in place, since the mean arrival is taken from them
proc read_corner_constraints {} {
  set ::clock_tree_built 1
  foreach mode $::top_scenes {
    set ::port_scene $mode
    read_sdc -mode $mode $::env(TOP_SDC_FILE)
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  unset ::port_scene
  set_mode slow
}
