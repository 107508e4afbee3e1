source flow/layout_view.tcl

# The ECO's cells are those of the B0 core whose names the A0 core's DEF lacks. The ECO's own cell list
# would miss the flag's pin buffer and the repairs of the ECO route.
set start_cells {}
set start [open $::env(START_DEF)]
set listing 0
while {[gets $start line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set listing 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$listing && [regexp {^\s*- (\S+)} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $start

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill is redone around the new cells, so new fill and decap cells are left out. Each cell also gets a
# label of fixed size as its mark, because a cell is a pixel or two at the documents' size.
set marked 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  gui::highlight_inst [$inst getName] 4
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -color red -size 16 \u25cf
  incr marked
}
puts "eco picture: $marked cells marked"

# cells and macros, without wires and fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 0.2 $::env(IMAGE)
