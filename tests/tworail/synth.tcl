yosys -import

set lib_dir $::env(TWORAIL_LIB_DIR)
set out_dir $::env(TWORAIL_OUT_DIR)
set top     $::env(TWORAIL_TOP)
set lanes   $::env(TWORAIL_LANES)

# LIBRARIES
set libs [lsort [glob $lib_dir/*.lib]]
foreach lib $libs {
  read_liberty -lib $lib
}

# READ
if {$top eq "fde_lane_alarm"} {
  read_slang {*}$::env(TWORAIL_SOURCES) --top $top
} else {
  read_slang {*}$::env(TWORAIL_SOURCES) --top $top -G N_LANES=$lanes
}
hierarchy -check -top $top

# SYNTHESIS
synth -top $top -flatten
dfflibmap -liberty $lib_dir/SEQ.lib -dont_use DFFHQx4_ASAP7_75t_R
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean

# OUTPUT
tee -q -o $out_dir/$top.stat.txt stat -top $top
write_json $out_dir/$top.json
write_verilog -noattr $out_dir/$top.v
