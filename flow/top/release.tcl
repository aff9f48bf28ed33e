# the spine registers were held only for global placement: repair and
# legalization may size and nudge them from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(dispatch\.launch_|spine\.east_)} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "spine: $released registers released after global placement"

# port buffers back to their pins. The placer pulled the intake buffers up to
# 200 um toward their loads, and the port side of each is kept from repair, so
# that wire stayed unbuffered (486 ps of slew against 320); legalization
# finds each a site beside its pin
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$block getDieArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$die xMin]), [$die xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$die yMin]), [$die yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "ports: $moved port buffers moved to their pins"

source $::env(TOP_SCAN_STITCH_TCL)
