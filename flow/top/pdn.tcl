source [file join [file dirname [info script]] outline.tcl]
derive_outline

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails on M1 and M2, joined to the M7 straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps cross the slices' M6 supply pins and the top's rails
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# mesh over the whole die, fed at the pads that feed.tcl adds
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 10.0

# the stacks from the rails to M7 end in V6 cuts, which need the same wider
# pitch as the slice connections below
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps of their own, in pairs every 10.8 um with one pair
# astride the slice's centre line, where the slice's current enters its M6
# pins in the drop analysis; the vias get a wider cut pitch because the
# default arrays break the V6 spacing rule
set slice_master [slice_master]
set pair_offset [expr {fmod([ord::dbu_to_microns [$slice_master getWidth]] / 2.0 - 0.32, 10.8)}]
define_pdn_grid -name slices -macro -cells [$slice_master getName] -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $pair_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
