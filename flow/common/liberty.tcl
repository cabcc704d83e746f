set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners

# STANDARD CELLS
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# MACROS
# The SRAMs ship one typical view, which serves both corners; the SDC derates them.
foreach corner $corners {
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}
