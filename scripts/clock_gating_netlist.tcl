yosys -import

set out $::env(CLOCK_GATING_DIR)
set top $::env(SYNTH_TOP)

# LIBRARIES
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_LIB)] {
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

# REGISTER NAMES
# Registers are named as synthesis names them, so that each one is found again
# in the register list of the run.
foreach path [tee -q -s result.string select -list t:\$*dff*] {
  lassign [split $path /] module_name cell
  regsub {^\$driver\$} $cell {} name
  regsub {\$[a-z]*dff[a-z]*$} $name {} name
  rtlil::set_attr -string $module_name $cell register $name
}

# COARSE SYNTHESIS
# Registers are kept apart as in synthesis. FSM recoding is left out, so a state
# register keeps its name and its binary code here. The coarse passes fold each
# register's load condition into the enable and synchronous reset of its cell.
setattr -set keep 1 t:\$*dff*
synth -top $top -flatten -nofsm -run :fine
setattr -unset keep t:\$*dff*
opt_clean
write_rtlil $out/registers.il
