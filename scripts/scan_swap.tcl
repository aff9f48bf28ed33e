# every flip-flop to its SDFH (or SDFL) scan twin; the scan input stays open
# until the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 921 "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

proc connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  return $pins
}

proc replace_instance { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set pins [connections $inst]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  return [list $twin $pins]
}

array set swapped {}
set inverted 0
set flops [list]
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt] } {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    lassign [replace_instance $inst $master] twin pins
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
  } elseif { [regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $name -> edge vt] } {
    # no scan flop has a true output: an inverter after QN restores Q
    set master [$db findMaster SDF${edge}x4_ASAP7_75t_$vt]
    lassign [replace_instance $inst $master] twin pins
    set twin_name [$twin getName]
    foreach {pin net} $pins {
      if { $pin == "Q" } {
        set inverted_net [odb::dbNet_create $block "${twin_name}_qn"]
        [$twin findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${twin_name}_q"]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $net
        incr inverted
      } else {
        [$twin findITerm $pin] connect $net
      }
    }
  } else {
    utl::error FLW 922 "[$inst getName] ($name) has no scan twin"
  }
  [$twin findITerm SE] connect $scan_enable_net
  incr swapped([[$twin getMaster] getName])
}

foreach master [lsort [array names swapped]] {
  puts "scan swap: $swapped($master) $master"
}
puts "scan swap: [llength $flops] flops swapped, $inverted with an inverter for Q"
