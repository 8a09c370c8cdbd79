source flow/kit.tcl
set_thread_count $threads
read_db $result_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 up and TopMetal2 across over the whole core, Metal1 rails, and a ring fed by the core supply pads.
# Nothing on Metal2 to Metal5 over the cells but the via stacks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run up on Metal4. Metal5 straps cross them and rise to the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD JOINS
# The kit's pads take the core supply from the top: pdngen joins the ring to the east and west pads only.
# Each north and south supply pad gets three 10 um straps here: TopMetal2 from the outer VDD ring onto a
# VDD pad's pin, and TopMetal1 from the inner VSS ring, across the VDD ring, onto a VSS pad's band.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ring_via ""
foreach via [$block getVias] {
  if {[string match via6_7_10000_10000_* [$via getName]]} {
    set ring_via $via
  }
}
if {$ring_via eq ""} {
  error "pdn: no 10 um TopVia2 array for the pad joins"
}

proc ring_edge {net side} {
  # The ring's north or south side of the net: {y_low y_high}
  global core
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {($side eq "north" && [$box yMin] > [$core yMax]) || ($side eq "south" && [$box yMax] < [$core yMin])} {
        return [list [$box yMin] [$box yMax]]
      }
    }
  }
  error "pdn: no $side ring side on [$net getName]"
}

proc crosses_net {net layer x1 y1 x2 y2} {
  # Whether a shape of the net on the layer comes within 2 um of the box
  set space 2000
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box xMin] < $x2 + $space && [$box xMax] > $x1 - $space && [$box yMin] < $y2 + $space && [$box yMax] > $y1 - $space} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set pad [$inst getBBox]
  if {[$pad yMin] > [$core yMax]} {
    set side north
  } elseif {[$pad yMax] < [$core yMin]} {
    set side south
  } else {
    continue
  }
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  lassign [ring_edge $net $side] ring_low ring_high
  set ring_middle [expr {($ring_low + $ring_high) / 2}]
  # Pad pins counted from the pad's core edge: VDD on TopMetal2 23.5 to 38.5 um in, VSS on TopMetal1 2 to 20 um in
  set reach [expr {int(($master eq "sg13g2_IOPadVdd" ? 30.0 : 10.0) * $unit)}]
  set pad_end [expr {$side eq "north" ? [$pad yMin] + $reach : [$pad yMax] - $reach}]
  set layer [$tech findLayer [expr {$master eq "sg13g2_IOPadVdd" ? "TopMetal2" : "TopMetal1"}]]
  set swire [odb::dbSWire_create $net ROUTED]
  set other [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VSS" : "VDD"}]]
  foreach offset {20 40 60} {
    set x [expr {[$pad xMin] + $offset * $unit}]
    set half [expr {5 * $unit}]
    set y_low [expr {min($pad_end, $ring_middle - $half)}]
    set y_high [expr {max($pad_end, $ring_middle + $half)}]
    # A core strap of the other net may run through the pad's span on the same layer: leave that one out
    if {[crosses_net $other $layer [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high]} {
      puts "pdn: no [$net getName] join at [expr {$x / double($unit)}] um over [$inst getName], a [$other getName] strap is there"
      continue
    }
    odb::dbSBox_create $swire $layer [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high STRIPE
    # A core strap of the net may end on the ring here with its own via array. Two arrays 0.4 um apart
    # merge into cuts that break TV2.a and TV2.b, so the join then takes none.
    set joined 0
    foreach strap [$net getSWires] {
      foreach box [$strap getWires] {
        if {[$box isVia] && [$box xMin] < $x + $half && [$box xMax] > $x - $half &&
            [$box yMin] < $ring_middle + $half && [$box yMax] > $ring_middle - $half} {
          set joined 1
        }
      }
    }
    if {$master eq "sg13g2_IOPadVss" && !$joined} {
      odb::dbSBox_create $swire $ring_via $x $ring_middle STRIPE
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
