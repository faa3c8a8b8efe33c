# ASAP7 kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, the first one gives the flops and clock buffers
set vt_list {L R SL}

# liberty per corner
proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# macros used in the design, with a typical view only
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
proc macro_libs {} {
  global lib_dir macro_masters
  set libs {}
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# Keep out cells that the scan swap cannot convert or that crowd routing.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DH*
  DL*
}

# fixed cell choices
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set site_name asap7sc7p5t
