# Power breakdown tables

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts "power: usage breakdown.tcl SIGNOFF_FOLDER CELL_TABLE ?BLOCK_RUN?"
  exit 2
}
lassign $argv folder cell_path block_run
set tolerance 0.001
set failures 0

proc fail {text} {
  global failures
  puts "power: FAIL $text"
  incr failures
}

proc stop {text} {
  puts "power: FAIL $text"
  exit 1
}

# Read one figure of a sign-off report
proc report_figure {path name} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "\"$name\": (-?\[0-9.\]+(e\[-+\]?\[0-9\]+)?)" $text -> value]} {
    stop "$path has no figure $name"
  }
  return $value
}

# Read the instance power table of sign-off
set power_path $folder/power/instances.tsv
if {![file readable $power_path]} {
  stop "cannot read $power_path"
}
puts "power: reading $power_path"
set file [open $power_path]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "$power_path line 1 is no header of the instance power table"
}
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stop "$power_path line $number has [llength $fields] fields, not 6: $line"
  }
  lassign $fields name master internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value] || $value < 0} {
      stop "$power_path line $number has no power figure in '$value'"
    }
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * $total + 1e-15} {
    stop "$power_path line $number has a total that is not the sum of its parts"
  }
  if {[info exists power($name)]} {
    stop "$power_path line $number repeats the instance $name"
  }
  set power($name) [list $internal $switching $leakage $total]
  set cell_of($name) $master
}
close $file
puts "power: [array size power] instances"

# Read the cell table of the netlist walk
if {![file readable $cell_path]} {
  stop "cannot read $cell_path"
}
set file [open $cell_path]
set columns [split [gets $file] \t]
set expected {instance master area_um2 kind unit part cones branch clock_activity output_activity internal_w switching_w leakage_w scan_held_internal_w quiet_internal_w quiet_switching_w}
if {$columns ne $expected} {
  stop "$cell_path line 1 is no header of the cell table"
}
set number 1
set names {}
set unmatched {}
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != [llength $expected]} {
    stop "$cell_path line $number has [llength $fields] fields: $line"
  }
  lassign $fields name master area kind
  if {![info exists power($name)]} {
    lappend unmatched "$name of the netlist has no line in $power_path"
    continue
  }
  if {$cell_of($name) ne $master} {
    stop "$name is $master in the netlist and $cell_of($name) in $power_path"
  }
  if {$kind eq "flop"} {
    foreach value [lrange $fields 8 end] {
      if {![string is double -strict $value]} {
        stop "$cell_path line $number has no flop figure in '$value'"
      }
    }
  }
  set netlist($name) $fields
  lappend names $name
}
close $file
foreach name [array names power] {
  if {![info exists netlist($name)]} {
    lappend unmatched "$name of $power_path is not in the netlist"
  }
}
if {[llength $unmatched] > 0} {
  foreach text [lrange $unmatched 0 4] {
    fail $text
  }
  stop "$power_path and $cell_path differ in [llength $unmatched] instances"
}
set design [file tail [file normalize $folder]]
puts "power: $design has [llength $names] instances in both tables"

# Read the report figures
set report_path $folder/report.json
set report {}
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
  dict set report $figure [report_figure $report_path $figure]
}

# Power of each hard block master from its own sign-off folder
set block_power {}
foreach name $names {
  lassign $netlist($name) - master - kind
  if {$kind eq "macro" && ![dict exists $block_power $master]} {
    if {$block_run eq ""} {
      stop "$design holds the block $master, and no folder of block runs was given"
    }
    set block_report $block_run/$master/report.json
    dict set block_power $master [lmap figure {internal_power_mw switching_power_mw leakage_power_mw} {
      report_figure $block_report $figure
    }]
  }
}

# Decimal places of power, three in a block and two in the top
set places [expr {[dict size $block_power] > 0 ? 2 : 3}]

# Add an instance to one line of a table
# A line holds cells, area, internal, switching, leakage and total power in mW.
proc add {table_name key cells area internal switching leakage} {
  upvar 1 $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $table $key] old_cells old_area old_internal old_switching old_leakage
  dict set table $key [list [expr {$old_cells + $cells}] [expr {$old_area + $area}] \
    [expr {$old_internal + $internal}] [expr {$old_switching + $switching}] [expr {$old_leakage + $leakage}]]
}

# Print a reStructuredText table
proc print_table {title headers rows} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts ""
  puts $title
  puts [string repeat - [string length $title]]
  puts ""
  puts $rule
  puts [join [lmap header $headers width $widths {format %-*s $width $header}] " "]
  puts $rule
  foreach row $rows {
    set text [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
    foreach field [lrange $row 1 end] width [lrange $widths 1 end] {
      lappend text [format %*s $width $field]
    }
    puts [join $text " "]
  }
  puts $rule
}

# Fields of one line: cells, area, internal, switching, leakage, total, share
proc line_fields {values total} {
  global places
  lassign $values cells area internal switching leakage
  set sum [expr {$internal + $switching + $leakage}]
  return [list $cells [format %.1f $area] [format %.${places}f $internal] [format %.${places}f $switching] \
    [format %.${places}f $leakage] [format %.${places}f $sum] [format %.1f [expr {100.0 * $sum / $total}]]]
}

# Check that a table's lines add up to the totals it must reach
proc check_sum {title table cells area power} {
  global tolerance
  set sum_cells 0
  set sum_area 0.0
  set sum_power 0.0
  dict for {key values} $table {
    lassign $values line_cells line_area internal switching leakage
    incr sum_cells $line_cells
    set sum_area [expr {$sum_area + $line_area}]
    set sum_power [expr {$sum_power + $internal + $switching + $leakage}]
  }
  if {$sum_cells != $cells} {
    fail "$title adds up to $sum_cells cells, not $cells"
  }
  if {abs($sum_area - $area) > $tolerance * $area} {
    fail [format "%s adds up to %.3f um2, not %.3f um2" $title $sum_area $area]
  }
  if {abs($sum_power - $power) > $tolerance * $power} {
    fail [format "%s adds up to %.6f mW, not %.6f mW" $title $sum_power $power]
  }
}

# Totals of every instance, the blocks at their own sign-off power
set all_cells 0
set all_area 0.0
set all_power 0.0
set block_cells 0
set block_total 0.0
set block_count {}
foreach name $names {
  lassign $netlist($name) - master area kind
  lassign $power($name) internal switching leakage
  incr all_cells
  set all_area [expr {$all_area + $area}]
  if {$kind eq "macro"} {
    set block_total [expr {$block_total + [tcl::mathop::+ {*}[dict get $block_power $master]]}]
    dict incr block_count $master
    incr block_cells
  } else {
    set all_power [expr {$all_power + 1000.0 * ($internal + $switching + $leakage)}]
  }
}
set own_power $all_power
set block_masters [lsort [dict keys $block_count]]
set block_label "hard blocks, [join [lmap master $block_masters {
  format "%d x %s at %.3f mW" [dict get $block_count $master] $master [tcl::mathop::+ {*}[dict get $block_power $master]]
}] {, }]"
set all_power [expr {$all_power + $block_total}]
puts [format "power: %s %.6f mW of its own cells and %.6f mW in %d blocks" $design $own_power $block_total $block_cells]

# Power of some lines of a table
proc group_power {groups keys} {
  set sum 0.0
  foreach key $keys {
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] - - internal switching leakage
      set sum [expr {$sum + $internal + $switching + $leakage}]
    }
  }
  return $sum
}

# Group table, with the flops split into the internal power of their clock
# pins, of their scan inputs, and the rest
set groups {}
set signed_flops 0.0
foreach name $names {
  lassign $netlist($name) - master area kind unit part cones branch clock_activity output_activity \
    flop_internal flop_switching flop_leakage scan_held_internal quiet_internal
  lassign $power($name) internal switching leakage
  set internal [expr {1000.0 * $internal}]
  set switching [expr {1000.0 * $switching}]
  set leakage [expr {1000.0 * $leakage}]
  switch $kind {
    clock {set group "clock tree buffers and inverters"}
    gate {set group "clock gates"}
    logic {set group "combinational logic"}
    physical {set group "fill, decap and tap cells"}
    macro {
      set group "hard blocks"
      lassign [dict get $block_power $master] internal switching leakage
    }
    flop {
      set clock_pins [expr {1000.0 * $quiet_internal}]
      set scan_inputs [expr {1000.0 * ($flop_internal - $scan_held_internal)}]
      set signed_flops [expr {$signed_flops + 1000.0 * ($flop_internal + $flop_switching + $flop_leakage)}]
      add groups "flops, clock pins" 0 0.0 $clock_pins 0.0 0.0
      add groups "flops, scan inputs" 0 0.0 $scan_inputs 0.0 0.0
      set internal [expr {$internal - $clock_pins - $scan_inputs}]
      set group "flops, data and outputs"
    }
  }
  add groups $group 1 $area $internal $switching $leakage
}
check_sum "the group table" $groups $all_cells $all_area $all_power

# Check the flops' power of the timer run against sign-off's table
set flop_sum [group_power $groups {"flops, clock pins" "flops, scan inputs" "flops, data and outputs"}]
if {abs($signed_flops - $flop_sum) > $tolerance * $flop_sum} {
  fail [format "the flops draw %.6f mW in the second run and %.6f mW in sign-off's table" $signed_flops $flop_sum]
}

set order {"clock tree buffers and inverters" "clock gates" "flops, clock pins" "flops, scan inputs" "flops, data and outputs" \
  "combinational logic" "fill, decap and tap cells" "hard blocks"}
set rows {}
foreach key $order {
  if {[dict exists $groups $key]} {
    set fields [line_fields [dict get $groups $key] $all_power]
    if {$key in {"flops, clock pins" "flops, scan inputs"}} {
      lset fields 0 -
      lset fields 1 -
    }
    if {$key eq "hard blocks"} {
      set key $block_label
    }
    lappend rows [list $key {*}$fields]
  }
}
set power_headers {Cells {Area um2} {Internal mW} {Switching mW} {Leakage mW} {Total mW} {Share %}}
set totals {0 0.0 0.0 0.0 0.0}
dict for {key values} $groups {
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
lset totals 0 $all_cells
lset totals 1 $all_area
set total_fields [line_fields $totals $all_power]
lset total_fields 5 [format %.${places}f $all_power]
lset total_fields 6 100.0
lappend rows [list total {*}$total_fields]
print_table "$design by group" [list Group {*}$power_headers] $rows

# Compare the groups with the report's figures
# The timer counts a cell as clock when all its outputs are clock pins, so
# the clock gates are clock cells and the rest of the logic is combinational.
set internal_sum 0.0
set switching_sum 0.0
set leakage_sum 0.0
dict for {key values} $groups {
  if {$key ne "hard blocks"} {
    lassign $values - - internal switching leakage
    set internal_sum [expr {$internal_sum + $internal}]
    set switching_sum [expr {$switching_sum + $switching}]
    set leakage_sum [expr {$leakage_sum + $leakage}]
  }
}
set compared [list \
  power_mw $all_power \
  internal_power_mw $internal_sum \
  switching_power_mw $switching_sum \
  leakage_power_mw $leakage_sum \
  clock_power_mw [group_power $groups {"clock tree buffers and inverters" "clock gates"}] \
  sequential_power_mw [group_power $groups {"flops, clock pins" "flops, scan inputs" "flops, data and outputs"}] \
  combinational_power_mw [group_power $groups {"combinational logic" "fill, decap and tap cells"}] \
  macro_power_mw $block_total]
set rows {}
foreach {figure value} $compared {
  set reported [dict get $report $figure]
  set difference [expr {$reported == 0 ? ($value == 0 ? 0.0 : 100.0) : 100.0 * ($value - $reported) / $reported}]
  lappend rows [list $figure [format %.${places}f $reported] [format %.${places}f $value] [format %.3f $difference]]
  if {abs($value - $reported) > $tolerance * max(abs($reported), 1e-9)} {
    fail [format "%s is %.6f mW in the breakdown and %.6f mW in %s" $figure $value $reported $report_path]
  }
}
print_table "$design against its report" {Figure {Report mW} {Breakdown mW} {Difference %}} $rows

# Unit table, registers and cones of each group
source [file join [file dirname [info script]] rules.tcl]
set cone_names {}
if {[dict exists $level_rules $design cones]} {
  set cone_names [dict get $level_rules $design cones]
}
set units {}
set unit_order {}
foreach name $names {
  lassign $netlist($name) - master area kind unit part cones
  lassign $power($name) internal switching leakage
  set internal [expr {1000.0 * $internal}]
  set switching [expr {1000.0 * $switching}]
  set leakage [expr {1000.0 * $leakage}]
  switch $kind {
    clock -
    gate {set key "clock tree and gates"}
    physical {set key "fill, decap and tap cells"}
    macro {
      set key $block_label
      lassign [dict get $block_power $master] internal switching leakage
    }
    flop {set key "$unit, registers"}
    default {
      if {$unit eq "shared" && [llength [split $cones +]] > 2} {
        set key "shared by three or more groups"
      } elseif {$unit eq "shared"} {
        set key "shared by [string map {+ { and }} $cones]"
      } elseif {$part eq "cone" && [dict exists $cone_names $unit]} {
        set key "$unit, cone ([dict get $cone_names $unit])"
      } elseif {$part eq "cone"} {
        set key "$unit, cone"
      } else {
        set key $unit
      }
    }
  }
  if {$key ni $unit_order} {
    lappend unit_order $key
  }
  set unit_of($name) $key
  add units $key 1 $area $internal $switching $leakage
}
check_sum "the unit table" $units $all_cells $all_area $all_power

# Order the unit lines by group, then the shared cones by power
set first {}
set shared {}
set last {}
foreach key $unit_order {
  if {[string match "shared by *" $key]} {
    lappend shared $key
  } elseif {$key in [list "clock tree and gates" "fill, decap and tap cells" $block_label "scan, cone" "no cone"]} {
    lappend last $key
  } else {
    lappend first $key
  }
}
set group_order {}
if {[dict exists $level_rules $design]} {
  foreach {pattern group} [concat [dict get $level_rules $design registers] [dict get $level_rules $design pins]] {
    if {$group ni $group_order} {
      lappend group_order $group
    }
  }
}
set first [lsort -command [list apply {{group_order a b} {
  set rank_a [lsearch -exact $group_order [lindex [split $a ,] 0]]
  set rank_b [lsearch -exact $group_order [lindex [split $b ,] 0]]
  if {$rank_a != $rank_b} {
    return [expr {$rank_a < $rank_b ? -1 : 1}]
  }
  return [string compare -nocase [string map {registers 0} $a] [string map {registers 0} $b]]
}} $group_order] $first]
set shared [lsort -command [list apply {{units a b} {
  set power_a [tcl::mathop::+ {*}[lrange [dict get $units $a] 2 4]]
  set power_b [tcl::mathop::+ {*}[lrange [dict get $units $b] 2 4]]
  expr {$power_a < $power_b ? 1 : ($power_a > $power_b ? -1 : 0)}
}} $units] $shared]
set rows {}
foreach key [concat $first $shared [lsort $last]] {
  set fields [line_fields [dict get $units $key] $all_power]
  lappend rows [list $key [lindex $fields 0] [lindex $fields 1] [lindex $fields 5] [lindex $fields 6]]
}
lappend rows [list total $all_cells [format %.1f $all_area] [format %.${places}f $all_power] 100.0]
print_table "$design by unit" {Unit Cells {Area um2} {Power mW} {Share %}} $rows

# Clock tree by branch and by cell
set branches {}
set dummies {}
set masters {}
set clocked {}
foreach name $names {
  lassign $netlist($name) - master area kind unit part cones branch
  lassign $power($name) internal switching leakage
  set total [expr {1000.0 * ($internal + $switching + $leakage)}]
  if {$kind in {clock gate}} {
    set values [list [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]]
    add branches $branch 1 $area {*}$values
    if {$part eq "dummy load"} {
      add dummies $branch 1 $area {*}$values
    }
    add masters [regsub {_ASAP7_75t} $master {}] 1 $area {*}$values
  } elseif {$kind in {flop macro} && $branch ne "-"} {
    dict incr clocked $branch
  }
}
set clock_power [group_power $groups {"clock tree buffers and inverters" "clock gates"}]
set clock_cells [expr {[lindex [dict get $groups "clock tree buffers and inverters"] 0] + [lindex [dict get $groups "clock gates"] 0]}]
set clock_area [expr {[lindex [dict get $groups "clock tree buffers and inverters"] 1] + [lindex [dict get $groups "clock gates"] 1]}]
check_sum "the clock branch table" $branches $clock_cells $clock_area $clock_power
check_sum "the clock cell table" $masters $clock_cells $clock_area $clock_power
set rows {}
foreach key [lsort -dictionary [dict keys $branches]] {
  lassign [dict get $branches $key] cells area internal switching leakage
  set sinks [expr {[dict exists $clocked $key] ? [dict get $clocked $key] : 0}]
  set dummy_cells 0
  set dummy_power 0.0
  if {[dict exists $dummies $key]} {
    lassign [dict get $dummies $key] dummy_cells - dummy_internal dummy_switching dummy_leakage
    set dummy_power [expr {$dummy_internal + $dummy_switching + $dummy_leakage}]
  }
  lappend rows [list $key $cells $sinks [format %.1f $area] [format %.${places}f [expr {$internal + $switching + $leakage}]] \
    $dummy_cells [format %.${places}f $dummy_power]]
}
set dummy_cells 0
set dummy_power 0.0
dict for {key values} $dummies {
  lassign $values cells - internal switching leakage
  incr dummy_cells $cells
  set dummy_power [expr {$dummy_power + $internal + $switching + $leakage}]
}
lappend rows [list total $clock_cells [tcl::mathop::+ {*}[dict values $clocked]] [format %.1f $clock_area] \
  [format %.${places}f $clock_power] $dummy_cells [format %.${places}f $dummy_power]]
print_table "$design clock tree by branch" \
  {Branch Cells {Registers clocked} {Area um2} {Power mW} {Dummy loads} {Dummy loads mW}} $rows
set rows {}
foreach key [lsort -dictionary [dict keys $masters]] {
  lassign [dict get $masters $key] cells area internal switching leakage
  lappend rows [list $key $cells [format %.1f $area] [format %.${places}f $internal] [format %.${places}f $switching] \
    [format %.${places}f [expr {$internal + $switching + $leakage}]]]
}
lappend rows [list total $clock_cells [format %.1f $clock_area] - - [format %.${places}f $clock_power]]
print_table "$design clock tree by cell" {Cell Count {Area um2} {Internal mW} {Switching mW} {Total mW}} $rows

# Vt flavours of the standard cells
set flavours {}
set standard_cells 0
set standard_area 0.0
set standard_power 0.0
foreach name $names {
  lassign $netlist($name) - master area kind
  if {$kind in {physical macro}} {
    continue
  }
  lassign $power($name) internal switching leakage
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    stop "$name is the cell $master of no known Vt flavour"
  }
  set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
  add flavours $flavour 1 $area [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]
  incr standard_cells
  set standard_area [expr {$standard_area + $area}]
  set standard_power [expr {$standard_power + 1000.0 * ($internal + $switching + $leakage)}]
}
check_sum "the Vt table" $flavours $standard_cells $standard_area $standard_power
set rows {}
foreach key {RVT LVT SLVT} {
  if {[dict exists $flavours $key]} {
    set fields [line_fields [dict get $flavours $key] $all_power]
    lassign [dict get $flavours $key] cells
    lappend rows [list $key $cells [format %.1f [expr {100.0 * $cells / $standard_cells}]] {*}[lrange $fields 1 5]]
  }
}
print_table "$design standard cells by Vt" {Flavour Cells {Cells %} {Area um2} {Internal mW} {Switching mW} {Leakage mW} {Total mW}} $rows

# Roles by kind, then by the name the flow gave the cell
set role_rules {
  {(^|/)port_hold} {port hold buffers}
  {(^|/)hold(_eco)?[0-9]} {hold buffers}
  {(^|/)(place|rebuffer|split|load_slew|wire|max_length|delaybuf)[0-9_]} {repair buffers}
  {^input[0-9]} {input port buffers}
  {^output[0-9]} {output port buffers}
  {^scan_out_buffer} {scan port buffers}
  {^spare_} {spare cells}
}
set roles {}
foreach name $names {
  lassign $netlist($name) - master area kind
  lassign $power($name) internal switching leakage
  set internal [expr {1000.0 * $internal}]
  set switching [expr {1000.0 * $switching}]
  set leakage [expr {1000.0 * $leakage}]
  set role ""
  switch $kind {
    clock {set role "clock tree buffers and inverters"}
    gate {set role "clock gates"}
    physical {set role "fill, decap and tap cells"}
    macro {
      set role $block_label
      lassign [dict get $block_power $master] internal switching leakage
    }
  }
  if {$role eq ""} {
    foreach {pattern label} $role_rules {
      if {[regexp -- $pattern $name]} {
        set role $label
        break
      }
    }
  }
  if {$role eq ""} {
    set role [expr {$kind eq "flop" ? "flops with their scan muxes" : "other logic"}]
  }
  add roles $role 1 $area $internal $switching $leakage
  set role_of($name) $role
}
check_sum "the role table" $roles $all_cells $all_area $all_power
set rows {}
foreach key [lsort -dictionary [dict keys $roles]] {
  set fields [line_fields [dict get $roles $key] $all_power]
  lappend rows [list $key [lindex $fields 0] [lindex $fields 1] [lindex $fields 5] [lindex $fields 6]]
}
lappend rows [list total $all_cells [format %.1f $all_area] [format %.${places}f $all_power] 100.0]
print_table "$design by role" {Role Cells {Area um2} {Power mW} {Share %}} $rows

# Buffers of the flow by unit
set buffer_roles {"hold buffers" "port hold buffers" "repair buffers" "input port buffers" "output port buffers"}
set buffers {}
foreach name $names {
  if {$role_of($name) in $buffer_roles} {
    lassign $netlist($name) - - area
    lassign $power($name) internal switching leakage
    add buffers [list $unit_of($name) $role_of($name)] 1 $area \
      [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]
  }
}
foreach role $buffer_roles {
  if {[dict exists $roles $role]} {
    set lines [dict filter $buffers script {key values} {expr {[lindex $key 1] eq $role}}]
    lassign [dict get $roles $role] cells area internal switching leakage
    check_sum "the $role by unit" $lines $cells $area [expr {$internal + $switching + $leakage}]
  }
}
set rows {}
foreach key [concat $first $shared [lsort $last]] {
  set row [list $key]
  set any 0
  foreach role $buffer_roles {
    if {[dict exists $buffers [list $key $role]]} {
      lassign [dict get $buffers [list $key $role]] cells area internal switching leakage
      lappend row $cells [format %.${places}f [expr {$internal + $switching + $leakage}]]
      set any 1
    } else {
      lappend row - -
    }
  }
  if {$any} {
    lappend rows $row
  }
}
print_table "$design buffers of the flow by unit" \
  {Unit {Hold} {Hold mW} {Port hold} {Port hold mW} {Repair} {Repair mW} {Input} {Input mW} {Output} {Output mW}} $rows

# Register groups, how often they are clocked and how often they change
# Activity is in transitions per second, so a clock pin has two a cycle.
set registers {}
foreach name $names {
  lassign $netlist($name) - master area kind unit part cones branch clock_activity output_activity \
    flop_internal flop_switching flop_leakage scan_held_internal quiet_internal
  if {$kind ne "flop"} {
    continue
  }
  if {![dict exists $registers $unit]} {
    dict set registers $unit {0 0.0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $registers $unit] count edges changes clock_pins scan_inputs rest
  set clock_part [expr {1000.0 * $quiet_internal}]
  set scan_part [expr {1000.0 * ($flop_internal - $scan_held_internal)}]
  dict set registers $unit [list [expr {$count + 1}] [expr {$edges + $clock_activity / 2.0e9}] \
    [expr {$changes + $output_activity / 1.0e9}] [expr {$clock_pins + $clock_part}] [expr {$scan_inputs + $scan_part}] \
    [expr {$rest + 1000.0 * ($flop_internal + $flop_switching + $flop_leakage) - $clock_part - $scan_part}]]
}
set rows {}
foreach key [lsort -dictionary [dict keys $registers]] {
  lassign [dict get $registers $key] count edges changes clock_pins scan_inputs rest
  set held [expr {$edges > 0 ? 100.0 * $changes / $edges : 0.0}]
  lappend rows [list $key $count [format %.3f [expr {$edges / $count}]] [format %.3f [expr {$changes / $count}]] \
    [format %.0f $held] [format %.${places}f $clock_pins] [format %.${places}f $scan_inputs] [format %.${places}f $rest]]
}
print_table "$design flops by register group" \
  {Group Flops {Clock edges a ns} {Output changes a ns} {Changes per edge %} {Clock pins mW} {Scan inputs mW} {Rest mW}} $rows

if {$failures > 0} {
  puts "power: FAIL $design breakdown, $failures faults"
  exit 1
}
puts [format "power: PASS %s breakdown, %.6f mW against %.6f mW in the report" $design $all_power [dict get $report power_mw]]
