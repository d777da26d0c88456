# ASAP7 VIEWS
# Liberty files of the three flavours are unpacked into $::env(BUILD)/kit by make,
# because ABC reads no gzip. Macro views stay where the kit installs them.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_flavours {L R SL}
set kit_macros {fakeregfile_64x64 fakeram_256x128 fakeram7_128x64}

proc kit_cell_libs {corner} {
  global kit_dir kit_flavours
  set libs {}
  foreach flavour $kit_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::env(BUILD)/kit/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib
    }
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

proc kit_macro_libs {} {
  global kit_dir kit_macros
  set libs {}
  foreach macro $kit_macros {
    lappend libs $kit_dir/lib/NLDM/$macro.lib
  }
  return $libs
}

proc kit_lefs {} {
  global kit_dir kit_flavours kit_macros
  set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $kit_flavours {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    lappend lefs $kit_dir/lef/$macro.lef
  }
  return $lefs
}
