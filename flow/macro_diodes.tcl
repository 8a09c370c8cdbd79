# Antenna diodes at the SRAMs' edges
#
# The SRAMs' abstracts give antenna figures, but the macro's own metal and gates lie inside it, where
# check_antennas and repair_antennas do not see them, and an SRAM output's driver joins its net only on
# Metal2 at the macro's edge. On the GDS, with the macro's metal and gates counted and a driver or diode
# counted only from the metal that joins it, an SRAM input's ratio can pass the limit of 200 while the
# database's check passes. Every SRAM input therefore gets an antenna diode beside its pin, and every
# standard-cell input that an SRAM output drives gets one beside its cell, so that the diode joins the
# gate's metal on the lowest layers whatever the router does with the rest of the net.
#
# macro_diodes adds the diodes that are missing and returns a dict of the new instances by name. A pin counts
# as served when a diode on its net stands within macro_diode_reach of it. The new diodes stand where they
# belong but on no legal site: the caller legalizes them (detailed_placement) and joins their supply pins
# (global_connect). Run ahead of the route stage's global route, after the ECO's repairs, and in each of the
# ECO's repair rounds on the routed wires, whose delay cells and sizing can put a new net on a macro pin.

proc macro_diode_near {net x y reach} {
  # Whether a diode on the net stands within reach of the point (database units)
  global antenna_diode
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc macro_diode_add {block net x y tag} {
  # A diode on the net with its centre at the point, unlegalized
  global antenna_diode macro_diode_count
  set master [[ord::get_db] findMaster $antenna_diode]
  set width [$master getWidth]
  set height [$master getHeight]
  while {[$block findInst "macro_diode_$macro_diode_count"] ne "NULL"} {
    incr macro_diode_count
  }
  set name "macro_diode_$macro_diode_count"
  incr macro_diode_count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  return $inst
}

proc macro_diodes {tag} {
  global antenna_diode macro_diode_reach sram_halo row_height macro_diode_count
  if {![info exists macro_diode_count]} {
    set macro_diode_count 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($macro_diode_reach * $dbu)}]
  # Just past the macro's halo, in the first row outside it
  set step [expr {int(($sram_halo + $row_height / 2 + 0.5) * $dbu)}]
  set added [dict create]
  set inputs 0
  set sinks 0
  set served 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        incr inputs
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[macro_diode_near $net $x $y $reach]} {
          incr served
          continue
        }
        # Outward from the edge that holds the pin
        if {$y - [$macro yMin] < [$macro yMax] - $y} {
          set y [expr {[$macro yMin] - $step}]
        } else {
          set y [expr {[$macro yMax] + $step}]
        }
        set diode [macro_diode_add $block $net $x $y $tag]
        dict set added [$diode getName] $diode
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          if {$load eq $inst || ![$sink isInputSignal]} continue
          set load_master [$load getMaster]
          if {[$load_master getName] eq $antenna_diode || [$load_master isBlock] || [$load_master isPad]} continue
          incr sinks
          set box [$sink getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[macro_diode_near $net $x $y $reach]} {
            incr served
            continue
          }
          set diode [macro_diode_add $block $net $x $y $tag]
          dict set added [$diode getName] $diode
        }
      }
    }
  }
  puts "macro diodes ($tag): $inputs macro inputs, $sinks gate inputs driven by macros, $served served,\
    [dict size $added] diodes added"
  return $added
}
