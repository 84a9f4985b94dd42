source [file dirname [info script]]/session.tcl

set kind $env(HANDOFF_CHECK_KIND)
set sdc $env(HANDOFF_SDC)
set check "check-handoff $env(HANDOFF_TOP) $env(HANDOFF_MODE) $env(HANDOFF_CORNER)"

# original: the SDC as committed, with the sign-off helper, whose figures the
# plain session is held to
if {$kind eq "original"} {
  unset check
  read_level
  read_constraints $sdc
  set figures [timing_figures]
  write_figures $env(HANDOFF_RECORD) $figures
  set file [open $env(HANDOFF_RECORD).unconstrained w]
  puts -nonewline $file [join [lmap name $loose {string cat $name \n}] {}]
  close $file
  puts "original [file tail $sdc]: [join [lmap {key value} $figures {string cat $key " " $value}] {, }]"
  exit 0
}

# plain: the handed-over SDC in a timer that has no helper to source
set limit_ps 1.0
set reference [read_figures $env(HANDOFF_RECORD)]
foreach name {at_mean_arrival mean_clock_arrival} {
  if {[info commands $name] ne ""} {
    rename $name {}
  }
}
rename source tcl_source
proc source {args} {
  error "the SDC sources [lindex $args end], which a plain timer does not have"
}
read_level
set warnings [read_constraints $sdc]
rename source {}
rename tcl_source source

rule "reads alone" 1 "[file tail $sdc] read with no file sourced"
rule "every object matched" [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"
# An endpoint that the original constrains must stay constrained, and every
# register clock pin must get a rising edge, without which it has no check.
set figures [timing_figures]
need_file $env(HANDOFF_RECORD).unconstrained "unconstrained endpoints of the original"
set file [open $env(HANDOFF_RECORD).unconstrained]
set original_loose {}
foreach name [split [read $file] \n] {
  dict set original_loose $name 1
}
close $file
set lost [lmap name $loose {expr {[dict exists $original_loose $name] ? [continue] : $name}}]
rule "every endpoint constrained" [expr {[llength $lost] == 0}] \
  [expr {[llength $lost] ? "[llength $lost] endpoints that the original constrains, first [lindex $lost 0]" \
           : "[llength $loose] unconstrained, as with the helper"}]
set unclocked [unclocked_clock_pins]
rule "registers clocked" [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] of [llength [all_registers -edge_triggered -clock_pins]] clock pins without a rising edge[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
foreach {name key} {"setup slack" setup_ps "hold slack" hold_ps} {
  set plain [dict get $figures $key]
  set original [dict get $reference $key]
  rule $name [expr {abs($plain - $original) <= $limit_ps}] \
    [format "%.3f ps, %.3f ps with the helper, %.3f ps apart" $plain $original [expr {abs($plain - $original)}]]
}
finish
