# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# LVT gives the flops and clock buffers, SLVT is left to timing repair
set vt_tags {L SL}
set vt_names {L LVT SL SLVT}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set corner_code {slow SS typical TT fast FF}

proc corner_libs {corner {tags {}}} {
  global lib_dir vt_tags vt_names corner_code
  if {$tags eq {}} {
    set tags $vt_tags
  }
  set code [dict get $corner_code $corner]
  set libs {}
  foreach tag $tags {
    set vt [dict get $vt_names $tag]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_*.lib]
  }
  return $libs
}

# RVT buffers model the drivers outside the block and are never placed
proc driver_libs {corner} {
  global lib_dir corner_code
  set code [dict get $corner_code $corner]
  return [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_*.lib.gz]
}

# fakeram ships one typical view, used at every corner
set sram_master fakeram_256x64
set sram_lef $lef_dir/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

set supply_voltage {slow 0.63 typical 0.70 fast 0.77}

# Keep the kit's weak and scan cells out of mapping. DFFHQx4 has no scan twin.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* SDFL* *_ASAP7_75t_R}
