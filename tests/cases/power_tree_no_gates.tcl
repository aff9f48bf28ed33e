# every clock gate taken off its clock net, as in a slice built without gates
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^ICGx} [[$inst getMaster] getName]] } {
    [$inst findITerm CLK] disconnect
  }
}
