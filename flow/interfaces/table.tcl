# Interface timing table of one level

if {[llength $argv] != 5} {
  puts "interfaces: usage table.tcl LEVEL OUTPUT_PREFIX SS_RESULTS FF_RESULTS SIGNOFF_REPORT"
  exit 2
}
lassign $argv level prefix slow_path fast_path report_path
source [file join [file dirname [info script]] groups.tcl]
set tolerance 1.0
set failed 0

proc fail {text} {
  puts "interfaces: FAIL $::level $text"
  set ::failed 1
}

if {![dict exists $interface_groups $level]} {
  fail "is no level with interface groups"
  exit 1
}
set titles [dict get $interface_groups $level]

# Read one session's results, failing on any line of an unknown form
proc read_results {path corner side} {
  set results [dict create groups {} exceptions {} unclassified {} inconsistent {}]
  if {![file readable $path]} {
    fail "$corner has no results $path"
    return ""
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set number 0
  foreach line $lines {
    incr number
    set fields [split $line \t]
    set where "$path line $number"
    switch -regexp -matchvar match -- $line {
      {^session\t(\S+)\tfunc\t(SS|FF)\t(max|min)$} {
        lassign $match -> found_level found_corner found_side
        if {$number != 1 || $found_level ne $::level || $found_corner ne $corner || $found_side ne $side} {
          fail "$where is the header of $found_level $found_corner $found_side, expected the first line of $::level $corner $side"
          return ""
        }
        dict set results header 1
      }
      {^annotation\t(\d+)\t(\d+)\t(\d+)$} {
        dict set results annotation [list [lindex $match 1] [lindex $match 3]]
      }
      {^worst\t(setup|hold)\t(-?\d+\.\d+)$} {
        dict set results worst [lindex $match 1] [lindex $match 2]
      }
      {^exception\t(set_\S+ .*)$} {
        dict lappend results exceptions [lindex $match 1]
      }
      {^endpoints\t(\d+)\t(\d+)$} {
        dict set results endpoints [lrange $match 1 2]
      }
      {^unclassified\t(-?\d+\.\d+)\t(\S+)\t(\S+)$} {
        dict lappend results unclassified [lrange $match 1 3]
      }
      {^group\t(\w+)\t(path|empty|missing)\t(-?\d+\.\d+|none)\t(\S+)\t(\S+)\t(\S+)\t(\d+)\t([^\t]*)$} {
        lassign $match -> key status slack start end check count note
        if {$status eq "path" && $slack eq "none" || $status ne "path" && $slack ne "none"} {
          fail "cannot parse $where: status $status with slack $slack"
          return ""
        }
        dict set results groups $key [dict create status $status slack $slack start $start end $end check $check count $count note $note]
      }
      {^inconsistent\t(\w+)\t(.+)$} {
        dict lappend results inconsistent [lrange $match 1 2]
      }
      {^end$} {
        if {$number != [llength $lines]} {
          fail "cannot parse $where: end before the last line"
          return ""
        }
        dict set results end 1
      }
      default {
        fail "cannot parse $where: $line"
        return ""
      }
    }
  }
  foreach part {header annotation worst endpoints end} {
    if {![dict exists $results $part]} {
      fail "$path has no $part line"
      return ""
    }
  }
  if {![dict exists $results worst setup] || ![dict exists $results worst hold]} {
    fail "$path lacks a worst setup or hold line"
    return ""
  }
  return $results
}

# Read a figure of the sign-off report, in ps
proc signoff_figure {text name} {
  if {![regexp "\"$name\": (-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\[,\n\]" $text -> value]} {
    fail "cannot read $name from $::report_path"
    return ""
  }
  return [expr {$value * 1000.0}]
}

puts "interfaces: $level table from $slow_path and $fast_path"
set results [dict create SS [read_results $slow_path SS max] FF [read_results $fast_path FF min]]
if {[dict get $results SS] eq "" || [dict get $results FF] eq ""} {
  exit 1
}

# Compare the worst slack of each corner with sign-off's
if {![file readable $report_path]} {
  fail "has no sign-off report $report_path"
  exit 1
}
set file [open $report_path]
set report [read $file]
close $file
foreach {corner kind gate} {SS setup 1 FF hold 1 SS hold 0 FF setup 0} {
  set name ${kind}_slack_func_${corner}_ns
  set signoff [signoff_figure $report $name]
  if {$signoff eq ""} {
    continue
  }
  set ours [dict get $results $corner worst $kind]
  set difference [expr {abs($ours - $signoff)}]
  set text [format "%s at %s %.3f ps, sign-off %.3f ps (%s), difference %.3f ps" $kind $corner $ours $signoff $name $difference]
  if {$difference > $tolerance && $gate} {
    fail "$text, over $tolerance ps"
  } else {
    puts "interfaces: $level $text"
  }
}

# Judge each session's own findings
foreach {corner kind} {SS setup FF hold} {
  set session [dict get $results $corner]
  lassign [dict get $session annotation] loaded partial
  if {$loaded > 0 || $partial > 0} {
    fail "$corner has $loaded drivers without parasitics and $partial partly without"
  }
  lassign [dict get $session endpoints] count unclassified
  if {$unclassified > 0} {
    fail "$corner has $unclassified of $count endpoint paths in no group"
    foreach entry [dict get $session unclassified] {
      lassign $entry slack start end
      puts "interfaces:   $slack ps from $start to $end"
    }
  }
  foreach entry [dict get $session inconsistent] {
    lassign $entry key text
    fail "$corner group $key found a worse endpoint path than its query: $text"
  }

  # Every declared group, with a path or a reason for none
  set groups [dict get $session groups]
  if {[lsort [dict keys $groups]] ne [lsort [dict keys $titles]]} {
    fail "$corner groups are {[dict keys $groups]}, expected {[dict keys $titles]}"
    continue
  }
  set least ""
  dict for {key group} $groups {
    set title [dict get $titles $key]
    switch [dict get $group status] {
      missing {
        fail "group $key ($title) has no $kind path at $corner[expr {[dict get $group note] eq "" ? "" : ", [dict get $group note]"}]"
      }
      path {
        set slack [dict get $group slack]
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
      }
    }
  }

  # The groups must hold the worst path of the level
  set worst [dict get $session worst $kind]
  if {$least eq "" || abs($least - $worst) > 0.001} {
    fail "$corner least group $kind slack $least ps is not the level's worst $worst ps"
  }
}

# Build the rows
set header {group {setup SS (ps)} {setup start} {setup end} {hold FF (ps)} {hold start} {hold end} note}
set rows {}
dict for {key title} $titles {
  if {![dict exists $results SS groups $key] || ![dict exists $results FF groups $key]} {
    continue
  }
  set row [list $title]
  set notes {}
  foreach corner {SS FF} {
    set group [dict get $results $corner groups $key]
    if {[dict get $group status] eq "path"} {
      lappend row [format %.1f [dict get $group slack]] [dict get $group start] [dict get $group end]
    } else {
      lappend row none - -
    }
    if {[dict get $group note] ne "" && [lsearch -exact $notes [dict get $group note]] < 0} {
      lappend notes [dict get $group note]
    }
  }
  lappend row [lindex $notes 0]
  lappend rows $row
}

# Write the text table with aligned columns
set widths {}
foreach cell $header {
  lappend widths [string length $cell]
}
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
proc text_row {row} {
  set cells {}
  foreach cell $row width $::widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}
set lines [list "Interface timing of $level in mode func, setup at SS and hold at FF" \
  "Generated by flow/interfaces/table.tcl (make report-interfaces) from $slow_path and $fast_path" \
  "" [text_row $header]]
set rule {}
foreach width $widths {
  lappend rule [string repeat - $width]
}
lappend lines [join $rule "  "]
foreach row $rows {
  lappend lines [text_row $row]
}
foreach {corner kind} {SS setup FF hold} {
  lappend lines "" "Worst $kind at $corner [dict get $results $corner worst $kind] ps over [lindex [dict get $results $corner endpoints] 0] endpoints"
}
set exceptions [dict get $results SS exceptions]
if {[llength $exceptions]} {
  lappend lines "" "Exceptions as the timer holds them:"
  foreach exception $exceptions {
    lappend lines "  $exception"
  }
}
set file [open $prefix.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Write the same rows as CSV
proc csv_cell {cell} {
  if {[regexp {[",]} $cell]} {
    return "\"[string map {\" \"\"} $cell]\""
  }
  return $cell
}
set file [open $prefix.csv w]
puts $file [join [lmap cell $header { csv_cell $cell }] ,]
foreach row $rows {
  puts $file [join [lmap cell $row { csv_cell $cell }] ,]
}
close $file
puts "interfaces: $level table written to $prefix.txt and $prefix.csv"

if {$failed} {
  puts "interfaces: FAIL $level"
  exit 1
}
puts "interfaces: PASS $level, every group timed and the worst slack of each corner within $tolerance ps of sign-off"
