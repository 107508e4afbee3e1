source flow/common.tcl
source flow/scan.tcl

read_technology
read_timing_libraries
read_verilog $results/synth.v
link_design fsc_top
read_constraints
set_dont_use $dont_use

# die
# Two columns of four cores beside the spine, row 0 at the bottom above the south strip. Core
# origins sit on a 2.16 um grid in y, where rows (0.27 um) and M4 tracks (0.048 um) meet, so that
# the cores' M4 pins lie on the top's tracks, and on a 0.432 um grid in x for sites and M5 tracks.
set cores {}
for {set index 0} {$index < 8} {incr index} {
  set inst [[ord::get_db_block] findInst u_core$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fsc_core"} {
    error "floorplan: no hard core u_core$index"
  }
  lappend cores $inst
}
set core_master [[lindex $cores 0] getMaster]
set core_width [ord::dbu_to_microns [$core_master getWidth]]
set core_height [ord::dbu_to_microns [$core_master getHeight]]

set y_grid 2.16
set x_grid 0.432
set strip 10.8
set channel [expr {ceil(($core_height + 9.8) / $y_grid) * $y_grid - $core_height}]
set spine [expr {ceil(($core_width + 36.0) / $x_grid) * $x_grid - $core_width}]
if {$channel > 12.0 || $strip > 12.0 || $spine < 30.0 || $spine > 40.0} {
  error "floorplan: channel $channel, strip $strip or spine $spine um out of range"
}
set die_width [expr {2 * $core_width + $spine}]
set die_height [expr {$strip + 4 * $core_height + 3 * $channel}]
puts [format "floorplan: cores %.3f x %.3f um, spine %.3f um, channels %.3f um, strip %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $spine $channel $strip $die_width $die_height]

# The cores reach the die's edges, and the rows do too but for one row height along the south edge:
# a rail on the die's edge gets no vias up to the straps, which left the strip's lowest ground rail fed
# from a few points only (8.6% static drop).
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $row_height $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# cores
# The west column is mirrored so that every core's pin edge faces the spine.
set east_x [expr {$core_width + $spine}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$strip + $row * ($core_height + $channel)}]
  place_macro -macro_name u_core[expr {2 * $row}] -location [list 0 $y] -orientation MY -exact
  place_macro -macro_name u_core[expr {2 * $row + 1}] -location [list $east_x $y] -orientation R0 -exact
}
foreach core $cores {
  $core setPlacementStatus FIRM
}

# south pins
# West to east in the order of the interface document, bit 0 at the west end of each bus, on M5.
# The clock takes the middle of the edge, where its trunk starts up the spine.
set port_groups {
  {texret_valid texret_data texret_credit}
  {texreq_valid texreq_ready texreq_data}
  {disp_valid disp_ready disp_data}
  {pload_valid pload_ready pload_data}
  {color_valid color_ready color_data}
  {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
  {rst_n pclk presetn scan_en test_mode}
  {scan_in scan_out}
}
set ordered {}
foreach group $port_groups {
  foreach name $group {
    set bits [lmap port [get_ports -quiet [list $name "$name\[*\]"]] { get_full_name $port }]
    set bits [lsort -unique -dictionary -increasing $bits]
    if {![llength $bits]} {
      error "floorplan: no port $name"
    }
    lappend ordered {*}$bits
  }
  lappend ordered {}
}
set named [llength [lsearch -all -inline -not $ordered {}]]
if {$named + 1 != [llength [get_ports *]]} {
  error "floorplan: [expr {$named + 1}] of [llength [get_ports *]] ports have a place on the edge"
}
set slots [expr {[llength $ordered] + 1}]
set pitch [expr {floor(($die_width - 4.0) / $slots / 0.048) * 0.048}]
set middle [expr {$slots / 2}]
set ordered [linsert $ordered $middle clk]
set x [expr {$die_width / 2 - $middle * $pitch}]
foreach name $ordered {
  if {$name ne {}} {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.096} -force_to_die_boundary
  }
  set x [expr {$x + $pitch}]
}

scan_swap_flops

# taps, with rows cut clear of the cores
set halo_x 1.08
set halo_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

report_design_area
save_stage 1_floorplan
