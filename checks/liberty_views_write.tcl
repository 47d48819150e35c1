# Liberty view of the block at one corner

set_thread_count $::env(NUM_CORES)
set corner $::env(VIEWS_CORNER)

# Read one corner
set libraries $::env(VIEWS_LIBERTY)
if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
puts "Reading the $corner corner and $::env(VIEWS_ODB)"
foreach library $libraries { read_liberty $library }
read_db $::env(VIEWS_ODB)

# Read or estimate the parasitics
# Every SPEF line must apply, so the reader's warnings are counted.
if {$::env(VIEWS_SPEF) ne ""} {
  puts "Reading $::env(VIEWS_SPEF)"
  sta::redirect_string_begin
  read_spef $::env(VIEWS_SPEF)
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [sta::redirect_string_end]]
  foreach message [lrange $messages 0 4] { puts "  $message" }
  if {[llength $messages]} { error "[llength $messages] SPEF lines not applied" }
} else {
  puts "Estimating parasitics from placement"
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# Read the view constraints
source checks/liberty_views.sdc
set_propagated_clock [all_clocks]

# Write the view
# The model counts from the clock ports, so the source latency stays zero.
set_clock_latency -source 0 [all_clocks]
set view [file join $::env(VIEWS_DIR) pcu_$corner.lib]
write_timing_model -library_name pcu_$corner -cell_name pcu $view
puts "Wrote $view"
