# Abstract fault for the LEF check

lassign $argv good bad
set file [open $good]
set text [read $file]
close $file

# Move one pin
set pattern {PIN fb_in_data\[37\]\n(?:[^\n]*\n)*?\s*RECT +\S+ +(\S+) +\S+ +(\S+) ;}
if {![regexp -indices $pattern $text -> low high]} { error "no pin fb_in_data\[37\] in $good" }
foreach span [list $high $low] {
  set value [string range $text {*}$span]
  set text [string replace $text {*}$span [format %.3f [expr {$value + 0.144}]]]
}

# Drop the M3 obstruction
set before [string length $text]
regsub {\n    LAYER M3 ;\n     RECT[^\n]*} $text "" text
if {[string length $text] == $before} { error "no M3 obstruction in $good" }

# Obstruct M8
regsub {\n  END\nEND pcu} $text "\n    LAYER M8 ;\n     RECT  0.000 0.000 184.464 257.040 ;\n  END\nEND pcu" text

set out [open $bad w]
puts -nonewline $out $text
close $out
puts "Wrote $bad: fb_in_data\[37\] moved up 0.144 um, no M3 obstruction, M8 obstructed"
