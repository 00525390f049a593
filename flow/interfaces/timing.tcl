# Interface timing of one level at one corner

set root $::env(PROJECT_ROOT)
source $root/flow/common/platform.tcl
source $root/flow/interfaces/groups.tcl

set level $::env(INTERFACES_LEVEL)
set corner $::env(INTERFACES_CORNER)
set prefix $::env(INTERFACES_OUTPUT)
set side [dict get {SS max FF min} $corner]
set start [clock seconds]

proc progress {text} {
  puts "interfaces: [expr {[clock seconds] - $::start}] s $::level $::corner $text"
}

# Convert seconds to ps with three decimals
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

progress "session of mode func, [dict get {max setup min hold} $side] groups"

# Check the inputs
set inputs [list $::env(INTERFACES_NETLIST) $::env(INTERFACES_SPEF)]
if {$level eq "sme_engine"} {
  lappend inputs $::env(INTERFACES_TILE_LEF) $::env(INTERFACES_TILE_LIBERTY)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "interfaces: missing input $path"
  }
}

# OpenROAD links a netlist into a database, which needs the cell LEF
suppress_message ODB 394
suppress_message STA 1212
foreach lef [platform_lefs] {
  read_lef $lef
}
if {$level eq "sme_engine"} {
  read_lef $::env(INTERFACES_TILE_LEF)
}

# Sign-off times copies of the kit's flop libraries in which the falling arc
# of each clock gate has no when condition, because the condition disables
# the only rising edge of a gate that is held open. Make the same copies,
# so that both sessions time the same arcs.
set library_copies $prefix.liberty
file mkdir $library_copies
foreach library [corner_libraries $corner] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set file [open $library]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "interfaces: no clock gate condition found in $library"
    }
    set library $library_copies/[file tail $library]
    set file [open $library w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $library
}
if {$level eq "sme_engine"} {
  read_liberty $::env(INTERFACES_TILE_LIBERTY)
}

# Link the netlist
read_verilog $::env(INTERFACES_NETLIST)
link_design $level
set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == sme_tile" *] { get_full_name $cell }]]
if {$level eq "sme_engine" && [llength $tiles] == 0} {
  error "interfaces: the engine netlist has no sme_tile instance"
}
progress "netlist linked, [llength $tiles] sme_tile instances"

# Sign-off reads the parasitics before the SDC and again after it, because
# the timer keeps the reduced net models of the first arrival that the SDC
# asks for, and a later set_load does not reach them. Do the same.
proc read_parasitics {} {
  read_spef $::env(INTERFACES_SPEF)
}
read_parasitics

# Read the constraints as sign-off does, from the project root, with the
# clock arrival helper and the sign-off variables of this corner
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner] SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
source $root/constraints/${level}_func.sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
progress "constraints and parasitics read"

set output [open $prefix.txt.tmp w]
puts $output [join [list session $level func $corner $side] \t]

# Count drivers without parasitics, leaving out outputs that drive nothing
report_parasitic_annotation -report_unannotated > $prefix.annotation
set file [open $prefix.annotation]
set lines [split [read $file] \n]
close $file
set listing 0
set loaded 0
set unloaded 0
foreach line $lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing 0
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set net [[sta::find_pin $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    } else {
      incr unloaded
    }
  }
}
if {![info exists partial]} {
  error "interfaces: cannot read the annotation report $prefix.annotation"
}
puts $output [join [list annotation $loaded $unloaded $partial] \t]

# Worst slack of the whole level on both sides
puts $output [join [list worst setup [ps [sta::worst_slack_cmd max]]] \t]
puts $output [join [list worst hold [ps [sta::worst_slack_cmd min]]] \t]
progress "worst setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"

# Exceptions as the timer holds them
write_sdc -no_timestamp $prefix.sdc
set file [open $prefix.sdc]
set text [string map [list \\\n " "] [read $file]]
close $file
set exceptions {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) } $line]} {
    lappend exceptions $line
    puts $output [join [list exception $line] \t]
  }
}

# The worst path to every endpoint
set ends [find_timing_paths -path_delay $side -group_path_count 100000000]
set endpoints {}
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set start_key [expr {[$start_pin is_top_level_port] ? [get_full_name $start_pin] : [get_full_name [$start_pin instance]]}]
  set points {}
  foreach point [get_property $end points] {
    dict set points [get_full_name [get_property $point pin]] 1
  }
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  lappend endpoints [dict create slack [$end slack] start [get_full_name $start_pin] start_key $start_key \
    end [get_full_name [$end pin]] end_pin [$end pin] points $points \
    launch [expr {$launch eq "NULL" ? "" : [get_full_name $launch]}] capture [expr {$capture eq "NULL" ? "" : [get_full_name $capture]}]]
}
progress "[llength $endpoints] endpoint paths found"

# Sets of a group query, each as timer objects and as a dictionary of names
proc named_set {objects names} {
  set found {}
  foreach name $names {
    dict set found $name 1
  }
  return [list $objects $found]
}

proc port_set {patterns} {
  set ports [get_ports -quiet $patterns]
  return [named_set $ports [lmap port $ports { get_full_name $port }]]
}

proc pin_set {pins} {
  return [named_set $pins [lmap pin $pins { get_full_name $pin }]]
}

proc cell_set {cells} {
  return [named_set $cells [lmap cell $cells { get_full_name $cell }]]
}

proc clock_set {name} {
  set clocks [get_clocks -quiet $name]
  return [named_set $clocks [lmap clock $clocks { get_full_name $clock }]]
}

# One query: -from, -through and -to each take a set, -from_clock and
# -to_clock a clock set
proc query {args} {
  set found {}
  foreach {option set} $args {
    dict set found [string trimleft $option -] $set
  }
  return $found
}

# Tile pins of the given columns
proc tile_pins {columns patterns} {
  set pins {}
  foreach tile $::tiles {
    regexp {_c(\d+)$} $tile -> column
    if {$column in $columns} {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $tile/$pattern]
      }
    }
  }
  return [pin_set $pins]
}

# Turn-around flops at the east end, named scan_turn_* at the top or in a
# generate block
proc turn_around {name} {
  return [regexp {(^|[/.])scan_turn_} $name]
}

# Registers on a clock, without the tiles and the turn-around flops
proc control_registers {clock} {
  set cells {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] ne "sme_tile" && ![turn_around $name]} {
      lappend cells $cell
    }
  }
  return [cell_set $cells]
}

# Endpoints inside the level, as pins, of one capture clock or of any
proc inner_endpoints {{clock ""}} {
  set pins {}
  foreach path $::endpoints {
    set pin [dict get $path end_pin]
    set name [dict get $path end]
    if {[$pin is_top_level_port] || [turn_around $name] || [lsearch -exact $::tiles [get_full_name [$pin instance]]] >= 0} {
      continue
    }
    if {$clock eq "" || [dict get $path capture] eq $clock} {
      lappend pins $pin
    }
  }
  return [pin_set [lsort -unique $pins]]
}

# Build the queries of every group
set queries {}
if {$level eq "sme_tile"} {
  dict set queries window_in [list [query -from [port_set {win_in_* rst_in}]]]
  dict set queries window_out [list [query -to [port_set {win_out_* rst_out}]]]
  dict set queries weight_in [list [query -from [port_set wgt_*]]]
  dict set queries drain_in [list [query -from [port_set drain_in_*]]]
  dict set queries drain_out [list [query -to [port_set drain_out_*]]]
  dict set queries scan_in [list [query -from [port_set {scan_e_in* scan_w_in*}]]]
  dict set queries scan_out [list [query -to [port_set {scan_e_out* scan_w_out*}]]]
  dict set queries registers [list [query -from [cell_set [all_registers -cells]] -to [inner_endpoints]]]
  set crossings {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        lappend crossings [query -from_clock [clock_set [get_full_name $launch]] -to_clock [clock_set [get_full_name $capture]]]
      }
    }
  }
  dict set queries crossings $crossings
} else {
  set columns [lsort -integer -unique [lmap tile $tiles { regsub {^.*_c(\d+)$} $tile {\1} }]]
  set first [lindex $columns 0]
  set last [lindex $columns end]
  set after_first [lrange $columns 1 end]
  set before_last [lrange $columns 0 end-1]
  dict set queries window_hops [list [query -through [tile_pins $columns {win_out_* rst_out}] -to [tile_pins $after_first {win_in_* rst_in}]]]
  dict set queries window_lead [list [query -to [tile_pins $first {win_in_* rst_in}]]]
  dict set queries weight_in [list [query -from [port_set {wgt_valid* wgt_data*}]]]
  dict set queries drain_hops [list [query -through [tile_pins $after_first drain_out_*] -to [tile_pins $columns drain_in_*]]]
  dict set queries drain_column [list [query -through [tile_pins $first drain_out_*]]]
  dict set queries control_clk [list [query -from [control_registers clk] -to [inner_endpoints clk]]]
  dict set queries control_pclk [list [query -from [control_registers pclk] -to [inner_endpoints pclk]]]
  dict set queries apb_in [list [query -from [port_set {psel penable pwrite paddr* pwdata*}]]]
  dict set queries apb_out [list [query -to [port_set {prdata* pready pslverr}]]]
  dict set queries stream_in [list [query -from [port_set {win_valid win_data* res_ready}]]]
  dict set queries stream_out [list [query -to [port_set {win_ready win_issue res_valid res_data* res_last}]]]
  dict set queries reset_in [list [query -from [port_set {rst_n presetn}]]]
  dict set queries scan_heads [list [query -from [port_set scan_in*]]]
  dict set queries scan_hops [list [query -through [pin_set [concat \
    [lindex [tile_pins $before_last scan_e_out*] 0] [lindex [tile_pins $after_first scan_w_out*] 0]]]]]

  # The turn-around leaves the last column at scan_e_out and comes back at
  # scan_w_in, over a wire or over a flop between them
  dict set queries scan_turn [list [query -through [tile_pins $last scan_e_out*]] [query -to [tile_pins $last scan_w_in*]]]
  dict set queries scan_tails [list [query -to [port_set scan_out*]]]
  dict set queries clk_to_pclk [list [query -from_clock [clock_set clk] -to_clock [clock_set pclk]]]
  dict set queries pclk_to_clk [list [query -from_clock [clock_set pclk] -to_clock [clock_set clk]]]
}
set keys [dict keys [dict get $interface_groups $level]]
if {[lsort [dict keys $queries]] ne [lsort $keys]} {
  error "interfaces: queries for {[dict keys $queries]}, groups {$keys}"
}
progress "queries of [llength $keys] groups built"

# A set that matched nothing would leave the query open, so such a query
# finds no path at all
proc open_sets {query} {
  set empty {}
  dict for {option set} $query {
    if {[llength [lindex $set 0]] == 0} {
      lappend empty $option
    }
  }
  return $empty
}

# Whether a path belongs to a query, as find_timing_paths reads its options
proc matches {query path} {
  dict for {option set} $query {
    set names [lindex $set 1]
    switch $option {
      from { if {![dict exists $names [dict get $path start_key]]} { return 0 } }
      to { if {![dict exists $names [dict get $path end]]} { return 0 } }
      from_clock { if {![dict exists $names [dict get $path launch]]} { return 0 } }
      to_clock { if {![dict exists $names [dict get $path capture]]} { return 0 } }
      through {
        set hit 0
        foreach name [dict keys [dict get $path points]] {
          if {[dict exists $names $name]} {
            set hit 1
            break
          }
        }
        if {!$hit} { return 0 }
      }
    }
  }
  return 1
}

# Sort every endpoint path into its groups, each with its least slack
set classified {}
set unclassified {}
foreach path $endpoints {
  set placed 0
  dict for {key group_queries} $queries {
    foreach query $group_queries {
      if {[llength [open_sets $query]] == 0 && [matches $query $path]} {
        set slack [dict get $path slack]
        if {![dict exists $classified $key]} {
          dict set classified $key [dict create slack $slack count 0]
        }
        if {$slack < [dict get $classified $key slack]} {
          dict set classified $key slack $slack
        }
        dict set classified $key count [expr {[dict get $classified $key count] + 1}]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    lappend unclassified $path
  }
}
puts $output [join [list endpoints [llength $endpoints] [llength $unclassified]] \t]
foreach path [lrange [lsort -real -index 1 $unclassified] 0 19] {
  puts $output [join [list unclassified [ps [dict get $path slack]] [dict get $path start] [dict get $path end]] \t]
}
progress "[llength $unclassified] endpoint paths in no group"

# Describe the exceptions that name a group's ports or clocks
proc constraint_text {key} {
  set patterns [dict create \
    reset_in {get_ports \{(rst_n|presetn)\}} \
    clk_to_pclk {-from \[get_clocks \{clk\}\] -to \[get_clocks \{pclk\}\]} \
    pclk_to_clk {-from \[get_clocks \{pclk\}\] -to \[get_clocks \{clk\}\]}]
  if {![dict exists $patterns $key]} {
    return ""
  }
  set found {}
  foreach exception $::exceptions {
    if {[regexp [dict get $patterns $key] $exception]} {
      regexp {^(\S+)} $exception -> command
      set words [list $command]
      lappend words {*}[regexp -all -inline {(?:^| )-(?:ignore_clock_latency|setup|hold|start|end)\M} $exception]
      if {[regexp { ([-0-9.eE+]+)$} $exception -> value]} {
        lappend words [format %g $value]
      }
      lappend found [regsub -all {\s+} [join $words " "] " "]
    }
  }
  return [join $found ", "]
}

# Why a group may have no path on this side, or nothing when it must have one
proc empty_reason {key} {
  if {$key eq "crossings" && [llength [all_clocks]] == 1} {
    return "one clock ([get_full_name [lindex [all_clocks] 0]]), no crossing"
  }
  if {$key eq "scan_tails"} {
    set values [lsort -unique [lmap port [get_ports scan_out*] { sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]] }]]
    if {[llength [get_ports scan_out*]] > 0 && [lsearch -exact $values X] < 0} {
      return "scan_out held at [join $values /] by scan_en = 0"
    }
  }
  if {$::side eq "min" && [regexp {set_false_path( -hold)?(,|$)} [constraint_text $key]]} {
    return "set_false_path -hold"
  }
  return ""
}

# Find the worst path of each group. The timer frees the paths of a query
# at the next one, so keep only their figures.
foreach key $keys {
  set worst ""
  set empty_sets {}
  foreach query [dict get $queries $key] {
    set open [open_sets $query]
    if {[llength $open]} {
      lappend empty_sets {*}$open
      continue
    }
    set arguments {}
    dict for {option set} $query {
      lappend arguments [dict get {from -from through -through to -to from_clock -from to_clock -to} $option] [lindex $set 0]
    }
    foreach end [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [$end slack] < [dict get $worst slack]} {
        set check [expr {[$end is_path_delay] ? "[dict get {max max min min} $side]_delay" : [string map {" " _} [$end check_role]]}]
        set worst [dict create slack [$end slack] start [get_full_name [get_property $end startpoint]] \
          end [get_full_name [$end pin]] check $check]
      }
    }
  }

  set count [expr {[dict exists $classified $key] ? [dict get $classified $key count] : 0}]
  set note [constraint_text $key]
  if {$worst eq ""} {
    set reason [empty_reason $key]
    if {$reason eq "" && [llength $empty_sets]} {
      set reason "unmatched [join [lsort -unique $empty_sets] /] set"
      set status missing
    } elseif {$reason eq ""} {
      set status missing
    } else {
      set status empty
    }
    puts $output [join [list group $key $status none - - - $count [expr {$reason eq "" ? $note : $reason}]] \t]
  } else {
    puts $output [join [list group $key path [ps [dict get $worst slack]] [dict get $worst start] [dict get $worst end] \
      [dict get $worst check] $count $note] \t]
  }

  # The query must find the least slack of the endpoint paths sorted into
  # its group, or less
  if {[dict exists $classified $key]} {
    set least [dict get $classified $key slack]
    if {$worst eq "" || [dict get $worst slack] > $least + 1e-15} {
      set found [expr {$worst eq "" ? "none" : "[ps [dict get $worst slack]] ps"}]
      puts $output [join [list inconsistent $key "query $found, endpoint paths [ps $least] ps"] \t]
    }
  }
  progress "group $key: [expr {$worst eq "" ? "no path" : "[ps [dict get $worst slack]] ps"}]"
}

puts $output end
close $output
file rename -force $prefix.txt.tmp $prefix.txt
progress "results written to $prefix.txt"
