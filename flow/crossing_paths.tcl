# Timing report of the paths between clk_core and clk_ctrl at one corner
#
# Reads the final netlist and parasitics with the functional constraints and
# prints the worst setup and hold path in each direction between the two
# clocks. It is a report for the run records, not a check: the sign-off
# tool's slack check judges these paths with every other.

sta::set_thread_count $::env(NUM_CORES)
set corner $::env(CROSSING_CORNER)
set libraries $::env(CROSSING_LIBERTY)
if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
foreach library $libraries { read_liberty $library }
read_verilog $::env(CROSSING_NETLIST)
link_design pcu

# Every SPEF line must apply, so the reader's warnings are counted.
sta::redirect_string_begin
read_spef $::env(CROSSING_SPEF)
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [sta::redirect_string_end]]
if {[llength $messages]} { error "[llength $messages] SPEF lines not applied, first: [lindex $messages 0]" }

set ::clock_tree_built 1
read_sdc constraints/pcu_func.sdc
set_propagated_clock [all_clocks]

puts "Crossings at the $corner corner, $::env(CROSSING_NETLIST)"
# Each direction is reported to any end point (ports included, which count
# from the capturing clock's output budget) and to register pins only.
foreach {launch capture} {clk_ctrl clk_core clk_core clk_ctrl} {
  foreach ends {all registers} {
    set to [expr {$ends eq "all" ? [get_clocks $capture] : [all_registers -clock $capture -data_pins]}]
    foreach side {max min} check {setup hold} {
      set path [lindex [find_timing_paths -from [get_clocks $launch] -to $to -path_delay $side] 0]
      if {$path eq ""} { error "no $check path from $launch to $capture ($ends)" }
      puts [format "%-5s %-8s to %-8s %-9s slack %8.1f ps  %s" $check $launch $capture $ends \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      report_checks -from [get_clocks $launch] -to $to -path_delay $side -format full_clock_expanded -digits 1
    }
  }
}
