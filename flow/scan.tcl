# full scan by database edits: the router has no scan insertion of its own for this kit

# DFFHQNxN becomes SDFHxN of the same threshold; both have QN only, so data polarity is unchanged
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable

    # until the chains are stitched each flop shifts into itself, which keeps SI timed and local
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_QN"]
    }
    [$flop findITerm SI] connect [$output getNet]
    incr count
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

proc scan_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cut the flops into bands of equal count from south to north, then run each band as a serpentine
# of rows about stripe_um high, west to east and back, so that every chain starts and ends at the west edge
proc scan_order {flops bands stripe_um} {
  set placed {}
  foreach inst $flops {
    lappend placed [list {*}[scan_location $inst] $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set stripe [expr {int($stripe_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set chains {}
  set total [llength $placed]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    set members [lrange $placed $first $last]
    set bottom [lindex $members 0 1]
    set top [lindex $members end 1]
    set rows [expr {max(2, 2 * int(ceil(double($top - $bottom + 1) / (2 * $stripe))))}]
    set height [expr {double($top - $bottom + 1) / $rows}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set in_row {}
      foreach item $members {
        if {int(([lindex $item 1] - $bottom) / $height) == $row} {
          lappend in_row $item
        }
      }
      set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $direction -index 0 $in_row] {
        lappend order [lindex $item 2]
      }
    }
    lappend chains $order
  }
  return $chains
}

# wire one chain: scan_in port, then each element's scan input and scan output, then the scan_out port;
# an element is {instance input_pin output_pin}
proc scan_connect {scan_in elements scan_out} {
  set block [ord::get_db_block]
  set previous [scan_port_net $scan_in]
  foreach element $elements {
    lassign $element inst input output
    [$inst findITerm $input] connect $previous
    set iterm [$inst findITerm $output]
    set previous [$iterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [regsub -all {[][\\]} "[$inst getName]_$output" _]]
      $iterm connect $previous
    }
  }

  # the port was tied low in the netlist
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}

# the scan flops, of one clock if one is named
proc scan_flops {{clock {}}} {
  set block [ord::get_db_block]
  if {$clock eq {}} {
    set insts [$block getInsts]
  } else {
    set insts [lmap cell [all_registers -clock $clock -cells] { $block findInst [get_full_name $cell] }]
  }
  set flops {}
  foreach inst $insts {
    if {$inst eq "NULL"} {
      error "scan: a register of $clock is missing from the database"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# a chain must not end on the first flop of a synchronizer, whose output may be metastable
proc scan_end_clear {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match {*.stage1*} [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of the chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set flops [linsert [lreplace $flops $index $index] end [lindex $flops $index]]
  }
  return $flops
}

proc scan_report {file chains} {
  set out [open $file w]
  set index 0
  foreach chain $chains {
    puts $out "chain $index: [llength $chain] flops"
    foreach inst $chain {
      puts $out "  [$inst getName] [scan_location $inst]"
    }
    incr index
  }
  close $out
}
