# a buffer on every switching port. The parser group budgets leave 25 ps for
# the buffer and its wire, so the buffer is a strong LVT one (SLVT would put
# 18,000 cells into the capped share). Their nets are then kept from
# rebuffering, so that the buffers survive the placer's own repair and every
# later step.
# the functional constraints hold scan_en at 0, and a port under case
# analysis gets no buffer, so the hold is lifted for this step
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend port_nets [get_nets -quiet [$net getName]]
    }
}
set_dont_touch $port_nets
puts "ports: [llength $port_nets] port nets buffered and kept"
