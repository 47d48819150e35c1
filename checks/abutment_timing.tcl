# Forwarded stream timing across two abutted instances

sta::set_thread_count $::env(NUM_CORES)
set corner $::env(ABUTMENT_CORNER)
set netlist $::env(ABUTMENT_NETLIST)
set spef $::env(ABUTMENT_SPEF)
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

# Read the block at one corner
set libraries $::env(ABUTMENT_LIBERTY)
if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
puts "Reading the $corner corner and $netlist"
foreach library $libraries { read_liberty $library }
read_verilog $netlist

# Read the ports from the netlist header
set ports {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $file
if {![llength $ports]} { error "no port declarations in $netlist" }

# Name the signal on one instance's port in the pair
# The west instance's fb_out_ drives the east instance's fb_in_ directly,
# the stream's outer ends and the clocks are the pair's own ports, and every
# other port gets a top port named after its instance.
proc pair_signal {side name} {
  if {$name in {clk_core clk_ctrl}} { return $name }
  if {$side eq "west" && [string match fb_out_* $name]} { return [string map {fb_out_ forward_} $name] }
  if {$side eq "east" && [string match fb_in_* $name]} { return [string map {fb_in_ forward_} $name] }
  if {[string match fb_* $name]} { return $name }
  return ${side}_$name
}

# Write the pair
set pair [file join $::env(ABUTMENT_WORK) pcu_pair.v]
set declarations {}
set wires {}
set connections {west {} east {}}
foreach port $ports {
  lassign $port direction range name
  foreach side {west east} {
    set signal [pair_signal $side $name]
    dict lappend connections $side "    .$name\($signal\)"
    if {[string match forward_* $signal]} {
      if {$side eq "west"} { lappend wires "  wire $range $signal;" }
    } elseif {$signal in {clk_core clk_ctrl}} {
      if {$side eq "west"} { lappend declarations "  $direction $signal" }
    } elseif {![string match fb_* $signal] || ($side eq "west") == [string match fb_in_* $signal]} {
      lappend declarations "  $direction $range $signal"
    }
  }
}
set out [open $pair w]
puts $out "module pcu_pair (\n[join $declarations ",\n"]\n);\n"
puts $out [join $wires \n]
foreach side {west east} {
  puts $out "\n  pcu u_$side (\n[join [dict get $connections $side] ",\n"]\n  );"
}
puts $out "endmodule"
close $out
puts "Wrote $pair with [llength $ports] ports on each instance"

# Link the pair
read_verilog $pair
link_design pcu_pair

# Create both clocks at one ideal source, with the block's derates, drivers and loads
source constraints/clocks_func.sdc
source constraints/environment.sdc
set_case_analysis 0 [get_ports {west_scan_mode east_scan_mode west_scan_en east_scan_en}]
set_propagated_clock [all_clocks]

# Read the parasitics of each instance
# They are read after set_load, which sta would otherwise apply wrongly.
# Every SPEF line must apply, so the reader's warnings are counted.
puts "Reading $spef for u_west and u_east"
sta::redirect_string_begin
read_spef -path u_west $spef
read_spef -path u_east $spef
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [sta::redirect_string_end]]
foreach message [lrange $messages 0 4] { puts "  $message" }
result [expr {![llength $messages]}] "parasitics" "[llength $messages] SPEF lines not applied"

# Apply the fault case, when one is given
if {[info exists ::env(ABUTMENT_FAULT)] && $::env(ABUTMENT_FAULT) ne ""} {
  puts "Applying the fault case $::env(ABUTMENT_FAULT)"
  source $::env(ABUTMENT_FAULT)
}

# Find the worst path through one east input
proc worst {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [$end pin]]
  return [list [sta::time_sta_ui [$end slack]] $start $finish]
}

# Time setup and hold of every stream bit
puts "Timing the forwarded stream from u_west to u_east"
set inputs [get_pins -quiet {u_east/fb_in_valid u_east/fb_in_data[*]}]
result [expr {[llength $inputs] == 65}] "stream pins" "[llength $inputs] east inputs (65 expected)"
foreach side {max min} check {setup hold} {
  set rows {}
  set missing {}
  set crossing 0
  foreach pin $inputs {
    set name [get_full_name $pin]
    set found [worst $pin $side]
    if {![llength $found]} {
      lappend missing $name
      continue
    }
    lassign $found slack start finish
    if {![string match u_west/* $start] || ![string match u_east/* $finish]} { incr crossing }
    lappend rows [list $slack $name $start $finish]
  }
  result [expr {![llength $missing]}] "$check paths" [string trim "[llength $missing] stream bits without a timed path [lrange $missing 0 4]"]
  result [expr {$crossing == 0}] "$check ends" "$crossing worst paths that do not run from u_west to u_east"
  if {![llength $rows]} continue
  set rows [lsort -real -index 0 $rows]
  foreach row [lrange $rows 0 2] {
    puts [format "  %s slack %.1f ps through %s, from %s to %s" $check {*}$row]
  }
  set negative 0
  foreach row $rows {
    if {[lindex $row 0] < 0} {
      incr negative
      puts [format "FAIL %s %s: slack %.1f ps" $check [lindex $row 1] [lindex $row 0]]
    }
  }
  if {$negative} { incr failures }
  result [expr {$negative == 0}] "$check slack" \
    [format "worst %.1f ps over %d bits, %d negative" [lindex $rows 0 0] [llength $rows] $negative]
}

# Show the worst hold path with both clock trees
report_checks -through $inputs -path_delay min -format full_clock_expanded -digits 1

puts "Abutment timing at the $corner corner: $failures failures"
if {$failures} { exit 1 }
