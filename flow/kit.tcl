# ASAP7 views for every level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_rules $platform_dir/rcx_patterns.rules
set layer_rc_script $platform_dir/setRC.tcl

# corner names and their Liberty tags
set corners {
  slow    SS
  typical TT
  fast    FF
}

# Standard cells of one threshold flavour at one corner. LVT is the main
# library and SLVT serves repair only.
proc kit_cell_libs {vt corner_tag} {
  global lib_dir
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
  return $files
}

proc kit_macro_lef {name} { return $::lef_dir/$name.lef }
proc kit_macro_lib {name} { return $::lib_dir/$name.lib }

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Kit cells kept out of mapping and repair. The weak *xp* and *x1p* cells
# crowd the pins, DFFHQx4 has no scan twin, and scan flops and clock gates
# enter only where the RTL or the scan step puts them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# plain flop to scan flop
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Macro corners go on this grid, which fits the rows (0.27 um), the M4
# tracks (0.048 um) and the sites (0.054 um), so that macro pins sit on
# tracks.
set macro_grid 2.16
