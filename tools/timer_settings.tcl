# The layout tool's timer adds a delay on gates whose inputs it takes to
# switch together, and picks those gates from the netlist around them, so
# that each copy of the slice in a flat run got the 10 ps on another counter
# gate than the slice alone did. Sign-off's timer has no such term, so the
# project's own timing checks leave it out.
set_joint_inputs 0
