# sme_engine spare cells

# Spare field
# Placement adds clusters of the kit below up to 2% of the column's cells.
# The column's 15,259 cells take 18 clusters of 17, or 306 cells: 36 scan
# flops, 54 NAND2, 54 NOR2, 18 each of AOI21, OAI21, AOI22 and OAI22,
# 36 INV, 36 BUF and 18 tie cells. The 2 flops of the cluster beside the APB
# registers take pclk and the other 34 clk, so that a late fix in the APB
# registers finds flops on its own clock.

# Cells of one spare cluster, by name and master
set spare_kit {
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nand2_2 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  nor2_2 NOR2x1_ASAP7_75t_L
  aoi21_0 AOI21x1_ASAP7_75t_L
  oai21_0 OAI21x1_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L
  oai22_0 OAI22x1_ASAP7_75t_L
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  buf_1 BUFx2_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_clocks {apb_regs pclk}

# Clock of a cluster's flops
proc spare_clock {cluster} {
  global spare_clocks
  if {[dict exists $spare_clocks $cluster]} {
    return [dict get $spare_clocks $cluster]
  }
  return clk
}

# Add one cluster at a point in microns and return its cells. Every input
# is tied low through the cluster's own tie cell, every output is left
# open, and each flop takes the cluster's clock. The tie cell, the gates and the
# tie net are dont_touch, so repair neither buffers nor removes them.
# The flops stay free, because the clock tree stage moves every register's
# clock pin onto its tree, and a dont_touch cell stops that with ODB-0370.
proc spare_cluster {block group name x y} {
  global spare_kit spare_tie_master
  set db [ord::get_db]
  set location [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  set clock_net [[$block findBTerm [spare_clock $name]] getNet]

  # Place the tie cell and its net
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $tie]

  # Tie each input of the kit's cells and leave the outputs open
  foreach {member master_name} $spare_kit {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$member]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }

  # Put the cells at the point for the detailed placer to legalize
  foreach inst $cells {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }

  # Connect the supplies before dont_touch, which global_connect skips
  global_connect
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return $cells
}

# Stop unless every spare cell recorded at placement is still in the
# block, each flop on its cluster's clock, each input on a spare tie cell,
# each output open and each supply pin on its net
proc check_spares {block stage} {
  set recorded [odb::dbIntProperty_find $block spare_cells]
  if {$recorded eq "NULL"} {
    error "spares: the $stage database records no spare cells"
  }
  set clock_registers {}
  foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend clock_registers [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  set found 0
  set flops {}
  set wrong {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    incr found
    if {[[$inst getMaster] isSequential]} {
      set cluster ""
      regexp {^spare_(.+)_flop_\d+$} $name -> cluster
      set clock [spare_clock $cluster]
      dict incr flops $clock
      if {![dict exists $clock_registers $name] || [dict get $clock_registers $name] ne [list $clock]} {
        lappend wrong "$name is not clocked by $clock alone"
      }
    }
    foreach iterm [$inst getITerms] {
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && $net eq "NULL"} {
        lappend wrong "$pin has no supply net"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_tie $name]} {
        lappend wrong "$pin drives [$net getName]"
      }
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match spare_*_tie [[$driver getInst] getName]]} {
        lappend wrong "$pin is not tied by a spare tie cell"
      }
    }
  }
  dict for {cluster clock} $::spare_clocks {
    if {![dict exists $flops $clock]} {
      lappend wrong "no spare flop on $clock"
    }
  }
  if {$found != [$recorded getValue]} {
    lappend wrong "$found spare cells of the [$recorded getValue] placed"
  }
  if {[llength $wrong] > 0} {
    error "spares: $stage [join [lrange $wrong 0 4] {, }]"
  }
  puts "spares: $stage keeps all $found spare cells, flops [join [lmap {clock count} $flops {format "%d on %s" $count $clock}] {, }]"
}
