#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "census: $message"
    exit 1
}

set cells_dir {}
set top {}
set report {}
set blocks {}
set hold_prefix hold
set design {}
set max_slvt_pct 35.0
set max_hold_pct 7.0
set min_gated_pct 95.0
set index 0
while {$index < [llength $argv]} {
    set word [lindex $argv $index]
    switch -- $word {
        -cells { set cells_dir [lindex $argv [incr index]] }
        -top { set top [lindex $argv [incr index]] }
        -out { set report [lindex $argv [incr index]] }
        -block { lappend blocks [lindex $argv [incr index]] }
        -hold_prefix { set hold_prefix [lindex $argv [incr index]] }
        default {
            if {[string match -* $word] || $design ne ""} {
                fail "unexpected argument '$word'"
            }
            set design $word
        }
    }
    incr index
}
if {$cells_dir eq "" || $top eq "" || $report eq "" || $design eq ""} {
    fail "usage: census.tcl -cells DIR -top NAME -out REPORT ?-block NAME ...? ?-hold_prefix PREFIX? NETLIST.v|LAYOUT.def"
}
if {![file readable $design]} {
    fail "can't read $design"
}

# cell list
set table [file join $cells_dir cells.tsv]
if {![file readable $table]} {
    fail "can't read $table (run the approved-cell script first)"
}
set channel [open $table r]
gets $channel head
if {$head ne [join {cell vt area_um2 role clock_pin inputs outputs status} \t]} {
    fail "unexpected header in $table"
}
array set library {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        fail "unparsed line in $table: $line"
    }
    lassign $fields cell vt area role clock_pin inputs outputs status
    set library($cell) [list $vt $area $role $clock_pin [split $inputs ,] [split $outputs ,] $status]
}
close $channel
if {![array size library]} {
    fail "$table lists no cells"
}

proc master_kind {master} {
    global library blocks
    if {[info exists library($master)]} {
        return [lindex $library($master) 6]
    }
    if {[regexp {^FILLERxp5_ASAP7_75t_(R|L|SL)$} $master]} {
        return filler_one_site
    }
    if {[regexp {^(FILLER|DECAPx[0-9]+b?|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_(R|L|SL)$} $master]} {
        return physical
    }
    if {[regexp {^(fakeram|fakeregfile)} $master]} {
        return macro
    }
    if {$master in $blocks} {
        return block
    }
    return unknown
}

# instances: name -> master; pins: "instance pin" -> net; nets: net -> list of {instance pin}
array set masters {}
array set net_pins {}
array set pin_net {}
array set input_ports {}

proc connect {instance pin net} {
    global net_pins pin_net
    lappend net_pins($net) [list $instance $pin]
    set pin_net($instance,$pin) $net
}

proc read_verilog_netlist {path} {
    global top masters input_ports net_pins pin_net
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text

    set modules [regexp -all -inline {(?:^|\s)module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text]
    set names [lmap {whole name} $modules {set name}]
    if {$top ni $names} {
        fail "$path has no module $top"
    }
    # string searches, since a lazy regexp over a whole netlist takes hours
    set start -1
    foreach {whole name} $modules {
        if {$name eq $top} {
            set start [string first $whole $text]
            break
        }
    }
    set head_end [string first ";" $text $start]
    set body_end [string first "endmodule" $text $head_end]
    if {$start < 0 || $head_end < 0 || $body_end < 0} {
        fail "can't find the body of $top in $path"
    }
    set body [string range $text $head_end+1 $body_end-1]
    array set alias {}
    foreach statement [split $body \;] {
        set statement [string trim [regsub -all {\s+} $statement { }]]
        if {$statement eq ""} continue
        if {[regexp {^(input|output|inout) (?:\[[0-9]+:[0-9]+\] )?(.*)$} $statement -> direction list]} {
            if {$direction eq "input"} {
                foreach name [split $list ,] {
                    set input_ports([string trim $name]) 1
                }
            }
            continue
        }
        if {[regexp {^wire } $statement]} continue
        if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
            set alias($left) $right
            continue
        }
        if {[regexp {^assign } $statement]} {
            fail "unparsed statement in $path: $statement"
        }
        if {![regexp {^(\S+) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)\)$} $statement -> master instance connections]} {
            fail "unparsed statement in $path: $statement"
        }
        if {$master in $names} {
            fail "$path is hierarchical ($instance of $master): give the census a flat netlist"
        }
        if {[info exists masters($instance)]} {
            fail "instance $instance appears twice in $path"
        }
        set masters($instance) $master
        set rest [string trim $connections]
        while {$rest ne ""} {
            if {![regexp {^\.([A-Za-z_][A-Za-z0-9_]*) ?\(([^()]*)\) ?,? ?(.*)$} $rest -> pin net rest]} {
                fail "unparsed connection of $instance in $path: $rest"
            }
            set net [string trim $net]
            if {$net eq "" || [string match *'* $net] || [string match \{* $net]} continue
            connect $instance $pin $net
        }
    }
    # an assign joins two names of one net
    foreach left [array names alias] {
        set right $alias($left)
        if {[info exists input_ports($right)]} {
            set input_ports($left) 1
        }
        if {[info exists net_pins($left)]} {
            foreach item $net_pins($left) {
                lappend net_pins($right) $item
                set pin_net([join $item ,]) $right
            }
            unset net_pins($left)
        }
    }
}

proc read_def_layout {path} {
    global masters input_ports
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {\nDESIGN\s+(\S+)\s*;} $text -> name]} {
        fail "$path has no DESIGN line"
    }
    if {$name ne $::top} {
        fail "$path holds $name, not $::top"
    }
    if {![regexp {\nCOMPONENTS\s+([0-9]+)\s*;(.*?)\nEND COMPONENTS} $text -> count section]} {
        fail "$path has no COMPONENTS section"
    }
    foreach statement [split $section \;] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
            fail "unparsed component in $path: $statement"
        }
        set masters($instance) $master
    }
    if {[array size masters] != $count} {
        fail "$path declares $count components but lists [array size masters]"
    }
    if {[regexp {\nPINS\s+[0-9]+\s*;(.*?)\nEND PINS} $text -> section]} {
        foreach statement [split $section \;] {
            if {[regexp {^\s*-\s+(\S+)\s.*\+\s*DIRECTION\s+INPUT} $statement -> port]} {
                set input_ports($port) 1
            }
        }
    }
    if {![regexp {\nNETS\s+[0-9]+\s*;(.*?)\nEND NETS} $text -> section]} {
        fail "$path has no NETS section"
    }
    foreach statement [split $section \;] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)(.*)$} $statement -> net rest]} {
            fail "unparsed net in $path: [string range $statement 0 80]"
        }
        set plus [string first "+" $rest]
        if {$plus >= 0} {
            set rest [string range $rest 0 $plus-1]
        }
        foreach {whole instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
            if {$instance eq "PIN"} {
                if {[info exists input_ports($pin)]} {
                    set input_ports($net) 1
                }
                continue
            }
            connect $instance $pin $net
        }
    }
}

if {[string match *.def $design]} {
    read_def_layout $design
} else {
    read_verilog_netlist $design
}
if {![array size masters]} {
    fail "$design holds no instances"
}

# counts by master
array set per_master {}
array set per_kind {}
set removed_instances {}
set unknown_masters {}
foreach instance [array names masters] {
    set master $masters($instance)
    incr per_master($master)
    set kind [master_kind $master]
    incr per_kind($kind)
    if {$kind eq "removed"} {
        lappend removed_instances $instance
    } elseif {$kind eq "unknown" && $master ni $unknown_masters} {
        lappend unknown_masters $master
    }
}

# standard cells: threshold, area, hold repair
set cell_count 0
set cell_area 0.0
array set vt_count {RVT 0 LVT 0 SLVT 0}
set hold_count 0
set hold_area 0.0
set flops {}
foreach instance [array names masters] {
    set master $masters($instance)
    if {![info exists library($master)]} continue
    lassign $library($master) vt area role clock_pin
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    incr vt_count($vt)
    if {$role eq "buffer" && [string match ${hold_prefix}* $instance]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {$role eq "flop"} {
        lappend flops $instance
    }
}

# the driver of a net: an output pin of a library cell, else an input port
proc driver {net} {
    global net_pins masters library input_ports
    if {![info exists net_pins($net)]} {
        return [expr {[info exists input_ports($net)] ? "port" : ""}]
    }
    foreach item $net_pins($net) {
        lassign $item instance pin
        set master $masters($instance)
        if {[info exists library($master)] && $pin in [lindex $library($master) 5]} {
            return $item
        }
    }
    return [expr {[info exists input_ports($net)] ? "port" : ""}]
}

set gated 0
set ungated {}
foreach flop $flops {
    set clock_pin [lindex $library($masters($flop)) 3]
    set found 0
    if {[info exists pin_net($flop,$clock_pin)]} {
        set net $pin_net($flop,$clock_pin)
        for {set depth 0} {$depth < 64} {incr depth} {
            set source [driver $net]
            if {[llength $source] != 2} break
            lassign $source instance pin
            set role [lindex $library($masters($instance)) 2]
            if {$role eq "clock_gate"} {
                set found 1
                break
            }
            if {$role ne "buffer"} break
            set input [lindex $library($masters($instance)) 4 0]
            if {![info exists pin_net($instance,$input)]} break
            set net $pin_net($instance,$input)
        }
    }
    if {$found} {
        incr gated
    } else {
        lappend ungated $flop
    }
}

# clock tree cells: the buffers and inverters on the way back from each
# clock pin (flops, clock gates, macros' and hardened blocks' pins named
# clk) through buffers and clock gates to the port
set clock_starts {}
foreach flop $flops {
    lappend clock_starts [list $flop [lindex $library($masters($flop)) 3]]
}
foreach key [array names pin_net] {
    lassign [split $key ,] instance pin
    set master $masters($instance)
    if {[info exists library($master)]} {
        if {[lindex $library($master) 2] eq "clock_gate" && $pin eq [lindex $library($master) 3]} {
            lappend clock_starts [list $instance $pin]
        }
    } elseif {[master_kind $master] in {macro block} && [string match -nocase *clk $pin]} {
        lappend clock_starts [list $instance $pin]
    }
}
array set clock_cells {}
array set clock_gates {}
foreach start $clock_starts {
    lassign $start instance pin
    if {![info exists pin_net($instance,$pin)]} continue
    set net $pin_net($instance,$pin)
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver $net]
        if {[llength $source] != 2} break
        lassign $source instance pin
        lassign $library($masters($instance)) vt area role clock_pin inputs
        if {$role in {buffer inverter}} {
            if {[info exists clock_cells($instance)]} break
            set clock_cells($instance) $area
            set input [lindex $inputs 0]
        } elseif {$role eq "clock_gate"} {
            set clock_gates($instance) 1
            set input $clock_pin
        } else {
            break
        }
        if {![info exists pin_net($instance,$input)]} break
        set net $pin_net($instance,$input)
    }
}
set clock_area 0.0
set clock_slvt 0
foreach instance [array names clock_cells] {
    set clock_area [expr {$clock_area + $clock_cells($instance)}]
    if {[lindex $library($masters($instance)) 0] eq "SLVT"} {
        incr clock_slvt
    }
}
foreach gate [array names masters] {
    if {[info exists library($masters($gate))] && [lindex $library($masters($gate)) 2] eq "clock_gate"} {
        set clock_gates($gate) 1
    }
}
set gate_slvt 0
foreach instance [array names clock_gates] {
    if {[lindex $library($masters($instance)) 0] eq "SLVT"} {
        incr gate_slvt
    }
}

# bars
proc percent {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}
set slvt_pct [percent $vt_count(SLVT) $cell_count]
set hold_pct [percent $hold_area $cell_area]
set gated_pct [percent $gated [llength $flops]]
set bars {}
lappend bars [list "removed cells" [llength $removed_instances] "must be 0" [expr {![llength $removed_instances]}]]
lappend bars [list "unknown masters" [llength $unknown_masters] "must be 0" [expr {![llength $unknown_masters]}]]
lappend bars [list "SLVT share of instances" [format %.2f%% $slvt_pct] "at most $max_slvt_pct%" [expr {$slvt_pct <= $max_slvt_pct}]]
lappend bars [list "hold buffer area share" [format %.2f%% $hold_pct] "at most $max_hold_pct%" [expr {$hold_pct <= $max_hold_pct}]]
lappend bars [list "gated flip-flops" [format %.2f%% $gated_pct] "at least $min_gated_pct%" [expr {[llength $flops] > 0 && $gated_pct >= $min_gated_pct}]]

# report
set lines {}
lappend lines "Cell census of $top from $design"
lappend lines ""
lappend lines [format "%-34s %-5s %8s %12s" master vt count area_um2]
foreach master [lsort [array names per_master]] {
    set kind [master_kind $master]
    if {[info exists library($master)]} {
        lassign $library($master) vt area
        set total [format %.4f [expr {$area * $per_master($master)}]]
    } else {
        set vt -
        set total -
    }
    set mark [expr {$kind in {removed unknown} ? "  $kind" : ""}]
    lappend lines [format "%-34s %-5s %8d %12s%s" $master $vt $per_master($master) $total $mark]
}
lappend lines ""
lappend lines [format "%-34s %8d  area %.2f um2" "standard cells" $cell_count $cell_area]
foreach vt {RVT LVT SLVT} {
    lappend lines [format "%-34s %8d  %.2f%%" "  $vt" $vt_count($vt) [percent $vt_count($vt) $cell_count]]
}
lappend lines [format "%-34s %8d" "flip-flops" [llength $flops]]
lappend lines [format "%-34s %8d" "  behind a clock gate" $gated]
lappend lines [format "%-34s %8d  area %.2f um2" "hold repair buffers ($hold_prefix*)" $hold_count $hold_area]
lappend lines [format "%-34s %8d  area %.2f um2" "clock tree buffers and inverters" [array size clock_cells] $clock_area]
lappend lines [format "%-34s %8d" "  SLVT among them" $clock_slvt]
lappend lines [format "%-34s %8d" "clock gates" [array size clock_gates]]
lappend lines [format "%-34s %8d" "  SLVT among them" $gate_slvt]
lappend lines [format "%-34s %8d" "SLVT outside the clock tree" [expr {$vt_count(SLVT) - $clock_slvt - $gate_slvt}]]
foreach {kind label} {filler_one_site "one-site fillers (apart)" physical "taps, decaps, other fillers" macro "macros" block "hardened blocks"} {
    lappend lines [format "%-34s %8d" $label [expr {[info exists per_kind($kind)] ? $per_kind($kind) : 0}]]
}
lappend lines ""
set pass 1
set verdicts {}
foreach bar $bars {
    lassign $bar name value limit ok
    lappend verdicts [format "%-26s %10s   %-14s %s" $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
    set pass [expr {$pass && $ok}]
}
lappend verdicts [expr {$pass ? "CENSUS PASS" : "CENSUS FAIL"}]
lappend lines {*}[lrange $verdicts 0 end-1]
if {[llength $removed_instances]} {
    lappend lines ""
    lappend lines "removed cells:"
    foreach instance [lrange [lsort $removed_instances] 0 49] {
        lappend lines "  $instance $masters($instance)"
    }
}
if {[llength $unknown_masters]} {
    lappend lines ""
    lappend lines "unknown masters: [join [lsort $unknown_masters] { }]"
}
if {[llength $ungated] && $gated_pct < $min_gated_pct} {
    lappend lines ""
    lappend lines "ungated flip-flops (first 50):"
    foreach instance [lrange [lsort $ungated] 0 49] {
        lappend lines "  $instance"
    }
}
lappend lines ""
lappend lines [lindex $verdicts end]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $verdicts \n]
if {!$pass} {
    puts stderr "census: $top misses a bar, see $report"
    exit 1
}
