# Hand-off parasitics on the hand-off netlist

sta::set_thread_count $::env(NUM_CORES)
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_CHECK_SPEF)
set failures 0

# Report one result
proc result {ok what detail} {
  global failures
  if {$ok} {
    puts "pass $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}

# Read the netlist at one corner
set libraries $::env(VIEWS_LIBERTY)
if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
puts "Reading the $corner corner and $::env(VIEWS_NETLIST)"
foreach library $libraries { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design pcu

# Read the parasitics
# Every SPEF line must apply, so the reader's warnings are counted.
puts "Reading $spef"
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [sta::redirect_string_end]]
if {$status} { lappend messages "Error: $message" }
foreach message [lrange $messages 0 4] { puts "  $message" }
result [expr {![llength $messages]}] "read" "[llength $messages] SPEF lines not applied"

# Count the nets left without parasitics
# A net that drives nothing has no wire, and neither does a constant net
# whose tie cell abuts its load.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL"} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  result 0 "annotation" "no count in the annotation report"
} else {
  set real {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
    if {[loaded $name]} { lappend real $name }
  }
  result [expr {![llength $real]}] "annotation" \
    "$unannotated drivers without parasitics, [llength $real] of them with a load [lrange $real 0 4]"
}
regexp {Found (\d+) partially unannotated drivers} $report -> partial
if {[info exists partial]} { result [expr {$partial == 0}] "partial annotation" "$partial drivers partly annotated" }

puts "SPEF check at the $corner corner: $failures failures"
if {$failures} {
  puts "FAIL: [file tail $spef] does not annotate the netlist at the $corner corner"
  exit 1
}
puts "PASS: [file tail $spef] annotates every loaded net of the netlist at the $corner corner"
