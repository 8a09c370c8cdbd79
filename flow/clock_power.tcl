# Clock network power on a stage's database, for trials before sign-off: typical Liberty, the placement
# estimate (or SPEF), and the pin activities of a sign-off power run's workload, matched by pin name
# (a clock buffer that the run did not have takes its activity from its input). The network is the walk
# of flow/clock_cells.tcl. On the 1.1 build's tree stage this read 14.58 mW where sign-off read 18.58 on
# the routed layout: internal power 10.38 against 10.47 mW, switching 4.20 against 8.11 (runs/clock_power.rst).
# Usage: ODB=db ACTIVITY=signoff-run/activity/activity.tcl [SPEF=file] openroad -exit flow/clock_power.tcl
source flow/kit.tcl
set threads 1
load_stage $::env(ODB) typical
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $::env(ACTIVITY)
if {[array size ::so::activity] == 0} { error "clock_power: no activity in $::env(ACTIVITY)" }
set block [ord::get_db_block]
set seen [dict create]
set cells {}
proc walk {net} {
  global seen cells
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $m] || ([regexp lgcp $m] && [[$it getMTerm] getName] eq "CLK")} {
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {![regexp lgcp $m]} { lappend cells [list [$inst getName] $m] }
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { walk [$o getNet] }
      }
    }
  }
}
foreach pad {u_pad_clk u_pad_lin_clk} { walk [[[$block findInst $pad] findITerm p2c] getNet] }
if {![llength $cells]} { error "clock_power: no clock cell found" }
array set sum {}
set totals {0.0 0.0 0.0}
foreach c $cells {
  lassign $c name m
  lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] i s l t
  if {![info exists sum($m)]} { set sum($m) {0 0.0 0.0 0.0} }
  lassign $sum($m) n a b d
  set sum($m) [list [incr n] [expr {$a + $i}] [expr {$b + $s}] [expr {$d + $t}]]
  lassign $totals a b d
  set totals [list [expr {$a + $i}] [expr {$b + $s}] [expr {$d + $t}]]
}
foreach m [lsort [array names sum]] {
  lassign $sum($m) n a b d
  puts [format "clock_power: %-22s %6d  internal %7.3f  switching %7.3f  total %7.3f mW" $m $n \
    [expr {$a * 1e3}] [expr {$b * 1e3}] [expr {$d * 1e3}]]
}
lassign $totals a b d
puts [format "clock_power: %-22s %6d  internal %7.3f  switching %7.3f  total %7.3f mW" all [llength $cells] \
  [expr {$a * 1e3}] [expr {$b * 1e3}] [expr {$d * 1e3}]]
# Clock pin slew at typical, registers and SRAMs
set worst 0.0
set worst_pin ""
set over 0
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
  set s [get_property $pin slew_max]
  if {$s > $worst} { set worst $s; set worst_pin [get_full_name $pin] }
  if {$s > 0.150} { incr over }
}
puts [format "clock_power: clock pin slew at typical, worst %.3f ns at %s, %d pins over 0.150 ns" $worst $worst_pin $over]
