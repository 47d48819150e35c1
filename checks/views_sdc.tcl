# Port budgets of one SDC on the hand-off netlist

sta::set_thread_count $::env(NUM_CORES)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_CHECK_SDC)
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

# Run a command and return the warnings and errors that it printed
proc complaints {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set found [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$status} { lappend found "Error: $message" }
  return $found
}

# Read the hand-off netlist and parasitics at one corner
set libraries $::env(VIEWS_LIBERTY)
if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
puts "Reading the $corner corner, $::env(VIEWS_NETLIST) and $::env(VIEWS_SPEF)"
foreach library $libraries { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design pcu
set messages [complaints [list read_spef $::env(VIEWS_SPEF)]]
foreach message [lrange $messages 0 4] { puts "  $message" }
result [expr {![llength $messages]}] "parasitics" "[llength $messages] SPEF lines not applied"

# Read the constraints
# The project's own SDC counts from the routed trees only when it is told
# that they are built.
puts "Reading $sdc"
if {$::env(VIEWS_PROJECT_SDC)} { set ::clock_tree_built 1 }
set messages [complaints [list read_sdc $sdc]]
foreach message [lrange $messages 0 4] { puts "  $message" }
result [expr {![llength $messages]}] "constraints" "[llength $messages] warnings or errors while reading $sdc"
set_propagated_clock [all_clocks]

# Name the registers that the budgets count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] { puts "  reference [string map {, { }} $key]" }
} else {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach {line clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set named "$clock $pin" 1
  }
  if {[info exists named]} { foreach key [dict keys $named] { puts "  reference $key" } }
}

# Measure each port
# An input's budget is its arrival at the pin and an output's the time
# required there, so a different delay, clock or reference register shows
# in either. The slacks show an exception that differs.
puts "Measuring every port"
proc measure {port side} {
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return - }
    set path [[[lindex $ends 0] path] start_path]
    return [format %.2f [sta::time_sta_ui [$path arrival]]]
  }
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return - }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] data_required_time]]]
}
proc slack {port property} {
  set value [get_property $port $property]
  if {$value eq "" || abs($value) > 1e20} { return - }
  return [format %.2f $value]
}
set ports {}
foreach port [get_ports *] { lappend ports [list [get_full_name $port] $port] }
set rows {}
foreach pair [lsort -dictionary -index 0 $ports] {
  lassign $pair name port
  if {$name in {clk_core clk_ctrl}} continue
  lappend rows [list $name [measure $port max] [measure $port min] [slack $port slack_max] [slack $port slack_min]]
}
set out [open $::env(VIEWS_BUDGETS) w]
foreach row $rows { puts $out [join $row \t] }
close $out
puts "Wrote [llength $rows] ports to $::env(VIEWS_BUDGETS)"

# Compare with the project's SDC
if {[info exists ::env(VIEWS_REFERENCE)] && $::env(VIEWS_REFERENCE) ne ""} {
  set tolerance $::env(VIEWS_TOLERANCE)
  set file [open $::env(VIEWS_REFERENCE)]
  set reference {}
  foreach line [split [string trim [read $file]] \n] { dict set reference [lindex [split $line \t] 0] [lrange [split $line \t] 1 end] }
  close $file
  result [expr {[dict size $reference] == [llength $rows]}] "ports" \
    "[llength $rows] ports here, [dict size $reference] with the project's SDC"
  set worst 0.0
  set worst_port ""
  set differing 0
  set groups {}
  foreach row $rows {
    set name [lindex $row 0]
    if {![dict exists $reference $name]} {
      result 0 "port $name" "not measured with the project's SDC"
      continue
    }
    set problems {}
    foreach label {"budget max" "budget min" "slack max" "slack min"} here [lrange $row 1 end] there [dict get $reference $name] {
      if {$here eq "-" || $there eq "-"} {
        if {$here ne $there} { lappend problems "$label $here here, $there with the project's SDC" }
        continue
      }
      set difference [expr {abs($here - $there)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_port "$name $label"
      }
      if {$difference > $tolerance} { lappend problems "$label $here here, $there with the project's SDC" }
    }
    if {[llength $problems]} {
      incr differing
      set group [regsub {\[\d+\]$} $name ""]
      dict incr groups $group
      if {[dict get $groups $group] <= 3} { puts "FAIL port $name: [join $problems {, }]" }
    }
  }
  if {$differing} {
    incr failures
    puts "  differing ports by group: [join [lmap {group count} $groups { list $group $count }] {, }]"
  }
  result [expr {$differing == 0}] "budgets" [format "%d of %d ports differ by more than %.2f ps, the largest difference %.2f ps%s" \
    $differing [llength $rows] $tolerance $worst [expr {$worst_port eq "" ? "" : " ($worst_port)"}]]
}

puts "SDC check of $sdc at the $corner corner: $failures failures"
if {$failures} {
  puts "FAIL: $sdc at the $corner corner"
  exit 1
}
puts "PASS: $sdc at the $corner corner, [llength $rows] ports measured"
