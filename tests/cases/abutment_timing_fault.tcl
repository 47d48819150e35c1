# Abutment timing fault for the abutment check

# Put 1 ns on the wire between the instances on one stream bit. The path's
# pins run from its end back to its start, so the first west pin follows
# the east instance's input.
set pins [[[lindex [find_timing_paths -through [get_pins {u_east/fb_in_data[17]}] -path_delay max] 0] path] pins]
for {set index 1} {$index < [llength $pins]} {incr index} {
  if {[string match u_west/* [get_full_name [lindex $pins $index]]]} break
}
set driver [lindex $pins $index]
set load [lindex $pins [expr {$index - 1}]]
set_assigned_delay -net -from $driver -to $load 1000
puts "Annotated 1000 ps from [get_full_name $driver] to [get_full_name $load]"
