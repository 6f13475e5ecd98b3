yosys -import

set out $::env(FLOW_DIR)
set top $::env(SYNTH_TOP)
set reports $out/reports
file mkdir $reports

# LIBRARIES
foreach lib $::env(SLOW_LIB) {
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIB) {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
foreach param $::env(SYNTH_PARAMS) {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Scan needs the module and the RTL path of every register, since mapped
# registers take the names of the wires they drive, which may belong to a
# parent. RTL files hold one module each, so a register's source file names
# its module. The attributes survive mapping and are written out below.
foreach path [tee -q -s result.string select -list t:\$*dff*] {
  lassign [split $path /] module_name cell
  regsub {^\$driver\$} $cell {} name
  regsub {\$[a-z]*dff[a-z]*$} $name {} name
  set src [lindex [split [rtlil::get_attr -string $module_name $cell src] |] 0]
  set module [file rootname [file tail [lindex [split $src :] 0]]]
  rtlil::set_attr -string $module_name $cell scan_module $module
  rtlil::set_attr -string $module_name $cell scan_path $name
}

# KEEP REGISTERS APART
# Registers of the RTL that hold equal values are not merged, and each keeps a
# flop and a name of its own. In the first routed pass synthesis merged such
# registers (ft_slot_pipe and nr_slot_pipe in ctx_fetch both sample ld_slot), and
# the sign-off comparison with the RTL left 3,284 registers unpaired or unequal;
# with them kept apart it proved every register. The mark is lifted after logic
# mapping, so that flops that feed nothing are still removed.
setattr -set keep 1 t:\$*dff* t:\$*dlatch*

# GENERIC SYNTHESIS
set synth_args $::env(SYNTH_ARGS)
if {$::env(SYNTH_EXTRA_MAP) ne ""} {
  lappend synth_args -extra-map $::env(SYNTH_EXTRA_MAP)
}
synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

if {$::env(SYNTH_ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(SYNTH_ADDER_MAP)
  techmap
  opt -fast -purge
}
techmap -map $::env(SYNTH_LATCH_MAP)

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys rename -wire -suffix _latch t:*DLATCH*

# REGISTER MAPPING
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set first_vt [lindex $::env(SYNTH_VT) 0]
set seq_lib [lsearch -inline -glob $::env(SLOW_LIB) *SEQ_${first_vt}_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $fh "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $fh
set liberty_args {}
foreach lib $::env(ABC_LIB) {
  lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_CLOCK_PS) {*}$liberty_args {*}$dont_use -constr $constr

# NETLIST CLEANUP
setattr -unset keep t:*DFF* t:*DHL* t:*DLL*
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

# REPORTS
set stat_args {}
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_LIB)] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_args
select -module $top
tee -o $reports/synth_stat_cells.txt stat {*}$stat_args t:* t:fakeram* %d
select -clear

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# REGISTER MODULES
# One register a line: instance, RTL module and RTL path, or "-" for those
# that memory and FSM mapping rebuilt without attributes.
set fh [open $out/synth_registers.txt w]
foreach path [tee -q -s result.string select -list $top/t:*DFF* $top/t:*DHL* $top/t:*DLL*] {
  set cell [lindex [split $path /] 1]
  set module -
  set register -
  if {[rtlil::has_attr $top $cell scan_module]} {
    set module [rtlil::get_attr -string $top $cell scan_module]
    set register [rtlil::get_attr -string $top $cell scan_path]
  }
  puts $fh [list $cell $module $register]
}
close $fh

# CELL COUNT
select -module $top
set total [llength [split [string trim [tee -q -s result.string select -list t:*]] \n]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:BUFx* t:HB*]] \n]]
set macros [llength [split [string trim [tee -q -s result.string select -list t:fakeram*]] \n]]
select -clear
set fh [open $reports/synth_cells.txt w]
puts $fh "cells $total"
puts $fh "cells_without_buffers [expr {$total - $buffers}]"
puts $fh "buffers $buffers"
puts $fh "macros $macros"
close $fh
