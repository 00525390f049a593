# Hand-off SDC check results

set failures 0
set passes 0
foreach file $argv {
  if {![file exists $file]} {
    puts "FAIL $file: no result, the check session did not finish"
    incr failures
    continue
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set kinds {}
  set ended 0
  foreach line $lines {
    if {[regexp {^(PASS|FAIL) \S+ \S+ \S+ (setup|hold)? ?} $line -> verdict kind]} {
      puts $line
      if {$verdict eq "FAIL"} {
        incr failures
      } else {
        incr passes
        dict set kinds $kind 1
      }
    } elseif {[regexp {^end } $line]} {
      set ended 1
    } else {
      puts "FAIL $file: unread line: $line"
      incr failures
    }
  }
  if {!$ended} {
    puts "FAIL $file: the result ends early"
    incr failures
  }
  foreach kind {setup hold} {
    if {![dict exists $kinds $kind]} {
      puts "FAIL $file: no $kind comparison passed"
      incr failures
    }
  }
}
puts "handoff sdc: $passes passed, $failures failed"
exit [expr {$failures > 0}]
