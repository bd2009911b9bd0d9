# Synthesis of lbt_engine with Yosys, hierarchy kept

yosys -import
source [file dirname [info script]]/settings.tcl

set top $::env(TOP)
set out_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

# Libraries
set liberty_files [concat [stdcell_liberty SS] [macro_liberty]]
foreach file $liberty_files {
  read_liberty -lib -overwrite $file
}

set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Elaboration
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, hierarchy kept
synth -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flip-flops and latches from the primary flavour
set primary_seq $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib
techmap -map $platform_dir/yoSys/cells_latch_$primary_suffix.v
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt

setundef -zero

# Delay-oriented mapping over all flavours. Adders stay with ABC (no adder map) and the
# generic ABC pass of synth is skipped (-noabc), which is what meets the clock on this kit.
set abc_script $out_dir/abc_speed.script
set script [open $abc_script w]
puts $script "&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put"
puts $script "buffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script

set constraints $out_dir/abc.constr
set script [open $constraints w]
puts $script "set_driving_cell $abc_driver_cell"
puts $script "set_load $abc_load_ff"
close $script

set abc_liberty_args {}
foreach file [stdcell_liberty SS $abc_flavours] {
  lappend abc_liberty_args -liberty $file
}
abc -script $abc_script {*}$abc_liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
opt_clean -purge

# Statistics by module
tee -q -o $out_dir/synth_stat_modules.txt stat {*}$liberty_args -top $top
tee -q -o $out_dir/synth_stat.json stat -json {*}$liberty_args
source [file dirname [info script]]/synth_stat.tcl
write_unit_stat $out_dir/synth_stat.json $out_dir/1_synth_stat.txt $top

# Hierarchical netlist: OpenROAD flattens it at link with / between instance names
check -assert -mapped
tee -q -o $out_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
