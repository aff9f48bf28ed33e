#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "approved_cells: $message"
    exit 1
}

if {[llength $argv] < 1} {
    fail "usage: approved_cells.tcl OUT_DIR ?LIBERTY ...?"
}
set out_dir [lindex $argv 0]
set given [lrange $argv 1 end]

set groups {AO INVBUF OA SEQ SIMPLE}
set flavours {RVT LVT SLVT}
set corners {SS TT FF}
array set suffix_vt {R RVT L LVT SL SLVT}

# library files
set files {}
if {[llength $given]} {
    foreach path $given {
        lappend files [list $path {} {}]
    }
} else {
    if {![info exists env(FLOW_HOME)] || $env(FLOW_HOME) eq ""} {
        fail "FLOW_HOME is not set, so the kit's Liberty files can't be found"
    }
    set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
    foreach group $groups {
        foreach vt $flavours {
            foreach corner $corners {
                set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
                if {![llength $found]} {
                    fail "no $group $vt $corner Liberty file in $lib_dir"
                }
                # several names can lead to one file (a dated name kept as a link)
                set real {}
                foreach path [lsort $found] {
                    set target [file normalize $path]
                    while {[file type $target] eq "link"} {
                        set target [file normalize [file join [file dirname $target] [file readlink $target]]]
                    }
                    if {$target ni $real} {
                        lappend real $target
                        lappend files [list $path $vt $corner]
                    }
                }
            }
        }
    }
}

proc read_liberty_text {path} {
    if {![file exists $path]} {
        fail "missing Liberty file $path"
    }
    if {![file readable $path]} {
        fail "unreadable Liberty file $path"
    }
    if {[catch {
        set channel [open $path r]
        if {[string match *.gz $path]} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel
    } message]} {
        fail "can't read $path: $message"
    }
    regsub -all {/\*.*?\*/} $text {} text
    return $text
}

# name, family, group digits and drive; empty if the name fits no known form
proc classify {base} {
    set drive_form {^x(?:p[0-9]+|[0-9]+(?:p[0-9]+)?(?:f|DC)?)$}
    if {[regexp {^(AOI|AO|OAI|OA)([0-9]+)(x.*)$} $base -> family digits drive]} {
        set kind compound
    } elseif {[regexp {^((?:[AO][0-9])+I?)(x.*)$} $base -> family drive]} {
        set kind compound
        set digits [regsub -all {[^0-9]} $family {}]
    } elseif {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)([0-9])(x.*)$} $base -> family width drive]} {
        set kind gate
        set digits {}
    } elseif {[regexp {^(MAJI|MAJ|FA|HA|TIEHI|TIELO|BUF|INV|CKINVDC|HB[0-9])(x.*)$} $base -> family drive]} {
        set kind gate
        set digits {}
    } elseif {[regexp {^(DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|DHL|DLL|SDFH|SDFL|ICG)(x.*)$} $base -> family drive]} {
        set kind sequential
        set digits {}
    } else {
        return {}
    }
    if {![regexp $drive_form $drive]} {
        return {}
    }
    return [list $kind $family $digits $drive]
}

proc attribute {text name} {
    if {[regexp "(?:^|\[\\s;\])$name\\s*:\\s*\"?(\[^;\"\\n\]*)\"?" $text -> value]} {
        return [string trim $value]
    }
    return {}
}

# cells of every file
array set cell_vt {}
array set cell_corners {}
array set cell_data {}
set order {}
foreach entry $files {
    lassign $entry path file_vt file_corner
    set text [read_liberty_text $path]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
    if {![llength $starts]} {
        fail "no cells in $path"
    }
    set cuts {}
    foreach {whole name} $starts {
        lappend cuts [list [lindex $whole 0] [string range $text {*}$name]]
    }
    lappend cuts [list [string length $text] {}]
    for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
        lassign [lindex $cuts $index] from cell
        set to [expr {[lindex $cuts $index+1 0] - 1}]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> base vt_suffix]} {
            fail "can't classify cell $cell in $path (no ASAP7 threshold suffix)"
        }
        set vt $suffix_vt($vt_suffix)
        if {$file_vt ne "" && $vt ne $file_vt} {
            fail "cell $cell has $vt in a $file_vt file ($path)"
        }
        set class [classify $base]
        if {![llength $class]} {
            fail "can't classify cell $cell in $path"
        }
        set cell_vt($cell) $vt
        if {$file_corner ne ""} {
            lappend cell_corners($cell) $file_corner
        }
        if {[info exists cell_data($cell)]} {
            continue
        }
        lappend order $cell

        set body [string range $text $from $to]
        set area [attribute $body area]
        if {![string is double -strict $area]} {
            fail "cell $cell in $path has no area"
        }
        set inputs {}
        set outputs {}
        set clock_pin -
        set functions {}
        set pins [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $body]
        set marks {}
        foreach {whole name} $pins {
            lappend marks [list [lindex $whole 0] [string range $body {*}$name]]
        }
        lappend marks [list [string length $body] {}]
        for {set pin_index 0} {$pin_index < [llength $marks] - 1} {incr pin_index} {
            lassign [lindex $marks $pin_index] pin_from pin
            set pin_text [string range $body $pin_from [expr {[lindex $marks $pin_index+1 0] - 1}]]
            set direction [attribute $pin_text direction]
            switch -- $direction {
                input {
                    lappend inputs $pin
                    if {[attribute $pin_text clock] eq "true"} {
                        set clock_pin $pin
                    }
                }
                output {
                    lappend outputs $pin
                    lappend functions [attribute $pin_text function]
                }
                internal {}
                default {
                    fail "pin $pin of $cell in $path has direction '$direction'"
                }
            }
        }
        if {![llength $outputs]} {
            fail "cell $cell in $path has no output pin"
        }

        # what the census needs to know of each cell
        if {[regexp {clock_gating_integrated_cell\s*:} $body]} {
            set role clock_gate
        } elseif {[regexp {\n\s*ff\s*\(} $body]} {
            set role flop
        } elseif {[regexp {\n\s*latch\s*\(} $body]} {
            set role latch
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [string map {( {} ) {} { } {}} [lindex $functions 0]] eq [lindex $inputs 0]} {
            set role buffer
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
            set role inverter
        } elseif {![llength $inputs]} {
            set role tie
        } else {
            set role logic
        }
        set cell_data($cell) [list $vt $area $role $clock_pin [join $inputs ,] [join $outputs ,] {*}$class]
    }
}

# every kit cell needs a view at each corner
if {![llength $given]} {
    foreach cell $order {
        set missing {}
        foreach corner $corners {
            if {$corner ni $cell_corners($cell)} {
                lappend missing $corner
            }
        }
        if {[llength $missing]} {
            fail "cell $cell has no view at [join $missing {, }]"
        }
    }
}

# approved and removed
set approved {}
set removed {}
foreach cell [lsort $order] {
    lassign $cell_data($cell) vt area role clock_pin inputs outputs kind family digits drive
    set reasons {}
    if {[string first xp $cell] >= 0} {
        lappend reasons "fractional drive ($drive)"
    }
    if {$kind eq "compound" && [string first 3 $digits] >= 0} {
        lappend reasons "AND-OR compound with a three-input group ($family$digits)"
    }
    if {[llength $reasons]} {
        lappend removed [list $cell [join $reasons {; }]]
    } else {
        lappend approved $cell
    }
}
if {![llength $approved]} {
    fail "no cell is left on the approved list"
}

# outputs
if {[catch {file mkdir $out_dir} message]} {
    fail "can't make $out_dir: $message"
}
proc write_file {path lines} {
    if {[catch {
        set channel [open $path w]
        foreach line $lines {
            puts $channel $line
        }
        close $channel
    } message]} {
        fail "can't write $path: $message"
    }
}

write_file [file join $out_dir approved.txt] $approved
write_file [file join $out_dir removed.txt] [lmap item $removed {join $item \t}]
write_file [file join $out_dir dont_use.txt] [lmap item $removed {lindex $item 0}]
write_file [file join $out_dir dont_use.tcl] [list "set_dont_use \{[lmap item $removed {lindex $item 0}]\}"]

set table [list [join {cell vt area_um2 role clock_pin inputs outputs status} \t]]
foreach cell [lsort $order] {
    lassign $cell_data($cell) vt area role clock_pin inputs outputs
    set status [expr {$cell in $approved ? "approved" : "removed"}]
    lappend table [join [list $cell $vt $area $role $clock_pin $inputs $outputs $status] \t]
}
write_file [file join $out_dir cells.tsv] $table

set sources [lmap entry $files {lindex $entry 0}]
write_file [file join $out_dir sources.txt] $sources

set summary {}
foreach vt $flavours {
    set kept [llength [lsearch -all -inline -regexp $approved "_[string map {VT {}} $vt]\$"]]
    set gone [llength [lsearch -all -inline -regexp [lmap item $removed {lindex $item 0}] "_[string map {VT {}} $vt]\$"]]
    lappend summary [format "%-5s approved %4d  removed %4d" $vt $kept $gone]
}
lappend summary [format "all   approved %4d  removed %4d  from %d Liberty files" [llength $approved] [llength $removed] [llength $files]]
write_file [file join $out_dir summary.txt] $summary
puts [join $summary \n]
