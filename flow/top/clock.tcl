# clock wires are routed from M4 up, so the tree is built with their
# resistance in place of the platform's clock estimate, which is near M2's
set_wire_rc -clock -layers {M4 M5}

# The gates stay beside their banks, where placement put them, and hang on the
# trunk at the first level of the tree. Moved to the clock pin, each bank's
# clock parted from every other at the root, so no common path was left to
# credit against the 5% derates: hold at the intake ports then missed by up to
# 67 ps and took 12,150 buffers without closing.
