# the cores' timing views beside the cells of each corner
set core_views [dict create slow $::env(CORE_LIB) fast $::env(CORE_FAST_LIB)]

proc read_top_corner_libraries {} {
  define_corners {*}[dict keys $::corners]
  dict for {name kit_corner} $::corners {
    foreach lib [cell_libraries $kit_corner] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name [dict get $::core_views $name]
  }
}

proc load_top_stage {name} {
  read_top_corner_libraries
  read_db $::results/$name.odb
  read_top_constraints
  set_layout_parasitics
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
  }
}

# As read_constraints, but an input that nothing reads may stay unconstrained: behind the tree its
# delay names a register as reference, and check_setup then lists the port as an open end.
proc read_top_constraints {} {
  tee -variable sdc_text [list read_sdc $::sdc_file]
  foreach line [split $sdc_text "\n"] {
    if {[regexp {STA-(0366|0367|0368|0369|0370|0371|0471)|not found|does nothing} $line]} {
      error "constraints: $line"
    }
  }
  tee -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay}
  set kind {}
  set open {}
  foreach line [split $setup_text "\n"] {
    if {[regexp {There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
      set kind $what
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set port [[ord::get_db_block] findBTerm $name]
      set unread [expr {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
                        ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])}]
      if {$kind ne "unconstrained endpoints" || !$unread} {
        lappend open "$kind: $name"
      }
    }
  }
  if {[llength $open]} {
    error "constraints: [join $open {, }]"
  }
}

# As repair_limits, with the top's reading of the constraints. At the top test_mode, which holds the
# synchronized resets released, is held by case analysis as well, so its tree is released too.
proc repair_top_limits {margin} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $margin -cap_margin $margin
  read_top_constraints
}

# hold repair; the layout settings may give the router's own form of it
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# South pins from west to east, in the order of the interface document. The clock is left out: it
# takes the middle of the edge, where its trunk starts.
set south_pin_groups {
  {texret_valid texret_data texret_credit}
  {texreq_valid texreq_ready texreq_data}
  {disp_valid disp_ready disp_data}
  {pload_valid pload_ready pload_data}
  {color_valid color_ready color_data}
  {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
  {rst_n pclk presetn scan_en test_mode}
  {scan_in scan_out}
}

# the layout against the specification's floorplan; every miss is listed before the stage stops
proc check_floorplan {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults {}

  # cores: west column mirrored, east column upright, rows bottom up, pins on the top's M4 tracks
  set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$m4 getGridY]
  set first_track [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $first_track}]
  set rows {}
  for {set row 0} {$row < 4} {incr row} {
    set west [$block findInst u_core[expr {2 * $row}]]
    set east [$block findInst u_core[expr {2 * $row + 1}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "row $row: cores are [$west getOrient] and [$east getOrient], not MY and R0"
    }
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
      lappend faults "row $row: the two cores stand at different heights"
    }
    lappend rows [list [[$west getBBox] yMin] [[$west getBBox] yMax]]
    foreach core [list $west $east] spine_edge [list [[$west getBBox] xMax] [[$east getBBox] xMin]] {
      set off_edge 0
      set off_track 0
      foreach iterm [$core getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box xMin] > $spine_edge || [$box xMax] < $spine_edge} {
          incr off_edge
        }
        if {([$box yCenter] - $first_track) % $track_pitch != 0} {
          incr off_track
        }
      }
      if {$off_edge || $off_track} {
        lappend faults "[$core getName]: $off_edge pins off the spine edge, $off_track off the M4 tracks"
      }
    }
  }
  set strip [um [lindex $rows 0 0]]
  if {$strip > 12.0} {
    lappend faults "south strip [format %.3f $strip] um high, over 12 um"
  }
  for {set row 1} {$row < 4} {incr row} {
    set channel [um [expr {[lindex $rows $row 0] - [lindex $rows [expr {$row - 1}] 1]}]]
    if {$channel <= 0 || $channel > 12.0} {
      lappend faults "channel below row $row is [format %.3f $channel] um"
    }
  }
  set spine [um [expr {[[[$block findInst u_core1] getBBox] xMin] - [[[$block findInst u_core0] getBBox] xMax]}]]
  if {$spine < 30.0 || $spine > 40.0} {
    lappend faults "spine [format %.3f $spine] um wide"
  }

  # south pins: on the edge, bit 0 west, buses in order, the clock in the middle
  set last_x -1
  set last_name {}
  foreach group $::south_pin_groups {
    foreach name $group {
      set bits [lmap port [get_ports -quiet [list $name "$name\[*\]"]] { get_full_name $port }]
      foreach bit [lsort -unique -dictionary -increasing $bits] {
        set box [[$block findBTerm $bit] getBBox]
        if {[$box yMin] != [$die yMin]} {
          lappend faults "$bit is not on the south edge"
        }
        if {[$box xMin] <= $last_x} {
          lappend faults "$bit lies west of $last_name"
        }
        set last_x [$box xMin]
        set last_name $bit
      }
    }
  }
  set clock_box [[$block findBTerm clk] getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs([$clock_box xCenter] - $middle) > 2000} {
    lappend faults "clk is [format %.1f [um [expr {[$clock_box xCenter] - $middle}]]] um from the middle of the edge"
  }

  # links: every signal pin of a core meets registers of its own row's stage, and the shared buses of
  # a row come from one register each. Pins held constant have no timed path and are only counted.
  set untimed {}
  for {set core 0} {$core < 8} {incr core} {
    set row [expr {$core / 2}]
    set strangers 0
    set unlinked 0
    foreach iterm [[$block findInst u_core$core] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || [regexp {^(clk|scan_|test_mode)} $pin]} {
        continue
      }
      set registers [link_registers $iterm]
      if {![llength $registers]} {
        incr unlinked
      }
      foreach register $registers {
        if {![string match "u_row$row.*" $register]} {
          incr strangers
        }
      }
    }
    if {$strangers} {
      lappend faults "u_core$core: $strangers link ends outside u_row$row"
    }
    lappend untimed $unlinked
  }
  for {set row 0} {$row < 4} {incr row} {
    set west [$block findInst u_core[expr {2 * $row}]]
    set east [$block findInst u_core[expr {2 * $row + 1}]]
    set split 0
    foreach iterm [$west getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(disp_data|pload_data|texret_data)\[} $pin]} {
        if {[link_registers $iterm] ne [link_registers [$east findITerm $pin]]} {
          incr split
        }
      }
    }
    if {$split} {
      lappend faults "row $row: $split bits of the shared buses come from different registers"
    }
  }

  foreach fault $faults {
    puts "floorplan: $fault"
  }
  if {[llength $faults]} {
    error "floorplan: [llength $faults] departures from the specification"
  }
  puts "floorplan: cores, channels, strip, spine, south pins and row links as specified;\
    core pins without a timed path: [join $untimed { }]"
}

# the registers at the top's end of the paths through a core pin
proc link_registers {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set found {}
  foreach path [find_timing_paths -through $pin -group_path_count 64 -endpoint_path_count 1] {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [get_full_name [get_cells -of_objects $end]]
      if {$name ne [$inst getName]} {
        lappend found $name
      }
    }
  }
  lsort -unique $found
}

# clocks

# arrival of the rising clk edge at a pin, midway between early and late, at one corner
proc edge_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2}
}

proc average_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [edge_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# The core's view gives the clock tree inside it as the earliest and latest arrival at its registers;
# the port registers sit between the two, so the middle of the rising tables, at the pin's slew,
# stands for them.
proc core_view_latency {corner slew} {
  set in [open [dict get $::core_views $corner]]
  set text [read $in]
  close $in
  set latency 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\)[^"]*values\("([^"]+)"} [string range $text $at end] -> template values]} {
      error "clocks: no $kind in the $corner view of the core"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]+)"} [string range $text $at end] -> index]} {
      error "clocks: no index of $template in the $corner view of the core"
    }
    set index [split $index ,]
    set values [split $values ,]
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      if {$slew <= [lindex $index [expr {$i + 1}]]} {
        set at $i
        break
      }
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    set latency [expr {$latency + ($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) / 2}]
  }
  return $latency
}

# register clock pins of clk by place in the clock plan: u_row0 to u_row3, and the strip for the rest
proc clock_groups {} {
  set groups [dict create row0 {} row1 {} row2 {} row3 {} strip {}]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^u_core} $inst]} {
      continue
    }
    if {[regexp {^u_row([0-3])\.} $inst -> row]} {
      dict lappend groups row$row $pin
    } else {
      dict lappend groups strip $pin
    }
  }
  return $groups
}

# where the core port registers of each row are clocked, from the core pins' arrival and the view
proc core_register_arrival {row corner} {
  set sum 0.0
  foreach core [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    set pin [get_pins u_core$core/clk]
    set slew [get_property $pin slew_max_rise]
    set sum [expr {$sum + [edge_arrival $pin $corner] + [core_view_latency $corner $slew]}]
  }
  expr {$sum / 2}
}

# one line a group and corner: the mean arrival of its registers, their spread, and for a row its
# offset from the port registers of its cores
proc report_clock_plan {file} {
  set out [open $file w]
  set groups [clock_groups]
  foreach corner [dict keys $::corners] {
    set all {}
    dict for {group pins} $groups {
      set arrivals [lsort -real [lmap pin $pins { edge_arrival $pin $corner }]]
      lappend all {*}$arrivals
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set line [format "%s %s registers %d mean %.1f min %.1f max %.1f" $corner $group [llength $arrivals] \
        $mean [lindex $arrivals 0] [lindex $arrivals end]]
      if {[regexp {row([0-3])} $group -> row]} {
        set target [core_register_arrival $row $corner]
        append line [format " cores %.1f offset %.1f" $target [expr {$mean - $target}]]
      }
      puts $out $line
      puts "clocks: $line"
    }
    set line [format "%s all registers %d mean %.1f" $corner [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    puts $out $line
    puts "clocks: $line"
  }
  close $out
}
