# Scan chain lengths

set_thread_count 1
set chains 8
set tolerance 0.05

set path $::env(CHAINS_ODB)
puts "Reading $path"
if {[catch {read_db $path} message]} {
  puts "FAIL: cannot read $path: $message"
  exit 1
}
set block [ord::get_db_block]
set failures 0

# Report a failure
proc failure {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Chain elements that a net feeds, through buffers and inverters
proc chain_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 20} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port {net port {depth 0}} {
  if {$net eq "NULL" || $depth > 20} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

# Clock port behind a clock pin, through the tree and its gates
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $clock_ports [$net getName]]} {
    return [dict get $clock_ports [$net getName]]
  }
  set port [trace_clock $net]
  if {$net ne "NULL"} { dict set clock_ports [$net getName] $port }
  return $port
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} break
    set net [[$driver findITerm $input] getNet]
  }
  return "none"
}

set clock_ports [dict create]

# Sort the sequential cells
# The reset synchronisers keep plain flops by design, and the only latches
# are the lockup latches.
set scan_flops 0
set synchroniser_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    if {[regexp {^u_(core|ctrl)_reset_sync/} $name]} {
      incr synchroniser_flops
    } else {
      failure "flop $name: $master is not a scan flop"
    }
  } elseif {[regexp {^(DLL|DHL)} $master] && ![string match scan_lockup_* $name]} {
    failure "latch $name: not a lockup latch"
  }
}
puts "$scan_flops scan flops, $synchroniser_flops reset synchroniser flops left off the chains"

# Trace each chain from scan_in to scan_out
set owner [dict create]
set lengths {}
set total_latches 0
puts [format "%-6s %7s %8s  %s" chain flops lockups domains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    failure "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set latches 0
  set domains {}
  set domain ""
  set lockup ""
  set problem ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] > 1} {
      set problem "forks after $length flops into [[lindex $loads 0] getName] and [[lindex $loads 1] getName]"
      break
    }
    if {![llength $loads]} break
    set element [lindex $loads 0]
    set name [$element getName]
    if {[dict exists $owner $name]} {
      set problem "reaches $name of chain [dict get $owner $name] again"
      break
    }
    dict set owner $name $chain
    set clock [clock_port [$element findITerm CLK]]
    if {[string match DLL* [[$element getMaster] getName]]} {
      incr latches
      if {$clock ne $domain} { set problem "has lockup latch $name on $clock after a $domain flop" }
      set lockup $clock
      set net [[$element findITerm Q] getNet]
      continue
    }
    if {$domain ne "" && $clock ne $domain && $lockup eq ""} {
      set problem "passes from $domain to $clock at $name without a lockup latch"
    }
    if {$clock ne $domain} { lappend domains $clock }
    set domain $clock
    set lockup ""
    incr length
    set net [[$element findITerm QN] getNet]
  }
  if {$problem eq "" && ![reaches_port $net scan_out\[$chain\]]} {
    set problem "ends after $length flops without reaching scan_out\[$chain\]"
  }
  puts [format "%-6d %7d %8d  %s" $chain $length $latches [join $domains " > "]]
  if {$problem ne ""} { failure "chain $chain: $problem" }
  lappend lengths $length
  incr total_latches $latches
}

# Check that every scan flop is on a chain
set chained 0
foreach name [dict keys $owner] {
  if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} { incr chained }
}
if {$chained != $scan_flops} {
  set missing {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  failure "coverage: [llength $missing] scan flops on no chain, for example [join [lrange $missing 0 2] ", "]"
}
puts "$chained of $scan_flops scan flops on chains, [expr {$total_latches == 1 ? "1 lockup latch" : "$total_latches lockup latches"}]"

# Compare the lengths
set shortest 0
set longest 0
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
}
if {[llength $lengths] != $chains || $shortest == 0} {
  failure "lengths: [llength $lengths] chains traced, shortest $shortest flops"
} elseif {$longest > (1.0 + $tolerance) * $shortest} {
  failure [format "lengths: %d to %d flops, %.1f%% apart (5%% allowed)" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

if {$failures} {
  puts "FAIL: $failures scan chain problems"
  exit 1
}
puts [format "PASS: %d chains of %d to %d flops (%.2f%% apart), every scan flop on exactly one" \
  $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
