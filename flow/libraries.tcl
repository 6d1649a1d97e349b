# technology, cell and SRAM abstracts
proc read_abstracts {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# cell and SRAM timing views of one corner
proc timing_view_files {platform corner} {
  set process [dict get {typical TT slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend files $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x64.lib
}

# the same, read under the timer's corner scene when one is given
proc read_timing_views {platform corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [timing_view_files $platform $corner] {
    read_liberty {*}$option $file
  }
}
