# port buffers back to their pins. Timing-driven placement left some output
# buffers beside their registers, 110 um from the outer edge, and the
# unbuffered wire to the pin reached 350 ps of slew at the top; with the
# buffer at its pin, the repair after placement buffers the wire inside
set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$die xMin]), [$die xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$die yMin]), [$die yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "ports: $moved port buffers moved to their pins"

source $::env(SLICE_SCAN_STITCH_TCL)
