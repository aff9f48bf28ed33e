# a buffer on every switching port. The parser group budgets leave 25 ps for
# the buffer and its wire, so the buffer is a strong LVT one (SLVT would put
# 18,000 cells into the capped share). Their nets are then kept from
# rebuffering, so that the buffers survive the placer's own repair and every
# later step.
# the functional constraints hold scan_en at 0, and a port under case
# analysis gets no buffer, so the hold is lifted for this step
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# the netlist marks no net as a clock, so the clock ports are taken from the
# constraints: a kept clock net would get no tree
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$bterm getName] ni $clock_ports} {
        lappend port_nets [get_nets -quiet [$net getName]]
    }
}
set_dont_touch $port_nets
puts "ports: [llength $port_nets] port nets buffered and kept, clock ports $clock_ports left free"
