# Hand-off netlist against the routed block

set netlist $::env(VIEWS_CHECK_NETLIST)
set physical [expr {[info commands read_db] ne ""}]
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
  set found [regexp -all -inline -line {^(?:\[?(?:Warning|Error|WARNING|ERROR)).*$} $text]
  if {$status} { lappend found "Error: $message" }
  return $found
}

# Read the reference
set file [open $::env(VIEWS_REFERENCE)]
set ports {}
set masters {}
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    port { dict set ports [lindex $line 1] [lrange $line 2 3] }
    master { dict set masters [lindex $line 1] [lrange $line 2 3] }
  }
}
close $file

# Read the netlist
# OpenROAD reads the netlist with physical cells from the cells' abstracts
# alone, since the memories' Liberty has no supply pins, and so reports every
# master as having no Liberty. OpenSTA reads the logical one with Liberty.
if {$physical} {
  puts "Reading the cell abstracts and $netlist in OpenROAD"
  foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
} else {
  puts "Reading the slow Liberty and $netlist in OpenSTA"
  foreach library $::env(VIEWS_LIBERTY) { read_liberty $library }
}
set messages {}
foreach message [concat [complaints [list read_verilog $netlist]] [complaints {link_design pcu}]] {
  if {$physical && [string match {*ORD-2011*has no liberty cell*} $message]} continue
  lappend messages $message
}
foreach message [lrange $messages 0 4] { puts "  $message" }
result [expr {![llength $messages]}] "link" "[llength $messages] warnings or errors while reading and linking"

# Compare the ports
# The logical netlist has no supply ports.
set found {}
foreach port [get_ports *] { dict set found [get_full_name $port] [string map {bidirect inout} [get_property $port direction]] }
set expected [dict filter $ports script {name kind} { expr {$physical || [lindex $kind 1] eq "signal"} }]
set wrong {}
dict for {name kind} $expected {
  if {![dict exists $found $name]} {
    lappend wrong "$name missing"
  } elseif {[dict get $found $name] ne [lindex $kind 0]} {
    lappend wrong "$name [dict get $found $name], block [lindex $kind 0]"
  }
}
dict for {name direction} $found {
  if {![dict exists $expected $name]} { lappend wrong "$name not a port of the block" }
}
result [expr {![llength $wrong]}] "ports" "[dict size $found] ports, [llength $wrong] differ from the block [lrange $wrong 0 4]"

# Count the cells of each master
set counts {}
foreach cell [get_cells *] { dict incr counts [get_property $cell ref_name] }
set wrong {}
set total 0
dict for {name entry} $masters {
  lassign $entry kind count
  if {!$physical && $kind eq "physical"} { set count 0 }
  incr total $count
  set here [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$here != $count} { lappend wrong "$name $here of $count" }
}
dict for {name count} $counts {
  if {![dict exists $masters $name]} { lappend wrong "$name $count, none in the block" }
}
set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
result [expr {![llength $wrong]}] "cells" "$cells cells, $total expected, [llength $wrong] masters differ [lrange $wrong 0 4]"

# Check the supplies of every cell
if {$physical} {
  set unpowered {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} { lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  result [expr {![llength $unpowered]}] "supplies" "[llength $unpowered] supply pins not on VDD or VSS [lrange $unpowered 0 4]"
}

puts "Netlist check of $netlist: $failures failures"
if {$failures} {
  puts "FAIL: the netlist differs from the routed block"
  exit 1
}
puts "PASS: [file tail $netlist] links with $cells cells and matches the routed block's ports and cells"
