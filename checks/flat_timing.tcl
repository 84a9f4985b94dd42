source [file dirname [info script]]/own_helpers.tcl

set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
set check "check-flat-timing $corner $mode"
set sdc $env(SDC_[string toupper $mode])
set block_sdc $env(FLAT_BLOCK_SDC_[string toupper $mode])

# the block's own libraries and LEFs stand in for its abstract view
set read {}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS) $env(FLAT_BLOCK_LEFS)] {
  if {$lef in $env(FLAT_SKIP_LEFS) || [dict exists $read $lef]} continue
  dict set read $lef 1
  need_file $check $lef LEF
  read_lef $lef
}
foreach lib [concat $env(LIBS_$corner) $env(FLAT_BLOCK_LIBS)] {
  if {$lib in $env(FLAT_SKIP_LIBS) || [dict exists $read $lib]} continue
  dict set read $lib 1
  need_file $check $lib Liberty
  read_liberty $lib
}
foreach netlist [list $env(FLAT_BLOCK_NETLIST) $env(FLAT_TOP_NETLIST)] {
  need_file $check $netlist netlist
  read_verilog $netlist
}
link_design -hier $env(TOP)

set file [open $env(FLAT_TOP_NETLIST)]
set blocks [regexp -all -inline -line "^\\s*$env(FLAT_BLOCK)\\s+(\\S+)\\s*\\(" [read $file]]
close $file
set blocks [lmap {line name} $blocks {set name}]
if {[llength $blocks] == 0} {
  cannot_run $check "the top holds no $env(FLAT_BLOCK)"
}
need_file $check $env(FLAT_TOP_SPEF) SPEF
need_file $check $env(FLAT_BLOCK_SPEF) SPEF
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block $::blocks {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}

# With a tree, the SDC's port budgets count from the registers' mean clock
# arrival, which it measures as it is read, so the wires are read before it. Its
# port loads are timed rightly only once the wires are read again.
need_file $check $sdc SDC
if {$env(FLAT_CLOCKS) eq "propagated"} {
  read_parasitics
  set clock_tree_built 1
}

# The slices' clock entries are held at 0 while the SDC is read, so that its
# port budgets count from the mean arrival at the top's own registers, as in the
# top's sign-off, where each slice is a block and its registers are left out.
# Most of the slices' flops are clocked ahead of the top's and would pull the
# mean earlier. The case is lifted before any path is timed. It is a case and not
# a disabled arc, because the timer kept wrong slews inside the slices once a
# disabled arc was lifted.
set entries [get_pins -of_objects [get_nets [lmap block $blocks {string cat $block / $env(FLAT_BLOCK_CLOCK)}]] \
               -filter "direction == input"]
if {[llength $entries] < [llength $blocks]} {
  cannot_run $check "[llength $entries] clock entries found in [llength $blocks] $env(FLAT_BLOCK) netlists"
}
set_case_analysis 0 $entries
read_sdc $sdc
if {$env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set means [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]}]
unset_case_analysis $entries
read_parasitics

# The block's SDC derates its SRAMs by library cell, and the top's SDC cannot
# name a cell that only the block holds, so the slices' variance SRAMs would
# keep the 5% of every cell. Each such derate of the block's SDC is set on the
# block's own instances of those cells, and the top's cells keep the top's.
need_file $check $block_sdc SDC
set file [open $block_sdc]
set lines [split [read $file] \n]
close $file
set command ""
set derated {}
foreach line $lines {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_timing_derate\s+(.*)\[get_lib_cells\s+(.*)\]\s*$} [string trim $command] -> options patterns]} {
    set instances {}
    foreach cell [get_lib_cells {*}$patterns] {
      set name [get_name $cell]
      foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $name" *] {
        if {[lindex [split [get_full_name $inst] /] 0] in $blocks} {
          lappend instances $inst
          dict set derated $name 1
        }
      }
    }
    if {[llength $instances] == 0} {
      cannot_run $check "no instance of the $env(FLAT_BLOCK) netlists for '[string trim $command]' of [file tail $block_sdc]"
    }
    set_timing_derate {*}$options $instances
  }
  set command ""
}

puts "flat timing of $env(TOP) with [llength $blocks] $env(FLAT_BLOCK) netlists, corner $corner, mode $mode"
puts "clocks $env(FLAT_CLOCKS), parasitics $env(FLAT_PARASITICS)"
puts "port budgets from the mean clock arrival at the top's registers: [join $means {, }]"
puts "derates of [file tail $block_sdc] set on the $env(FLAT_BLOCK) instances of [expr {[dict size $derated] ? [join [dict keys $derated] {, }] : {no cell}}]"
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run $check "no parasitic annotation report"
}
set cells [llength [get_cells -hierarchical *]]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "%-6s %-6s %10s %12s %10s %12s" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
# Register to register alone, apart from the port budgets. The search from
# every register had not ended after half an hour in shift, so it runs in func
# only.
if {$mode eq "func"} {
  set registers_only {}
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $delay \
                        -sort_by_slack -group_path_count 1] 0]
    dict set registers_only $kind [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  puts "register to register: setup WNS [dict get $registers_only setup] ps, hold WNS [dict get $registers_only hold] ps"
}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "worst %s path %.1f ps, %s to %s" $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 1 \
  > $env(FLAT_REPORTS)/check-flat-timing_${corner}_$mode.rpt

# a register without a rising clock edge has no setup or hold check at all
set unclocked {}
set registers [all_registers -edge_triggered -clock_pins]
foreach pin $registers {
  if {![finite [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# Every data pin of a register, clock gate or SRAM has a check, unless case
# analysis or a tie cell holds it at a constant. In shift the SDC leaves
# scan_en free, so this is what the capture cycle at scan_clk is timed by.
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  lappend data_pins $pin
}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    lappend data_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA || lib_pin_name == SE"]
  } elseif {[string match fakeram* $master]} {
    lappend data_pins {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
  }
}
set constant 0
set untimed {}
foreach pin $data_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {![finite [get_property $pin slack_max]]} {
    lappend untimed [get_full_name $pin]
  }
}
puts "data pins: [llength $data_pins] of registers, clock gates and SRAMs, $constant held constant, [llength $untimed] untimed"

rule "data pins timed" [expr {[llength $data_pins] > 0 && [llength $untimed] == 0}] \
  "[llength $untimed] of [expr {[llength $data_pins] - $constant}] pins that can switch have no check[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"
rule "registers clocked" [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] of [llength $registers] clock pins without a rising edge[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
rule "wires annotated" [expr {$unannotated < 0.01 * $cells}] "$unannotated unannotated drivers among $cells cells"
rule "setup slack" [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
rule "hold slack" [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
finish $check
