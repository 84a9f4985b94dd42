source $env(COMMON)/helpers.tcl

read_libraries SS
read_db $env(NETLIST_DB)

# taps, fillers and other cells without a timing model hold no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST)

# copy without the ports that the equivalence check leaves out
# Their nets stay as plain wires, so the cells that drove them are still written.
# A port's net is dont-touch from placement on, which this copy lifts first.
if {[info exists env(NETLIST_CUT)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] in $env(NETLIST_CUT_PORTS)} {
      [$bterm getNet] setDoNotTouch 0
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $physical $env(NETLIST_CUT)
}
