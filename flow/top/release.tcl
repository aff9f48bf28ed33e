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
