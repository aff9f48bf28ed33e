# pads of the chip's grid above, as the integration notes state them: one of
# 8 um along every M9 strap of each net, every 40 um, so that each net is fed
# on a 20 x 40 um grid and the drop over the top's own mesh is what sign-off
# sees
set feed_pitch 40.0
set feed_length 8.0

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set report [open [file join $::env(REPORTS_DIR) 2_feed_points.txt] w]
puts $report "net layer x y"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT

    # the grid writes pins where its rails and straps meet the die edge; the
    # feed points are to be the only ones
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                continue
            }
            set x0 [$wire xMin]
            set x1 [$wire xMax]
            set centre_x [expr {($x0 + $x1) / 2}]
            set half [ord::microns_to_dbu [expr {$feed_length / 2.0}]]
            set pitch [ord::microns_to_dbu $feed_pitch]
            set first [expr {int(ceil(double([$wire yMin] + $half - $pitch / 2) / $pitch))}]
            for {set y [expr {$first * $pitch + $pitch / 2}]} {$y + $half <= [$wire yMax]} {incr y $pitch} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
                $bpin setPlacementStatus FIRM
                puts $report [format "%s M9 %.3f %.3f" $net_name \
                    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $y]]
                incr count
            }
        }
    }
    puts "feed points: $count on $net_name at a $feed_pitch um pitch"
}
close $report
