# Liberty view fault for the Liberty view check

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Make the rising setup time of one input 20 ps longer
set start [string first {pin("fb_in_data[9]")} $text]
if {$start < 0} { error "no fb_in_data\[9\] in $source" }
set arc [string first "timing_type : setup_rising" $text $start]
set table [string first "rise_constraint(" $text $arc]
if {$arc < 0 || $table < 0} { error "no rising setup arc on fb_in_data\[9\] in $source" }
set values_start [expr {[string first {values("} $text $table] + 8}]
set values_end [expr {[string first {")} $text $values_start] - 1}]
set values [split [string range $text $values_start $values_end] ","]
set later [lmap value $values { format %.5f [expr {[string trim $value] + 20.0}] }]
set text [string replace $text $values_start $values_end [join $later ","]]
puts "fb_in_data\[9\] rising setup: [join $values ,] -> [join $later ,]"

set file [open $target w]
puts -nonewline $file $text
close $file
