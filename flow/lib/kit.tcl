# ASAP7 views by corner and threshold voltage

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : {RVT LVT SLVT}}]
set kit_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {SS FF}}]

proc vt_tag {vt} {
  string map {VT {}} $vt
}

proc kit_liberty {corner vt} {
  set dir $::kit_dir/lib/NLDM
  list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_cell_lefs {} {
  set lefs {}
  foreach vt $::kit_vts {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# The SRAMs have one typical view, used at every corner and derated.
proc macro_liberty {name} {
  return $::kit_dir/lib/NLDM/$name.lib
}

proc macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}

# Weak xp33 cells are barred as in the platform. DFFHQx4 has no scan
# twin, so flops map to DFFHQN and are swapped for SDFH in the layout.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}

set primary_tag [vt_tag [lindex $kit_vts 0]]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag
set buffer_cell BUFx2_ASAP7_75t_$primary_tag
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set lockup_cell DLLx1_ASAP7_75t_$primary_tag
set site_name asap7sc7p5t

# Fill in every Vt of the kit, since a gap takes the filler of its
# neighbours' threshold voltage.
proc place_fill {cells} {
  set fillers {}
  foreach vt $::kit_vts {
    foreach cell $cells {
      lappend fillers [string map [list _ASAP7_75t_$::primary_tag _ASAP7_75t_[vt_tag $vt]] $cell]
    }
  }
  filler_placement $fillers
}
