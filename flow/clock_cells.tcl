# The clock network's cells: every buffer, inverter and delay cell reached from the clock pads through
# buffers and clock gates, one name and cell a line (the gates themselves are left out, and counted
# as clock gates). Usage: ODB=db OUT=file openroad -exit flow/clock_cells.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set fh [open $::env(OUT) w]
set seen [dict create]
proc walk {net} {
  global fh seen
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $m] || ([regexp lgcp $m] && [[$it getMTerm] getName] eq "CLK")} {
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {![regexp lgcp $m]} { puts $fh "[$inst getName]\t$m" }
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { walk [$o getNet] }
      }
    }
  }
}
foreach pad {u_pad_clk u_pad_lin_clk} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} { error "clock_cells: no clock pad $pad" }
  walk [[$inst findITerm p2c] getNet]
}
close $fh
if {[dict size $seen] == 0} { error "clock_cells: no clock cell found" }
puts "clock_cells: [dict size $seen] cells and gates from the clock pads"
