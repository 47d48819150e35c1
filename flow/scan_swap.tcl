# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Flops that a net feeds, through buffers and inverters
proc flops_fed_by {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[flops_fed_by [$output getNet]] }
      }
    } elseif {[regexp {^DFF} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# Find the reset synchronisers
# They are the asynchronous-reset flops and the two plain flops that copy
# them. Their flops keep their masters and stay off the chains.
set synchroniser {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { lappend synchroniser $inst }
}
if {![llength $synchroniser]} {
  utl::error FLW 901 "No asynchronous-reset flop found, so the reset synchronisers cannot be told apart."
}
for {set stage 0} {$stage < 2} {incr stage} {
  foreach inst $synchroniser {
    foreach copy [flops_fed_by [[$inst findITerm QN] getNet]] {
      if {$copy ni $synchroniser} { lappend synchroniser $copy }
    }
  }
}

# Swap the other flops
# SDFH has scan pins that DFFHQN lacks, so each flop is created again under
# its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {$inst in $synchroniser} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    utl::error FLW 902 "[$inst getName] is a $master, which has no scan twin here."
  }
}
puts "Swapped $swapped flops for scan flops, left [llength $synchroniser] synchroniser flops."
