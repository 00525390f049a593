# Clock latency, insertion delay and skew check

# Arguments: the SS report, which is judged, then reports of other corners,
# whose figures are printed alone
set reports $argv
if {[llength $reports] == 0} {
  puts "clock check: usage check_clock.tcl SS_REPORT ?REPORT...?"
  exit 2
}

# limits of the specification at SS, in ps
set tile_low 120.0
set tile_high 200.0
set insertion_limit 595.0
set skew_limit 100.0

set expected {}
foreach row {0 1} {
  foreach column {0 1 2 3 4 5 6 7} {
    lappend expected u_tile_r${row}_c$column
  }
}
set failures 0
set checks 0

proc judge {passed text} {
  incr ::checks
  if {$passed} {
    puts "clock check: PASS $text"
  } else {
    puts "clock check: FAIL $text"
    incr ::failures
  }
}

proc fail {text} {
  judge 0 $text
}

# Read one report into a dict, or fail and return an empty dict
proc parse {path corner} {
  if {![file exists $path]} {
    fail "$corner report $path is missing"
    return {}
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[string trim $text] eq ""} {
    fail "$corner report $path is empty"
    return {}
  }

  set number {(-?[0-9]+\.[0-9]+)}
  set figures [dict create tiles {} unclocked {} unannotated_pins {}]
  set complete 0
  set good 1
  foreach line [split [string trimright $text \n] \n] {
    if {$complete} {
      fail "$corner report has a line after its end: $line"
      set good 0
    } elseif {[regexp {^clock: sme_engine flat, mode func, corner (\S+), late rising arrival without derate$} $line -> named]} {
      dict set figures corner $named
    } elseif {[regexp {^annotation: (\d+) unannotated clock drivers, (\d+) partially annotated$} $line -> count partial]} {
      dict set figures unannotated $count
      dict set figures partial $partial
    } elseif {[regexp {^unannotated: (\S+)$} $line -> name]} {
      dict lappend figures unannotated_pins $name
    } elseif {[regexp "^port: clk arrival $number\$" $line -> arrival]} {
      dict set figures port $arrival
    } elseif {[regexp {^registers: (\d+) on clk, (\d+) on pclk alone, (\d+) latches, (\d+) without a clock$} $line -> clocked pclk latches without]} {
      dict set figures registers $clocked
      dict set figures pclk $pclk
      dict set figures latches $latches
      dict set figures without $without
    } elseif {[regexp {^unclocked: (\S+)$} $line -> name]} {
      dict lappend figures unclocked $name
    } elseif {[regexp "^tile: (u_tile_r\\d+_c\\d+) pin $number registers (\\d+) latency $number to $number\$" $line -> tile pin count low high]} {
      if {[dict exists $figures tiles $tile]} {
        fail "$corner report lists $tile twice"
        set good 0
      }
      dict set figures tiles $tile [list $pin $count $low $high]
    } elseif {[regexp "^tile: (u_tile_r\\d+_c\\d+) pin $number registers 0\$" $line -> tile pin]} {
      fail "$corner $tile has no register with a clk arrival"
      set good 0
    } elseif {[regexp "^control: registers (\\d+) insertion $number to $number\$" $line -> count low high]} {
      dict set figures control [list $count $low $high]
    } elseif {[regexp "^insertion: $number at (\\S+)\$" $line -> latest pin]} {
      dict set figures insertion [list $latest $pin]
    } elseif {[regexp "^earliest: $number at (\\S+)\$" $line -> earliest pin]} {
      dict set figures earliest [list $earliest $pin]
    } elseif {[regexp "^skew: $number\$" $line -> skew]} {
      dict set figures skew $skew
    } elseif {$line eq "end"} {
      set complete 1
    } else {
      fail "$corner report has an unparsed line: $line"
      set good 0
    }
  }

  # Completeness
  if {!$complete} {
    fail "$corner report $path has no end line"
    set good 0
  }
  foreach key {corner unannotated port registers control insertion earliest skew} {
    if {![dict exists $figures $key]} {
      fail "$corner report has no $key line"
      set good 0
    }
  }
  if {[dict exists $figures corner] && [dict get $figures corner] ne $corner} {
    fail "$path is a report of corner [dict get $figures corner], expected $corner"
    set good 0
  }
  foreach tile $::expected {
    if {![dict exists $figures tiles $tile]} {
      fail "$corner report has no line for $tile"
      set good 0
    }
  }
  foreach tile [dict keys [dict get $figures tiles]] {
    if {$tile ni $::expected} {
      fail "$corner report names $tile, which is no tile instance of the engine"
      set good 0
    }
  }
  if {!$good} {
    return {}
  }

  # Inputs of the measurement
  if {[dict get $figures unannotated] != 0} {
    fail "$corner has [dict get $figures unannotated] clock drivers without parasitics, first [lindex [dict get $figures unannotated_pins] 0]"
  }
  if {[dict get $figures without] != 0} {
    fail "$corner has [dict get $figures without] registers without a clock, first [lindex [dict get $figures unclocked] 0]"
  }
  set counts {}
  set sum [lindex [dict get $figures control] 0]
  dict for {tile values} [dict get $figures tiles] {
    dict set counts [lindex $values 1] 1
    incr sum [lindex $values 1]
  }
  if {[dict size $counts] != 1} {
    fail "$corner tile copies differ in register count: [lsort -integer [dict keys $counts]]"
  }
  if {$sum != [dict get $figures registers]} {
    fail "$corner tile and control registers add up to $sum, not to the [dict get $figures registers] clk registers"
  }
  return $figures
}

# Judge the SS report
set slow [parse [lindex $reports 0] SS]
if {[dict size $slow]} {
  puts "clock check: SS [dict get $slow registers] clk registers, [dict get $slow latches] latches, [dict get $slow pclk] pclk registers not judged"
  puts "clock check: SS [dict get $slow partial] clock drivers partially annotated, not judged"
  foreach tile $expected {
    lassign [dict get $slow tiles $tile] pin count low high
    judge [expr {$low >= $tile_low && $high <= $tile_high}] \
      [format "tile %s latency %.1f to %.1f ps, limit %.0f to %.0f ps" $tile $low $high $tile_low $tile_high]
  }
  lassign [dict get $slow insertion] latest pin
  judge [expr {$latest <= $insertion_limit}] [format "insertion %.1f ps at %s, limit %.0f ps" $latest $pin $insertion_limit]
  set skew [dict get $slow skew]
  judge [expr {$skew <= $skew_limit}] [format "skew %.1f ps over all clk registers, limit %.0f ps" $skew $skew_limit]
}

# Print the figures of the other corners
foreach path [lrange $reports 1 end] {
  set corner [string toupper [lindex [regexp -inline {_([a-z]+)\.rpt$} $path] 1]]
  set figures [parse $path $corner]
  if {![dict size $figures]} {
    continue
  }
  set lows {}
  set highs {}
  dict for {tile values} [dict get $figures tiles] {
    lappend lows [lindex $values 2]
    lappend highs [lindex $values 3]
  }
  puts [format "clock check: %s tile latency %.1f to %.1f ps over 16 tiles, not judged" $corner \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
  puts [format "clock check: %s insertion %.1f ps, earliest %.1f ps, skew %.1f ps, not judged" $corner \
    [lindex [dict get $figures insertion] 0] [lindex [dict get $figures earliest] 0] [dict get $figures skew]]
}

if {$failures} {
  puts "clock check: FAIL, $failures of $checks checks failed"
  exit 1
}
puts "clock check: PASS, $checks checks"
