# Possumhaw-PCU constraints for the Liberty views

# The functional clocks without uncertainty, since the top adds its own.
source constraints/clocks_func.sdc
set_clock_uncertainty 0 [all_clocks]

# Hold the test pins at their functional values.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so every flop captures its data input.
set_case_analysis 0 [get_ports scan_en]

# There are no drivers, loads or derates. A driver on a clock port would be
# counted into every arc.

# Apply sign-off's derate
# The top derates the view's delay arcs as a cell's but none of its setup and
# hold arcs, so only those arcs are timed under this derate. Only the derate
# lines of the environment constraints are taken, because their drivers and
# loads would enter every arc. A derate given an empty list of cells replaces
# the global one, so a missing memory stops the session.
proc apply_signoff_derate {} {
  set file [open constraints/environment.sdc]
  set lines [split [read $file] "\n"]
  close $file
  set applied {}
  set names {}
  foreach line $lines {
    if {[regexp {^\s*set\s+memories\s} $line]} {
      eval $line
      if {![llength $memories]} { error "no memory cells match: $line" }
      set names [lmap cell $memories { get_name $cell }]
    } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      lappend applied [string map [list {$memories} [join $names]] [string trim $line]]
    }
  }
  if {![llength $applied]} { error "no set_timing_derate in constraints/environment.sdc" }
  return $applied
}
