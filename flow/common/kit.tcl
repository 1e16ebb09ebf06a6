# ASAP7 views shared by synthesis, layout and timing

if { ![info exists ::env(FLOW_HOME)] } { set ::env(FLOW_HOME) /opt/orfs/flow }
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

# Threshold flavours, primary first
if { ![info exists vt_list] } { set vt_list {L R SL} }

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Corner name to Liberty files, standard cells only
proc cell_libs { corner } {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Flops with a Q output have no scan twin, and scan cells come in by swap after the floorplan.
# Latches come only from the RTL and the scan stitch.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*
}

# Flop to scan flop, matched by drive
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set lockup_master DLLx1_ASAP7_75t_R
