# standard-cell leakage of one level at one corner, by the timer's power
# groups; the memories and hardened blocks count apart
foreach library $::env(LEAKAGE_LIBS) {
  read_liberty $library
}
read_db $::env(LEAKAGE_DB)
set report $::env(LEAKAGE_OUT).rpt
report_power > $report

set groups {}
set channel [open $report r]
while { [gets $channel line] >= 0 } {
  if { [regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage] } {
    dict set groups $group $leakage
  }
}
close $channel
foreach group { Sequential Combinational Clock Macro } {
  if { ![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]] } {
    puts "leakage: FAIL no $group leakage in $report"
    exit 1
  }
}
set cells [expr { ([dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]) * 1e3 }]
set channel [open $::env(LEAKAGE_OUT).txt w]
puts $channel [format "%s %s %s cells %.4f sequential %.4f combinational %.4f clock %.4f macros %.4f" \
  $::env(LEAKAGE_LEVEL) $::env(LEAKAGE_CORNER) $::env(LEAKAGE_LAYOUT) $cells [expr { [dict get $groups Sequential] * 1e3 }] \
  [expr { [dict get $groups Combinational] * 1e3 }] [expr { [dict get $groups Clock] * 1e3 }] [expr { [dict get $groups Macro] * 1e3 }]]
close $channel
