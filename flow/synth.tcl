# Synthesis of doradito at the slow corner
yosys -import
source flow/settings.tcl

set top $::env(DESIGN)
set out $::env(BUILD_DIR)
set std_libs $::env(SYNTH_LIBS)
set dff_lib $::env(DFF_LIB)
set macro_libs $::env(MACRO_LIBS)
set units {dllc_mesh_port dllc_tag_pipe dllc_bank_sched dllc_dfi_path dllc_ahb_regs}

# DFFHQx4 has no scan twin, and the x1p and xp cells are the kit's congestion ban. Scan flops
# and clock gates come in later by name.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set lib_args {}
foreach lib $std_libs {
  lappend lib_args -liberty $lib
}
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

# Cells and macros as black boxes
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang --keep-hierarchy --ignore-assertions --top $top -y $::env(RTL_DIR) -Y .sv $::env(RTL_DIR)/$top.sv
hierarchy -check -top $top

# Macros stay even while the logic around them is still a stub
setattr -set keep 1 t:fakeram_256x128 t:fakeregfile_64x64 t:fakeregfile_128x64

# Units keep their boundary until counted
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
flatten

# Arrays become flops before synth, which would widen their words and fold address registers
# into read ports. Each register then keeps the name of its RTL word.
yosys proc
memory -nordff -nowiden
synth -top $top -noabc
opt -purge

# Clock gates for registers that share an enable
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
opt -purge

# Register names from the RTL
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*

dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

setundef -zero
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args
opt_clean -purge

# Unit sizes before flattening
tee -o $out/reports/synth_units.txt stat {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
opt_clean -purge

hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
