# Synthesis
yosys -import

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set results $::env(RESULTS_DIR)
set slow_libs [corner_libs SS]

# Read the cells and macros as black boxes
foreach lib [concat $slow_libs [macro_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Elaborate and optimise by module
synth -top $design_top -run :fine
foreach module [tee -q -s result.string select -list-mod =* =A:blackbox %d] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Map carries to a parallel prefix tree, since the default ripple lookahead
# missed the period by 300 ps in the FP32 adders
synth -top $design_top -run fine:check -noabc -extra-map +/choices/$carry_map.v

# Name each flop after its register, before the purge leaves only port names
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $slow_libs *SEQ_[lindex $vt_list 0]VT*] {*}$dont_use_args
opt

# Map the logic for delay without the kit's adder cells
setundef -zero
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $abc_delay_target_ps -constr $constraints
opt -purge

# Report the cells of each unit
set stat_args {}
foreach lib [concat $slow_libs [macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -o $results/synth_units.txt stat {*}$stat_args

# Flatten the level, keeping unit names as prefixes
setattr -mod -unset keep_hierarchy
flatten

# Drop the defaults that the front end wrote on hardened blocks, which take no overrides
foreach module $blackbox_modules {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# Check and report
tee -o $results/synth_check.txt check -assert -mapped
tee -o $results/synth_stat.txt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v.tmp
file rename -force $results/synth.v.tmp $results/synth.v
