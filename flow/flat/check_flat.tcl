# Flat timing figures and gate

# Arguments: the summary file, then the flat reports, each named
# VIEW_MODE_CORNER.rpt beside its .time file
lassign $argv summary_path
set reports [lrange $argv 1 end]
if {[llength $reports] == 0} {
  puts "flat check: usage check_flat.tcl SUMMARY REPORT..."
  exit 2
}
set sections {annotation reference slack clock {setup paths} {hold paths} pins end}
set failed 0
set lines {}

proc fail {text} {
  puts "flat check: FAIL $text"
  set ::failed 1
}

foreach path $reports {
  if {![regexp {([a-z]+)_([a-z]+)_([a-z]+)\.rpt$} $path -> view mode corner]} {
    fail "$path is not named VIEW_MODE_CORNER.rpt"
    continue
  }
  set label "$mode [string toupper $corner]"

  # run time and memory
  set time_path [file rootname $path].time
  set run "no time record"
  if {[file exists $time_path]} {
    set file [open $time_path]
    set text [read $file]
    close $file
    if {[regexp {exited with non-zero status (\d+)} $text -> status]} {
      fail "$label session exited with status $status"
    }
    if {[regexp {time: ([0-9.]+) s (\d+) KB} $text -> seconds kilobytes]} {
      set run [format "%.0f s %.1f GB" $seconds [expr {$kilobytes / 1048576.0}]]
    }
  }
  if {![file exists $path]} {
    fail "$label has no report $path"
    continue
  }
  set file [open $path]
  set text [read $file]
  close $file

  # Sections in order
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^section: (.+)$} $line -> name]} {
      lappend found $name
    }
  }
  if {$found ne $sections} {
    fail "$label report sections are {$found}, expected {$sections}"
    continue
  }

  # Parse every figure line
  set figures {}
  foreach line [split $text \n] {
    if {![regexp {^(annotation|reference|slack|clock|pins|through): } $line -> prefix]} {
      continue
    }
    if {[regexp {^annotation: (\d+) unannotated drivers with loads, (\d+) without, (\d+) partially annotated$} $line -> unannotated open partial]} {
      dict set figures unannotated $unannotated
      dict set figures partial $partial
    } elseif {[regexp {^annotation: (\S+) has (\d+) unannotated drivers$} $line -> where count]} {
      fail "$label $where has $count unannotated drivers"
    } elseif {[regexp {^slack: (setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+)$} $line -> kind worst total]} {
      dict set figures $kind [list $worst $total]
    } elseif {[regexp {^clock: tile pins (-?[0-9.]+) to (-?[0-9.]+) spread ([0-9.]+)$} $line -> low high spread]} {
      dict set figures pins "$low to $high"
    } elseif {[regexp {^clock: tile internal (-?[0-9.]+) to (-?[0-9.]+) spread ([0-9.]+)$} $line -> low high spread]} {
      dict set figures internal "$low to $high"
    } elseif {[regexp {^clock: all registers (\d+) (-?[0-9.]+) to (-?[0-9.]+) spread ([0-9.]+)$} $line -> count low high spread]} {
      dict set figures registers "$low to $high"
      dict set figures skew $spread
    } elseif {[regexp {^clock: (u_tile_r\d+_c\d+|tile registers|control registers) } $line]} {
    } elseif {[regexp {^reference: \S+ \S+$} $line]} {
    } elseif {[regexp {^pins: \d+ tile pins written} $line]} {
    } elseif {[regexp {^through: \S+ (max|min) through \S+ table \S+$} $line]} {
    } else {
      fail "$label cannot parse: $line"
    }
  }
  foreach key {unannotated setup hold pins internal registers} {
    if {![dict exists $figures $key]} {
      fail "$label report has no $key figure"
    }
  }
  if {![dict exists $figures setup] || ![dict exists $figures hold]} {
    continue
  }
  if {[dict get $figures unannotated] > 0} {
    fail "$label has [dict get $figures unannotated] unannotated drivers with loads"
  }

  # summary line
  lassign [dict get $figures setup] setup_worst setup_total
  lassign [dict get $figures hold] hold_worst hold_total
  set line [format "%-5s %-2s setup wns %8.2f tns %10.2f  hold wns %8.2f tns %10.2f  tile clock pins %s ps, pin to register %s ps, registers %s ps (skew %s)  %s" \
    $mode [string toupper $corner] $setup_worst $setup_total $hold_worst $hold_total \
    [dict get $figures pins] [dict get $figures internal] [dict get $figures registers] [dict get $figures skew] $run]
  lappend lines $line
  puts "flat check: $line"
  foreach {kind worst} [list setup $setup_worst hold $hold_worst] {
    if {$worst < 0} {
      fail "$label $kind wns $worst ps"
    }
  }
}

set file [open $summary_path w]
puts $file [join $lines \n]
close $file
puts "flat check: summary written to $summary_path"
if {$failed} {
  puts "flat check: FAIL"
  exit 1
}
puts "flat check: PASS"
