# Hand-off SDC commands and their scope

# Commands of an SDC file as a list of {line text}, comments left out
proc sdc_commands {path} {
  if {![file readable $path]} {
    error "engine view: $path is missing"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set commands {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text $line \n
    if {![info complete $text]} {
      continue
    }
    if {![regexp {^\s*(#.*)?$} [string trim $text]]} {
      lappend commands [list $first [string trim $text]]
    }
    set text ""
  }
  if {$text ne ""} {
    error "engine view: $path line $first starts a command that does not end"
  }
  if {[llength $commands] == 0} {
    error "engine view: $path holds no command"
  }
  return $commands
}

# Queries of ports, clocks and library cells, which a view's wrapper has too
set sdc_port_queries {get_ports get_clocks all_inputs all_outputs all_clocks get_lib_cells}

# Queries of objects inside the block, which a view's wrapper does not have
set sdc_inner_queries {get_pins get_cells get_nets all_registers all_fanin all_fanout}

# The scope of a command: "port" when it names only ports, clocks and
# library cells, else the command and the objects of its first inner
# query, for example "set_case_analysis on pins". Stops on a query that it
# does not know.
proc sdc_scope {text} {
  global sdc_port_queries sdc_inner_queries
  set inner {}
  foreach {match query} [regexp -all -inline {(?:^|\s)\[\s*([A-Za-z_]\w*)} $text] {
    if {$query in $sdc_inner_queries} {
      lappend inner $query
    } elseif {$query ni $sdc_port_queries} {
      error "engine view: no scope for the query $query in: $text"
    }
  }
  if {[llength $inner] == 0} {
    return port
  }
  regexp {^\S+} $text command
  set objects [string map {get_ "" all_ ""} [lindex $inner 0]]
  return "$command on $objects"
}
