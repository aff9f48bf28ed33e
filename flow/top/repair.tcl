# the post-placement repair step sets no cell list of its own, so the
# approved list must be set before it sizes anything
set_dont_use $::env(DONT_USE_CELLS)
