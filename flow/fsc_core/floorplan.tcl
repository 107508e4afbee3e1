source flow/common.tcl
source flow/scan.tcl

read_technology
read_timing_libraries
read_verilog $results/synth.v
link_design fsc_core
read_constraints
set_dont_use $dont_use

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros inside $wrapper"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set program_ram [find_macro u_program_ram]
set uniform_ram [find_macro u_uniform_ram]
lassign [macro_size $program_ram] program_width program_height
lassign [macro_size $uniform_ram] uniform_width uniform_height
set halo_x 2.16
set halo_y 1.08

# core size
# Utilisation counts cells, taps and macros over the core, as sign-off does. The flops are counted
# as the scan flops they become, and the taps by their pitch in each row. Sign-off judges the routed
# core, where the clock tree, hold cells and timing repair have added about 9% to the cell area of
# the scan netlist, so the outline is sized for that area.
set utilisation 0.48
set layout_growth 1.09
set tap_distance 25
set db [ord::get_db]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$layout_growth * $cell_area}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilisation)}]
set taps_per_row [expr {$side / (2.0 * $tap_distance) + 2}]
set tap_total [expr {$taps_per_row * $side / $row_height * $tap_area}]
set side [expr {sqrt(($cell_area + $macro_area + $tap_total) / $utilisation)}]

# the east edge must hold both RAMs with rows between them, which join their supply straps to the rails
set side [expr {max($side, $program_height + $uniform_height + 2 * $halo_y + 2.16)}]

set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# A faster grade keeps A0's core, so that its macros and pins land where A0's did and the top keeps
# its floorplan. Its cells then fill more of the same area.
if {[info exists ::env(CORE_OUTLINE)]} {
  lassign $::env(CORE_OUTLINE) core_width core_height
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: routed cells about %.1f um2, macros %.1f um2, taps about %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $tap_total $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Ports and their registers fill the west strip. The banks stand in a 2x2 group with the operand
# collector in the channel between the columns: the west column is mirrored so that every bank's
# pin edge faces the channel. The program RAM stands on the east edge with its pins facing west to
# the scheduler and decode, and the uniform RAM below it on the same edge.
proc snap_x {x} { expr {$::margin + floor(($x - $::margin) / $::site_width + 1e-6) * $::site_width} }

# The SRAMs' pins are M4 squares 0.012 um past each 0.048 um of macro height, so they meet the M4
# tracks (0.012 past each 0.048 um of the die) only where the macro's origin is a multiple of 0.048 um.
set m4_pitch 0.048
proc snap_y {y {direction floor}} {
  expr {[tcl::mathfunc::$direction [expr {$y / $::m4_pitch}]] * $::m4_pitch}
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

lassign [macro_size [find_macro u_bank0]] bank_width bank_height
set west_strip [expr {0.26 * $core_width}]
set channel [expr {0.20 * $core_width}]
set bank_west [snap_x [expr {$core_left + $west_strip}]]
set bank_east [snap_x [expr {$bank_west + $bank_width + $channel}]]
set bank_low [snap_y [expr {$core_bottom + ($core_height - 2 * $bank_height) / 2}]]
set bank_high [expr {$bank_low + $bank_height}]

place_macro -macro_name [find_macro u_bank0] -location [list $bank_west $bank_high] -orientation MY -exact
place_macro -macro_name [find_macro u_bank1] -location [list $bank_east $bank_high] -orientation R0 -exact
place_macro -macro_name [find_macro u_bank2] -location [list $bank_west $bank_low] -orientation MY -exact
place_macro -macro_name [find_macro u_bank3] -location [list $bank_east $bank_low] -orientation R0 -exact

place_macro -macro_name $program_ram \
  -location [list [snap_x [expr {$core_right - $program_width}]] [snap_y [expr {$core_top - $program_height}]]] \
  -orientation R0 -exact
place_macro -macro_name $uniform_ram \
  -location [list [snap_x [expr {$core_right - $uniform_width}]] [snap_y $core_bottom ceil]] -orientation R0 -exact

# every macro inside the core, clear of the others and fixed
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    $inst setPlacementStatus FIRM
  }
}
if {[llength $macros] != 6} {
  error "floorplan: [llength $macros] macros, 6 expected"
}
set core_box [[ord::get_db_block] getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$macro getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "floorplan: [$macro getName] overlaps [$other getName]"
    }
  }
}

# ports
# Every port is on M4 on the west edge, grouped by link from north to south with bit 0 at the south
# end of each bus. The clock sits near the middle of the edge.
set port_groups {
  {ctl_window ctl_status_clr sts_word sts_issue}
  {pload_valid pload_ready pload_data}
  {disp_valid disp_ready disp_data}
  {clk rst_n}
  {texret_valid texret_ready texret_data}
  {texreq_valid texreq_ready texreq_data}
  {color_valid color_ready color_data}
  {scan_en test_mode scan_in scan_out}
}
set ordered {}
foreach group $port_groups {
  foreach name $group {
    set bits [lmap port [get_ports -quiet [list $name "$name\[*\]"]] { get_full_name $port }]
    set bits [lsort -unique -dictionary -decreasing $bits]
    if {![llength $bits]} {
      error "floorplan: no port $name"
    }
    lappend ordered {*}$bits
  }
  lappend ordered {}
}
set port_count [llength [get_ports *]]
set named [llength [lsearch -all -inline -not $ordered {}]]
if {$named != $port_count} {
  error "floorplan: $named of $port_count ports have a place on the edge"
}
set slots [llength $ordered]
set pitch [expr {floor(($core_height - 2.0) / $slots / 0.048) * 0.048}]
set y [expr {$core_bottom + $core_height / 2 + ($slots - 1) * $pitch / 2}]
foreach name $ordered {
  if {$name ne {}} {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.096 0.024} -force_to_die_boundary
  }
  set y [expr {$y - $pitch}]
}

scan_swap_flops

# taps, with rows cut clear of the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

report_design_area
save_stage 1_floorplan
