# The top's port budgets count from the mean clock arrival at its registers,
# taken as a number at each corner, and a mode's constraints hold one number
# for all of its scenes. From the clock tree on, the flow therefore times each
# corner as the one scene of a mode of its own, slow and fast, and reads the
# functional constraints into each with that corner's mean arrival, so that
# the repair sees the port budgets of both corners as sign-off does, one
# corner a session.
#
# The flow's steps read the slow libraries into its one default scene. A
# library read without a scene joins every scene there is, so the fast ones
# are read while that default scene is the only one, and it is then replaced
# by a scene of the slow libraries alone.
set ::top_scenes {slow fast}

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
