yosys -import
package require json
source flow/settings.tcl

# SOURCES
# The file list is design.json's, or that of another description named by DESIGN_JSON.
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set files [dict get $design files]
set include_dirs [dict get $design inc]
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}

# Kit cells, pads and SRAMs are black boxes from Liberty
set kit_cells {}
foreach lib [dict get $corner_libs slow] {
  read_liberty -lib $lib
  foreach line [split [exec grep -E {^\s*cell\s*\(} $lib] \n] {
    regexp {cell\s*\(\s*"?(\w+)} $line -> cell
    lappend kit_cells $cell
  }
}
foreach cell [lsort -unique $kit_cells] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# COARSE
# The coarse steps of Yosys's synth, with each memory kept at its declared word width (-nowiden). Widened,
# the packer's word_data, return_word and return_limit mapped to registers named by the wide word
# (word_data[1][0] holding element 4's bit 0), so that sign-off's check of the final netlist against the
# RTL paired registers of different elements by name; at the declared width every register keeps the
# RTL's element and bit.
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden
yosys opt_clean
opt -purge

# CLOCK GATES
# Register banks with a common enable get a latch gate before flops are mapped.
clockgate -pos {*}$clock_gate_cell

# TEST ENABLE
# clockgate leaves SCE open. Each new gate takes the core's test_mode, as the wrappers' gates do, so that
# test mode opens every gate and scan shift reaches gated banks.
set gate_list [file join $result_dir clock_gates.txt]
select -write $gate_list t:[lindex $clock_gate_cell 0]
set channel [open $gate_list]
set gates [split [string trim [read $channel]] \n]
close $channel
yosys cd $top
foreach gate $gates {
  set name [lindex [split $gate /] end]
  if {![string match *u_cell $name]} {
    yosys connect -port $name SCE $test_mode_net
  }
}
yosys cd ..

# FINE
synth -top $top -run fine:check
chformal -remove
yosys rename -wire
opt -purge

# MAPPING
set dont_use_args {}
foreach cell [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay with this script, which closed timing here where the default did not.
set constraints [file join $result_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script flow/abc.script -liberty $synth_lib {*}$dont_use_args -constr $constraints -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $result_dir/reports/synth_check.txt check
tee -o $result_dir/reports/synth_stat.txt stat -liberty $synth_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v
