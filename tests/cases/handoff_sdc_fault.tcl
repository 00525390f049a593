# Damaged hand-off SDC

lassign $argv source damaged
set channel [open $source]
set text [read $channel]
close $channel
set faults {}

# Apply one fault and note the words that the check must report it with
proc damage {pattern replacement description report} {
  global text faults
  if {![regsub -line $pattern $text $replacement text]} {
    error "handoff sdc fault: no line matches $pattern"
  }
  puts "fault: $description"
  lappend faults $report
}

# Raise the setup uncertainty by 15 ps
if {![regexp -line {^set_clock_uncertainty -setup (\S+) } $text -> uncertainty]} {
  error "handoff sdc fault: no setup uncertainty"
}
damage {^set_clock_uncertainty -setup \S+ } "set_clock_uncertainty -setup [expr {$uncertainty + 15}] " \
  "setup uncertainty raised from $uncertainty to [expr {$uncertainty + 15}] ps" "setup slack"

# Misspell an option of the early cell derate
damage {^set_timing_derate -early -cell_delay } {set_timing_derate -early -cell_delays } \
  "early cell derate given an unknown option" "rejected"

# Name a port that the block does not have in the output loads
damage {^(set_load \S+ \[get_ports \{)} {\1no_such_port } \
  "output load given the port no_such_port" "port 'no_such_port' not found"

# Give the case analysis a query that matches nothing
damage {^(set_case_analysis \S+ )\[get_ports \{([^\}]*)\}\]} {\1[get_ports -quiet {no_such_\2}]} \
  "case analysis given a port query that matches nothing" "matches nothing"

set channel [open $damaged w]
puts -nonewline $channel $text
close $channel
set channel [open $damaged.faults w]
puts $channel [join $faults \n]
close $channel
