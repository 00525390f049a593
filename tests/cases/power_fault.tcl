# Damaged copies of the instance power table

lassign $argv kind input output
if {[llength $argv] != 3 || $kind ni {cut lines}} {
  puts "power fault: usage power_fault.tcl cut|lines INPUT OUTPUT"
  exit 2
}

set file [open $input]
set text [read $file]
close $file

switch $kind {
  cut {
    # Stop the table inside the power figures of a line, as a full disk would
    set start [expr {[string first \n $text [expr {[string length $text] / 2}]] + 1}]
    set second_tab [string first \t $text [expr {[string first \t $text $start] + 1}]]
    set written [string range $text 0 [expr {$second_tab + 4}]]
    puts "power fault: cut $input after [string length $written] characters, in the line '[string range $text $start [expr {$second_tab + 4}]]'"
  }
  lines {
    # Keep the first half of the lines, each one whole
    set lines [split [string trimright $text \n] \n]
    set kept [expr {[llength $lines] / 2}]
    set written [join [lrange $lines 0 [expr {$kept - 1}]] \n]\n
    puts "power fault: kept $kept of [llength $lines] lines of $input"
  }
}

set file [open $output w]
puts -nonewline $file $written
close $file
