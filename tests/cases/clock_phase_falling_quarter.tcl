lassign $argv input output

set file [open $input]
set text [read $file]
close $file

# FALLING QUARTER REGISTER
# The clk_quarter divider register is clocked through an added inverter, so it
# takes the falling clk_core edge and clk_quarter rises half a cycle late. The
# levels seen half a cycle after each edge stay as before, so only the timing
# of the rising edges can catch it.
set register {(\n\s*[A-Za-z0-9]+_ASAP7_75t_S?[LR]\s+\\u_clock_reset\.(?:u_quarter_mux\.clk_func|divider\[1\])\S*\s+\(\s*\.CLK\()([^)\s]+)\)}
if {[regexp -all $register $text] != 1} {
  error "no single clk_quarter divider register in $input"
}
regexp $register $text match head clock

set inverter "\n wire clock_phase_case_clock;\n INVx1_ASAP7_75t_L clock_phase_case_inverter (.A($clock),\n    .Y(clock_phase_case_clock));"
regsub $register $text "$inverter\\1clock_phase_case_clock)" text

set file [open $output w]
puts -nonewline $file $text
close $file
puts "clk_quarter register moved from $clock to its inverse in $output"
