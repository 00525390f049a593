# Damaged inputs of the interface timing table

lassign $argv kind input output
if {[llength $argv] != 3 || $kind ni {spef netlist results}} {
  puts "interfaces fault: usage interfaces_fault.tcl spef|netlist|results INPUT OUTPUT"
  exit 2
}

set file [open $input]
set lines [split [read $file] \n]
close $file
set changed 0
set written {}

switch $kind {
  spef {
    # Scale ground and coupling capacitances and each net's total
    set factor 1.5
    set section ""
    foreach line $lines {
      if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
        if {$section eq "D_NET" && [regexp {^(\*D_NET \S+ )(\S+)$} $line -> head total]} {
          set line $head[expr {$total * $factor}]
        }
      } elseif {$section eq "CAP" && [regexp {^(\d+ .* )(\S+)$} $line -> head value]} {
        set line $head[expr {$value * $factor}]
        incr changed
      }
      lappend written $line
    }
    set text "$changed capacitances times $factor"
  }
  netlist {
    # Connect every load of wgt_data and wgt_valid to new undriven wires
    foreach line $lines {
      incr changed [regsub -all {\((wgt_data)\[} $line {(\1_cut[} line]
      incr changed [regsub -all {\((wgt_valid)\)} $line {(\1_cut)} line]
      lappend written $line
      if {[regexp {^\s*input (\[\d+:\d+\] )?wgt_data;} $line -> range]} {
        lappend written " wire ${range}wgt_data_cut;" " wire wgt_valid_cut;"
      }
    }
    set text "$changed weight input loads cut"
  }
  results {
    # Spoil the first group slack, as a failed computation would print it
    foreach line $lines {
      if {!$changed && [regsub {^(group\t\w+\tpath\t)-?[0-9.]+} $line {\1nan} line]} {
        incr changed
      }
      lappend written $line
    }
    set text "$changed group slack replaced by nan"
  }
}

if {$changed == 0} {
  puts "interfaces fault: nothing to damage in $input"
  exit 1
}
set file [open $output w]
puts -nonewline $file [join $written \n]
close $file
puts "interfaces fault: $text in $output"
