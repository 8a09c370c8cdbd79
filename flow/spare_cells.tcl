# SPARE CELLS
# Made here, after the scan chains were stitched at global placement, so that no chain takes a spare flop.
# They go on legal sites in the row's orientation and are FIRM: every later legalization moves the other
# cells round them, so each group stays on its grid point. Places are in database units.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# SRAM KEEP-OUTS
# Each macro's box grown by its own halo and the clearance
set clearance [expr {round($spare_clearance * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin] - $clearance}] \
    [expr {[$box yMin] - [$halo yMin] - $clearance}] [expr {[$box xMax] + [$halo xMax] + $clearance}] \
    [expr {[$box yMax] + [$halo yMax] + $clearance}]]
}

proc in_keepout {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Each cell goes at the group's cursor, which moves east and wraps to the next row up at the row width.
# The group's extent grows with it.
proc place_spare {name master} {
  global cursor extent db dbu row_orients site spare_row_width
  lassign $cursor x y offset
  set width [[$db findMaster $master] getWidth]
  if {$offset > 0 && $offset + $width > $spare_row_width * $dbu} {
    set y [expr {$y + [$site getHeight]}]
    set offset 0
  }
  set location [list [expr {double($x + $offset) / $dbu}] [expr {double($y) / $dbu}]]
  place_inst -name $name -cell $master -location $location -orientation [dict get $row_orients $y] -status FIRM
  set cursor [list $x $y [expr {$offset + $width}]]
  lassign $extent x_max y_max
  set extent [list [expr {max($x_max, $x + $offset + $width)}] [expr {max($y_max, $y + [$site getHeight])}]]
}

# ROOM FOR WIRES
# The 1.2 metal change drew most of its spares from the groups round the register file and the alignment
# unit, where the routing rounds found spare pins blocked by the neighbours' wires and routed held nets
# again for room (design review, rows E6 and E7). A group with spare_room_registers or more of those units'
# registers within spare_room_distance of its point (Manhattan, at global placement) gets a placement
# blockage round it, spare_room_width wide at its ends and one row high above and below, so that no logic
# cell and its pins stand beside its spares.
set room_points {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.(u_registers|u_alignment)\.} [$inst getName]] && [is_register $inst]} {
    lappend room_points [$inst getLocation]
  }
}

proc needs_room {x y} {
  global room_points spare_room_distance spare_room_registers dbu
  set reach [expr {$spare_room_distance * $dbu}]
  set count 0
  foreach point $room_points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      incr count
    }
  }
  return [expr {$count >= $spare_room_registers}]
}

# GROUPS
# Grid rows count from the south and columns from the west. A new tie cell is placed ahead of the inputs
# that it holds, every spare_tie_fanout inputs.
lassign $spare_tie tie_master tie_pin
set tie_kind [regsub {^sg13g2_} $tie_master {}]
set report [open $result_dir/reports/spare_cells.txt w]
puts $report "group          x_um      y_um  room"
set groups 0
set room_groups 0
set skipped 0
set tie_nets {}

for {set row 0} {$row < $spare_grid} {incr row} {
  for {set column 0} {$column < $spare_grid} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_grid}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid}]
    if {[in_keepout $x $y]} {
      incr skipped
      continue
    }
    # Snapped to the sites and rows
    set x [expr {[$core xMin] + int(($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    set y [expr {[$core yMin] + int(($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    set group spare_r${row}_c${column}
    set cursor [list $x $y 0]
    set extent [list $x $y]
    set ties 0
    set held $spare_tie_fanout
    foreach {master count} $spare_cells {
      set kind [regsub {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} $master {\1}]
      set inputs {}
      foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$mterm getName]
        }
      }
      for {set index 0} {$index < $count} {incr index} {
        set name ${group}_${kind}_$index
        place_spare $name $master
        foreach input $inputs {
          if {$held == $spare_tie_fanout} {
            set tie ${group}_${tie_kind}_$ties
            place_spare $tie $tie_master
            set net [odb::dbNet_create $block ${group}_tie_$ties]
            [[$block findInst $tie] findITerm $tie_pin] connect $net
            lappend tie_nets [$net getName]
            incr ties
            set held 0
          }
          [[$block findInst $name] findITerm $input] connect $net
          incr held
        }
      }
    }
    set room no
    if {[needs_room $x $y]} {
      lassign $extent x_max y_max
      set side [expr {round($spare_room_width * $dbu)}]
      set height [$site getHeight]
      set west [expr {$x - $side}]
      set east [expr {$x_max + $side}]
      odb::dbBlockage_create $block $west $y $x $y_max
      odb::dbBlockage_create $block $x_max $y $east $y_max
      odb::dbBlockage_create $block $west [expr {$y - $height}] $east $y
      odb::dbBlockage_create $block $west $y_max $east [expr {$y_max + $height}]
      set room yes
      incr room_groups
    }
    puts $report [format "%-12s %8.2f  %8.2f  %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $room]
    incr groups
  }
}
close $report

# DONT_TOUCH
# On the gates, the ties and the tie nets, so that no repair sizes, buffers or removes them. The flops stay
# free, because a dont_touch flop stops the tree builder (ODB-0370). No repair reaches them either: their
# clock pins are tied, not on a clock net, and their outputs are open.
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set gates {}
set area 0.0
set cells 0
foreach cell [get_cells spare_*] {
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  incr cells
  if {[get_full_name $cell] ni $registers} {
    lappend gates $cell
  }
}
# Supplies first: global_connect leaves the pins of a dont_touch cell alone, and sign-off's grid check
# found all 1,980 spare supply pins on no net in the 1.1 clean build
global_connect
set_dont_touch $gates
set_dont_touch [get_nets $tie_nets]
puts [format "spare_cells: %d groups of %d cells, %d cells in all, %.1f um2; %d grid points on the SRAMs skipped; %d groups with room for wires" \
  $groups [expr {$cells / $groups}] $cells $area $skipped $room_groups]
