# Registers at the chip's ports, found from the pads through at most three logic levels (buffers and delay
# cells pass freely). Used by scan stitching, the clock tree and its offset report.
proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "no pad $pad"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pad/$pin is on no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" || [string match sg13g2_dfr* [[$inst getMaster] getName]]}]
}

# Backwards from nets to the registers whose Q reaches them, or forwards to the registers whose D they reach.
# The scan-out muxes' chain inputs are not followed: chain ends are no port registers.
proc cone_registers {nets direction} {
  set found {}
  set seen {}
  set front [lmap net $nets {list $net 0}]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth
      if {[$net getName] in $seen} continue
      lappend seen [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isPad] || [$master isBlock]} continue
        if {$direction eq "back" && ![$iterm isOutputSignal]} continue
        if {$direction eq "forward" && [$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
          if {$direction eq "back" || [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        set passes [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
        set level [expr {$passes ? $depth : $depth + 1}]
        if {$level > 3} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {($direction eq "back") == [$other isOutputSignal]} continue
          if {[string match scan_out_mux_* [$inst getName]] && [[$other getMTerm] getName] ne "A0"} continue
          lappend next [list [$other getNet] $level]
        }
      }
    }
    set front $next
  }
  return [lsort -command by_name [lsort -unique $found]]
}

# Instances in name order: a list of OpenDB handles sorts by address, which changes from run to run
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# {sdram {...} line_output {...} line_input {...}}: SDRAM pad registers (Q to an sd_* pad or D from sd_dq),
# line output registers (Q to a lout_* pad) and line input registers (D from a lin_* pad)
proc port_register_groups {} {
  set sdram_out {}
  set sdram_in {}
  set line_out {}
  set line_in {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isPad]} continue
    set nets {}
    foreach pin {c2p c2p_en p2c} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    if {[string match u_pad_sd_* $name] && $name ne "u_pad_sd_clk"} {
      foreach pin {c2p c2p_en} {
        if {[dict exists $nets $pin]} {
          lappend sdram_out [dict get $nets $pin]
        }
      }
      if {[dict exists $nets p2c]} {
        lappend sdram_in [dict get $nets p2c]
      }
    } elseif {[string match u_pad_lout_* $name] && $name ne "u_pad_lout_clk"} {
      lappend line_out [dict get $nets c2p]
    } elseif {[string match u_pad_lin_* $name] && $name ne "u_pad_lin_clk"} {
      lappend line_in [dict get $nets p2c]
    }
  }
  return [dict create \
    sdram [lsort -unique -command by_name [concat [cone_registers $sdram_out back] [cone_registers $sdram_in forward]]] \
    line_output [cone_registers $line_out back] \
    line_input [cone_registers $line_in forward]]
}

# {register pins}: each port register with the core-side pad pins that it meets. The sd_dq pads carry the
# write data, enable and read capture registers; synthesis merged the 16 enables into one register.
proc port_register_pads {} {
  set found [dict create]
  foreach inst [lsort -command by_name [[ord::get_db_block] getInsts]] {
    set name [$inst getName]
    if {![[$inst getMaster] isPad]} continue
    if {![regexp {^u_pad_(sd|lout|lin)_} $name] || $name in {u_pad_sd_clk u_pad_lout_clk u_pad_lin_clk}} continue
    foreach {pin direction} {c2p back c2p_en back p2c forward} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {$pin eq "p2c" && ![regexp {^u_pad_(sd_dq|lin)_} $name]} continue
      foreach register [cone_registers [list [$iterm getNet]] $direction] {
        dict lappend found $register $iterm
      }
    }
  }
  return $found
}

# The port registers that serve one pad alone, in name order
proc single_pad_registers {} {
  set found {}
  dict for {register pins} [port_register_pads] {
    if {[llength [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]] == 1} {
      lappend found $register
    }
  }
  return [lsort -command by_name $found]
}

# Each port register of one pad goes beside that pad's core-side pin, inside the core, the registers of
# one pad one behind the other away from the edge. A register that synthesis merged for several pads (the
# sd_dq enable for 16, the sd_dqm pair at both ends of the east side) stays where global placement
# balanced it between them.
proc place_port_registers {inset} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {int($inset * $dbu)}]
  set gap [expr {int(2.0 * $dbu)}]
  set depth [dict create]
  set placed {}
  dict for {register pins} [port_register_pads] {
    set pads [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
    if {[llength $pads] > 1} {
      puts "place: [$register getName] serves [llength $pads] pads and stays where global placement put it"
      continue
    }
    lassign [[lindex $pins 0] getAvgXY] status x y
    set place [lindex $pads 0]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set distances [dict create north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                     east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set key "$side [expr {$side in {north south} ? $x / (10 * $dbu) : $y / (10 * $dbu)}]"
    set index [expr {[dict exists $depth $key] ? [dict get $depth $key] : 0}]
    dict set depth $key [expr {$index + 1}]
    switch $side {
      north {set x [expr {$x - $width / 2}]; set y [expr {[$core yMax] - $inset - ($index + 1) * $height}]}
      south {set x [expr {$x - $width / 2}]; set y [expr {[$core yMin] + $inset + $index * $height}]}
      east {set x [expr {[$core xMax] - $inset - ($index + 1) * ($width + $gap)}]; set y [expr {$y - $height / 2}]}
      west {set x [expr {[$core xMin] + $inset + $index * ($width + $gap)}]; set y [expr {$y - $height / 2}]}
    }
    lassign [clear_of_macros $x $y $width $height $side] x y
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    lappend placed $register
    puts [format "place: %s beside %s (%s side) at %.1f %.1f" [$register getName] $place $side \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # The gates between an output register and its pad go with it
    set pin [lindex $pins 0]
    if {[[$pin getMTerm] getName] ne "p2c"} {
      foreach cell [pad_path_cells [$pin getNet] 0] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        puts "place: [$cell getName] moved with [$register getName]"
      }
    }
  }
  return $placed
}

# A spot that falls on an SRAM or its halo moves along the pad's side to the nearer end of the macro, ties to
# the south or west end. The SRAMs on the east and west sides stand flush with the core's edge, so a pad that
# faces one has no rows beside it; left on the macro, the register of pad sd_dq_14 (whose core-side pin faces
# the middle of an SRAM) was legalised to the far end while the resizer's buffer for its net went to the
# other, 560 um of wire through the pad's channel (design review C18).
proc clear_of_macros {x y width height side} {
  set block [ord::get_db_block]
  if {![info exists ::port_register_macros]} {
    set ::port_register_macros [lsort -command by_name \
                                  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  }
  foreach inst $::port_register_macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set x0 [expr {[$box xMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
    if {$side in {east west}} {
      set centre [expr {$y + $height / 2}]
      set y [expr {$centre - $y0 <= $y1 - $centre ? $y0 - $height : $y1}]
    } else {
      set centre [expr {$x + $width / 2}]
      set x [expr {$centre - $x0 <= $x1 - $centre ? $x0 - $width : $x1}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "place: spot on %s moved to %.1f %.1f" [$inst getName] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]]
  }
  return [list $x $y]
}

# Logic cells that drive a pad's net alone, back to the registers, up to three levels. A scan-out mux
# added later is placed at the first of them, so that it stands at the pad too.
proc pad_path_cells {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth >= 3} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock] || [is_register $inst]} {
    return {}
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
  if {$loads != 1} {
    return {}
  }
  set found [list $inst]
  foreach input [$inst getITerms] {
    if {[$input isOutputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} continue
    lappend found {*}[pad_path_cells [$input getNet] [expr {$depth + 1}]]
  }
  return $found
}
