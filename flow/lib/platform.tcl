# ============================================================================
# platform.tcl
# ASAP7 kit paths, corners and cell choices
# ============================================================================

# ---------------------------------------------------------------- kit paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set macro_name fakeregfile_128x64
set macro_lef  $lef_dir/$macro_name.lef
set macro_lib  $lib_dir/$macro_name.lib

# ---------------------------------------------------------------- threshold flavours
# LVT comes first: it gives the flops, ties and clock buffers. SLVT is kept
# for the critical gates and is counted against its share after synthesis.
set vt_tags   {L R SL}
set vt_names  {LVT RVT SLVT}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# ---------------------------------------------------------------- corners
#   name  files        voltage  temperature
set corner_table {
  SS    SS           0.63     100
  TT    TT           0.70     25
  FF    FF           0.77     0
}

proc corner_libs {corner} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ---------------------------------------------------------------- cell choices
set primary_tag L
set tap_cell    TAPCELL_ASAP7_75t_$primary_tag
set tie_high    [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low     [list TIELOx1_ASAP7_75t_$primary_tag L]
set min_buffer  [list BUFx2_ASAP7_75t_$primary_tag A Y]
set port_buffer BUFx4_ASAP7_75t_$primary_tag

# Small cells are kept out to ease pin access, as the kit's own flow does.
# Flops without a scan twin (the Q-output x4 flops) and the scan flops
# themselves are kept out of mapping, so every register can be swapped to
# its SDFH twin later. The latches and spare clock gates stay out as well.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  SDF*
  ICG*
  DHL*
  DLL*
}

set fill_cells {}
foreach tag $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
