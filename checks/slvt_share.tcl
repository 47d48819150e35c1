# SLVT share of placed cells

set_thread_count 1
set limit $::env(SLVT_LIMIT)

set path $::env(SLVT_ODB)
puts "Reading $path"
if {[catch {read_db $path} message]} {
  puts "FAIL: cannot read $path: $message"
  exit 1
}
set block [ord::get_db_block]

# Count placed cells by threshold voltage
# Taps, fillers, decaps, endcaps and antenna diodes have no function and are
# left out, as are the memories. Tie cells count.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set physical 0
set macros 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}

if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no known threshold voltage, for example [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no placed standard cells in $path"
  exit 1
}

# Report the counts by threshold voltage
puts "Left out: $physical physical-only cells, $macros memories, $unplaced unplaced cells"
puts [format "%-5s %8s %7s" Vt cells share]
foreach {flavour label} {L LVT R RVT SL SLVT SRAM SRAM} {
  set count [dict get $counts $flavour]
  puts [format "%-5s %8d %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-5s %8d" all $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL: SLVT is %.3f%% of %d placed cells, above %s%%" $share $total $limit]
  exit 1
}
puts [format "PASS: SLVT is %.3f%% of %d placed cells, within %s%%" $share $total $limit]
