# Hand-off SDC fault for the SDC check

lassign $argv good bad
set file [open $good]
set text [read $file]
close $file

# Take 10 ps from the feedback input budget
set before $text
regsub {(set_input_delay -clock clk_core -reference_pin \[get_pins \{[^\}]*\}\] -max )423( \$fb_inputs)} $text {\1413\2} text
if {$text eq $before} { error "no feedback input budget in $good" }

# Count the result outputs from the clock port
set before $text
regsub -all {(set_output_delay -clock clk_core) -reference_pin \[get_pins \{[^\}]*\}\]( -m(?:ax|in) \d+ \$res_outputs)} $text {\1\2} text
if {$text eq $before} { error "no result output budget in $good" }

set out [open $bad w]
puts -nonewline $out $text
close $out
puts "Wrote $bad: fb_in_ max budget 413 ps, res_ outputs without a reference register"
