yosys -import
source flow/lib/kit.tcl

set out $::env(BUILD)/lane
set period_ps 943

# READ
read_liberty -overwrite -setattr liberty_cell -lib {*}[kit_cell_libs SS] {*}[kit_macro_libs]
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top fde_lane {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top fde_lane

# GENERIC
# Nothing is flattened, so the floorplan and the scan swap can find cells by module path.
synth -top fde_lane -noabc
chformal -remove
delete {t:$print}
yosys rename -wire
opt -purge

# MAP
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped for SDFH on the floorplan.
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFL*}
dfflibmap -liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib [kit_cell_libs SS] {
  lappend liberty_args -liberty $lib
}
# ABC maps to LVT and RVT only. SLVT is left to timing repair, which keeps it on the
# critical paths and well under the 35% cap (ABC alone gave 40%).
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -dont_use *_ASAP7_75t_SL -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORT AND WRITE
tee -o $out/reports/synth_check.txt check -assert -mapped
foreach lib [kit_macro_libs] {
  lappend liberty_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top fde_lane {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
