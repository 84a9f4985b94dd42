read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PICTURE_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
set db    [ord::get_db]
set block [ord::get_db_block]
set kind  $env(PICTURE_KIND)
if {$kind ni {layout floorplan}} {
  error "PICTURE_KIND must be layout or floorplan, not $kind"
}

# SRAMs inside the hardened blocks
# A block's abstract holds no cells, so the SRAMs of its own DEF are added to
# this session's copy of the layout in each instance of the block, to be drawn.
# Nothing is written back. SRAMs stand upright or mirrored, never turned.
if {$env(PICTURE_BLOCK_DEF) != ""} {
  set block_srams {}
  set def [open $env(PICTURE_BLOCK_DEF)]
  while {[gets $def line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> name master_name x y]} {
      set master [$db findMaster $master_name]
      if {$master != "NULL" && [$master isBlock]} {
        lappend block_srams $name $master $x $y
      }
    }
  }
  close $def
  if {$block_srams == {}} {
    error "$env(PICTURE_BLOCK_DEF) places no SRAM"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $env(PICTURE_BLOCKS)} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] is turned ($orient)"
    }
    foreach {name master x y} $block_srams {
      set width [$master getWidth]
      set height [$master getHeight]
      if {$orient in {MY R180}} {
        set x [expr {[$box xMax] - $x - $width}]
      } else {
        set x [expr {[$box xMin] + $x}]
      }
      if {$orient in {MX R180}} {
        set y [expr {[$box yMax] - $y - $height}]
      } else {
        set y [expr {[$box yMin] + $y}]
      }
      set sram [odb::dbInst_create $block $master "[$inst getName]/$name"]
      $sram setLocation $x $y
      $sram setPlacementStatus FIRM
    }
  }
}

# cells, blocks, blockages and pins, without wires
gui::set_display_controls "Layers/Implant/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# The viewer hatches every block and SRAM as a placement blockage, so the
# keep-out does not stand out among them. The layout view leaves placement
# blockages out and shows the keep-out by its obstruction on the top layer.
set tech [$db getTech]
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]
gui::set_display_controls "Layers/[$top_layer getName]" color "#ff6060"
if {$kind == "floorplan"} {
  gui::set_display_controls "Rows/*" visible true
  gui::set_display_controls "Blockages/Placement" color "#b0b0b0"
  set cell_group 5
} else {
  gui::set_display_controls "Blockages/Placement" visible false
  set cell_group 0
}

# colour by kind of instance
# Highlight groups are drawn in order, so the SRAMs go over the blocks. Only
# the blocks are named, since the SRAMs' names do not fit.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $env(PICTURE_BLOCKS)} {
    gui::highlight_inst [$inst getName] 2
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [$inst getName] center white
  } elseif {[$master isBlock]} {
    gui::highlight_inst [$inst getName] 3
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    gui::highlight_inst [$inst getName] $cell_group
  }
}

# die and margin
# The offscreen viewer has no visible area to fall back on, and save_image only
# warns when it writes nothing.
set die [ord::get_die_area]
set margin [expr {0.02 * max([lindex $die 2] - [lindex $die 0], [lindex $die 3] - [lindex $die 1])}]
set area [list [expr {[lindex $die 0] - $margin}] [expr {[lindex $die 1] - $margin}] \
               [expr {[lindex $die 2] + $margin}] [expr {[lindex $die 3] + $margin}]]
file delete -force $env(PICTURE_PNG)
save_image -area $area -width $env(PICTURE_WIDTH) [file normalize $env(PICTURE_PNG)]
if {![file exists $env(PICTURE_PNG)]} {
  error "no picture written to $env(PICTURE_PNG)"
}
