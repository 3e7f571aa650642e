# =============================================================================
# slvt_cells.tcl: deliberate test bug, RVT and LVT cells made SLVT
# =============================================================================
# Run by make edit-database on the final database of the build. The clock
# gates are kept under dont_touch and stay as they are. The database is
# written to a new file, so that a file linked to another build stays as it
# is.

set database $::env(FLOW_BUILD)/6_final.odb
read_db $database

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL slvt_name]} {
    continue
  }
  set slvt [$db findMaster $slvt_name]
  if {$slvt eq "NULL"} {
    continue
  }
  if {![$inst swapMaster $slvt]} {
    error "slvt_cells: [$inst getName] keeps $name"
  }
  incr swapped
}
if {$swapped == 0} {
  error "slvt_cells: no cell of $database was swapped"
}
puts "slvt_cells: $swapped cells made SLVT"

write_db $database.new
file rename -force $database.new $database
