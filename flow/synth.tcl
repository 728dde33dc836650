yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set period $::env(PERIOD_PS)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# slow-corner RVT for mapping
set libs {}
foreach family {AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
    SEQ_RVT_SS_nldm_220123} {
  lappend libs $lib_dir/asap7sc7p5t_$family.lib
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Flops map to DFFHQN so that the scan swap can put an SDFH of the same drive in their place. DFFHQx4 has Q but no
# scan twin, and the low-active and asynchronous flops have none either.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# sources
set slang_args [list --top $design --ignore-assertions --ignore-initial]
foreach module [split [string trim $::env(BLACKBOX)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# A register behind a (* keep *) wire keeps its own cell, since the core reset's copies share one D and would be merged.
setattr -set keep 1 w:* a:keep %i %ci1 w:* %d

# coarse
synth -top $design -flatten -run :fine
opt -purge

# fine and flops
synth -top $design -run fine:check
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use
opt

# Logic is mapped for delay at the 1.0 ns period, each gate seen from a BUFx2 and loaded by four BUFx2 inputs.
setundef -zero
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constr -D $period
splitnets
opt_clean -purge

# ties and feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o $out/synth_check.txt check
set macro_libs {}
foreach macro $macros {
  lappend macro_libs -liberty $platform/lib/NLDM/$macro.lib
}
tee -o $out/synth_stat.txt stat {*}$lib_args {*}$macro_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# read_slang hands a black box the local parameters and loop variables of its module as parameters, which the
# partition has none of and OpenROAD's reader refuses: drop them from the instances.
if {[string trim $::env(BLACKBOX)] ne ""} {
  set handle [open $out/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module [split [string trim $::env(BLACKBOX)]] {
    regsub -all "\n  $module #\\(\[^;\]*?\\) (\\S+) \\(" $netlist "\n  $module \\1 (" netlist
  }
  set handle [open $out/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
