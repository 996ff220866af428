yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner SS

# standard cells, first vt gives the flops
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]] 0]
}
set flop_lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]VT_${corner}_nldm_*.lib]] 0]
set macro_libs {}
foreach macro $::env(MACROS) { lappend macro_libs $lib_dir/$macro.lib }

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $::env(TOP)]
foreach cell [split [tee -q -s result.string select -list-mod A:liberty_cell] "\n"] {
  if {$cell ne ""} { lappend slang_args --blackboxed-module $cell }
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# A register that feeds a synchronizer would otherwise lose its own name to the synchronizer's
# input port when aliases are cleaned, so those port names are hidden right after flattening.
yosys proc
flatten
yosys rename -hide w:*.u_sync_*.d

# generic synthesis
synth -noabc -booth -top $::env(TOP) -run coarse:fine
opt -purge

# parallel-prefix carries: left to ABC, adders stay ripple chains of 20 to 28 MAJ cells
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -noabc -top $::env(TOP) -run fine:check
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# flops, then gates
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set lib_args {}
foreach lib $cell_libs { lappend lib_args -liberty $lib }
set constraints $::env(OUT_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[lindex $::env(VT_LIST) 0]"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
set tie_tag [lindex $::env(VT_LIST) 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L
insbuf -buf BUFx2_ASAP7_75t_$tie_tag A Y

tee -o $::env(OUT_DIR)/synth_check.txt check
tee -o $::env(OUT_DIR)/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_DIR)/synth.v
