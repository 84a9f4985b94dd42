source $env(COMMON)/helpers.tcl

set view $env(ABSTRACT_VIEW)
set top  $env(TOP)
set out  $env(BUILD_DIR)/abstract

# The supply pins are the M5 straps, and they are written as pieces of eight rows
# (2.16 um) each. The level above takes a hardened block's current in at the middle of each of
# its pin shapes, so a whole strap as one shape would take a slice's current in along
# one line across it, where the rails really draw it all along the strap.
proc split_supply_pins {block layer_name rows} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set piece [expr {$rows * $row_height}]
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] ne $layer_name} continue
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          odb::dbBox_destroy $box
          for {set y $y0} {$y < $y1} {set y $next} {
            set next [expr {min(($y / $piece + 1) * $piece, $y1)}]
            odb::dbBox_create $bpin $layer $x0 $y $x1 $next
          }
        }
      }
    }
  }
}

# the layers that the level routes are closed over it, but for the pins
if {$view eq "lef"} {
  read_db $env(BUILD_DIR)/final.odb
  split_supply_pins [ord::get_db_block] M5 8
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

read_libraries $view
read_db $env(BUILD_DIR)/final.odb
read_wire_values
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $out/${top}_$view.spef
read_spef $out/${top}_$view.spef

# The views are written from the SDC without its set_driving_cell lines, since
# the model would count the clock port's driver into every arc. The port
# budgets follow the routed tree's mean arrival.
set file [open $env(SDC_FUNC)]
set text [read $file]
close $file
regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
set sdc $out/${top}_$view.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib
