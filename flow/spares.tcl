# spare islands and revision cells

set spare_kinds {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 buf_0 BUFx2 dff_0 SDFHx1 tiehi_0 TIEHIx1 tielo_0 TIELOx1
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_L"
  }
  return $master
}

# occupied spans of a row: every placed instance and placement blockage that overlaps it, each
# widened by the margin
proc spare_row_spans {row margin} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} {
      continue
    }
    set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    lappend spans [list [expr {[$inst_box xMin] - $grow}] [expr {[$inst_box xMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMax] <= [$box yMin] || [$blockage_box yMin] >= [$box yMax]} {
      continue
    }
    lappend spans [list [$blockage_box xMin] [$blockage_box xMax]]
  }
  return $spans
}

# the site-aligned x nearest to x in the row where width fits between the occupied spans, or {}
proc spare_row_fit {row x width margin} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x_min [expr {[$box xMin] + $margin}]
  set x_max [expr {[$box xMax] - $margin - $width}]
  if {$x_max < $x_min} {
    return {}
  }
  set spans [spare_row_spans $row $margin]
  set step [expr {$site * 10}]
  for {set offset 0} {$offset < [expr {[$box xMax] - [$box xMin]}]} {incr offset $step} {
    foreach candidate [list [expr {$x + $offset}] [expr {$x - $offset}]] {
      set candidate [expr {[$box xMin] + (($candidate - [$box xMin]) / $site) * $site}]
      if {$candidate < $x_min || $candidate > $x_max} {
        continue
      }
      set free 1
      foreach span $spans {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return {}
}

# one island: its cells side by side in the free row nearest to the point, inputs on the island's
# tie-low net, outputs open, the flop on the clock net and scan enable
proc spare_island {index x_um y_um clock_net enable_net {max_shift_um {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {int($x_um * $dbu)}]
  set y [expr {int($y_um * $dbu)}]
  set margin [expr {int(2.16 * $dbu)}]

  set width 0
  foreach {kind name} $::spare_kinds {
    incr width [[spare_master $name] getWidth]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  # Without a bound the island takes the first row within 10 um that has room. Rows are cut at the
  # macros, so that row can be a piece on the far side of one: with a bound, the fit that moves the
  # island least is taken, and none beyond the bound.
  set place {}
  set shift [expr {$max_shift_um eq {} ? inf : $max_shift_um * $dbu}]
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item distance row
    if {$distance > 10 * $dbu || $distance > $shift} {
      break
    }
    set fit [spare_row_fit $row [expr {$x - $width / 2}] $width $margin]
    if {$fit ne {}} {
      set moved [expr {abs($fit + $width / 2 - $x) + $distance}]
      if {$max_shift_um eq {}} {
        set place [list $row $fit]
        break
      }
      if {$moved <= $shift} {
        set place [list $row $fit]
        set shift $moved
      }
    }
  }
  if {$place eq {}} {
    puts "spares: no room for an island near ($x_um, $y_um)"
    return 0
  }

  # a point on a macro that lands beside another island adds nothing to the spread
  set centre_x [expr {[lindex $place 1] + $width / 2}]
  set centre_y [expr {[[[lindex $place 0] getBBox] yMin]}]
  foreach other $::spare_centres {
    lassign $other other_x other_y
    if {hypot($centre_x - $other_x, $centre_y - $other_y) < 8 * $dbu} {
      puts "spares: the island near ($x_um, $y_um) would stand beside another, left out"
      return 0
    }
  }
  lappend ::spare_centres [list $centre_x $centre_y]

  lassign $place row left
  set prefix [format spare_%02d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set at $left
  foreach {kind name} $::spare_kinds {
    set master [spare_master $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $at [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr at [$master getWidth]
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} {
        continue
      }
      switch [$term getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $enable_net }
        SI { }
        default { $iterm connect $low }
      }
    }
    if {$kind eq "tielo_0"} {
      [$inst findITerm L] connect $low
    }
    if {$kind ne "dff_0"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return 1
}

# islands at the given points, numbered from zero; the count placed is returned
proc spare_islands {points clock_port enable_port {max_shift_um {}}} {
  set ::spare_centres {}
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: $clock_port or $enable_port has no net"
  }
  # points on macros go last, so that they fill gaps rather than crowd out points on the rows
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set free {}
  set covered {}
  foreach point $points {
    lassign $point x y
    set on_macro 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x * $dbu > [$box xMin] && $x * $dbu < [$box xMax]
          && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
        set on_macro 1
      }
    }
    if {$on_macro} {
      lappend covered $point
    } else {
      lappend free $point
    }
  }
  set index 0
  foreach point [concat $free $covered] {
    lassign $point x y
    if {[spare_island $index $x $y $clock_net $enable_net $max_shift_um]} {
      incr index
    }
  }
  puts "spares: $index islands, [expr {13 * $index}] cells"
  return $index
}

# More islands, each at the point of the rows farthest from every island so far, until there are
# count of them. Grid points that fall on macros leave the rows beside the macros far from any island.
proc spare_fill {first count clock_port enable_port} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]

  # samples every 2 um along every fourth row, outside macros
  set samples {}
  set rows [$block getRows]
  for {set index 0} {$index < [llength $rows]} {incr index 4} {
    set box [[lindex $rows $index] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macros {}
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$inst_box yMin] < $y && [$inst_box yMax] > $y} {
        lappend macros [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    for {set x [expr {[$box xMin] + $dbu}]} {$x < [$box xMax]} {incr x [expr {2 * $dbu}]} {
      set free 1
      foreach span $macros {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set free 0
        }
      }
      if {$free} {
        lappend samples [list $x $y]
      }
    }
  }

  set index $first
  while {$index < $count && [llength $samples] > 0} {
    set best -1
    set far -1
    for {set sample 0} {$sample < [llength $samples]} {incr sample} {
      lassign [lindex $samples $sample] x y
      set near inf
      foreach centre $::spare_centres {
        set near [expr {min($near, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$near > $far} {
        set far $near
        set best $sample
      }
    }
    lassign [lindex $samples $best] x y
    set samples [lreplace $samples $best $best]
    if {[spare_island $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock_net $enable_net 4.0]} {
      puts [format "spares: island %d at (%.1f, %.1f), %.1f um from the nearest" $index \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$far / $dbu}]]
      incr index
    }
  }
  puts "spares: $index islands, [expr {13 * $index}] cells"
  return $index
}

# centres of a grid over the core; an island whose centre falls on a macro goes to the nearest free row
proc spare_grid {columns rows} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {([$core xMin] + ($column + 0.5) * [$core dx] / double($columns)) / $dbu}] \
        [expr {([$core yMin] + ($row + 0.5) * [$core dy] / double($rows)) / $dbu}]]
    }
  }
  return $points
}

# Two points beside each row of cores, at the row's mid height on either side of the spine, and
# points evenly along the strip below the cores
proc spare_top_points {strip_count} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_core* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set points {}
  set lowest {}
  foreach y [lsort -integer [dict keys $rows]] {
    set cores [lsort -integer -index 0 [dict get $rows $y]]
    if {[llength $cores] != 2} {
      error "spares: a row of cores at $y holds [llength $cores] cores"
    }
    set west [lindex $cores 0 1]
    set east [lindex $cores 1 0]
    set middle [expr {($y + [lindex $cores 0 2]) / 2.0 / $dbu}]
    lappend points [list [expr {$west / double($dbu) + 6}] $middle] [list [expr {$east / double($dbu) - 6}] $middle]
    if {$lowest eq {}} {
      set lowest $y
    }
  }
  set core [$block getCoreArea]
  set strip_y [expr {([$core yMin] + $lowest) / 2.0 / $dbu}]
  for {set index 0} {$index < $strip_count} {incr index} {
    lappend points [list [expr {([$core xMin] + ($index + 0.5) * [$core dx] / double($strip_count)) / $dbu}] $strip_y]
  }
  return $points
}

# Each revision bit's pair of cells goes side by side in one row, west to east from bit 0, so that a
# metal change can join the bit to the other cell of its pair.
proc revision_cells {x_um y_um} {
  set block [ord::get_db_block]

  # the other cells that a metal change joins, kept out of repair as well
  if {[info exists ::env(KEEP_CELLS)]} {
    foreach name $::env(KEEP_CELLS) {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spares: no cell $name to keep"
      }
      $inst setDoNotTouch 1
    }
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {int(2.16 * $dbu)}]
  set pairs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst u_revision.u_high$bit]
    set low [$block findInst u_revision.u_low$bit]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "spares: revision bit $bit has no pair of cells"
    }
    lappend pairs $high $low
  }
  set width 0
  foreach inst $pairs {
    incr width [[$inst getMaster] getWidth]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - int($y_um * $dbu))}] $row]
  }
  foreach item [lsort -integer -index 0 $rows] {
    set row [lindex $item 1]
    set left [spare_row_fit $row [expr {int($x_um * $dbu)}] $width $margin]
    if {$left ne {}} {
      foreach inst $pairs {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
      }
      foreach inst $pairs {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$iterm getNet] setDoNotTouch 1
          }
        }
      }
      return
    }
  }
  error "spares: no room for the revision cells near ($x_um, $y_um)"
}

# the buffers of a clock tree whose output nets reach register clock pins, stopping at clock gates
proc spare_clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[spare_clock_leaves [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[string match SDFH* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

# Each spare flop's clock pin gets a small buffer of its own beside it, on the input net of the
# free-running leaf buffer nearest it, so that it is clocked with the registers around it.
proc spare_clock_join {pins roots} {
  set block [ord::get_db_block]
  set leaves {}
  foreach root $roots {
    lappend leaves {*}[spare_clock_leaves $root]
  }
  if {![llength $leaves]} {
    error "spares: the clock trees have no free-running leaf buffer"
  }
  foreach iterm $pins {
    set flop [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest {}
    set distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq {} || $length < $distance} {
        set nearest $leaf
        set distance $length
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clkbuf_[$flop getName]]
    set net [odb::dbNet_create $block clknet_[$flop getName]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  puts "spares: [llength $pins] spare flops each on a buffer beside the nearest free-running leaf"
}
