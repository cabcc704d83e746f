set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# RVT comes first: it sets the units (ps, fF) and gives the flops and clock
# buffers. LVT serves the paths that need it.
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since their views are in ns and pF.
set macros [dict get {lp_port {fakeram_256x128 fakeram7_256x32} dione_lp {fakeregfile_128x64}} $top]
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
foreach view $views {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# SOURCES
set channel [open $file_list]
set files [split [string trim [read $channel]] "\n"]
close $channel

# A hardened block without its timing view stays a black box.
set boxes {}
if {$top eq "dione_lp" && ![llength $views]} {
    lappend boxes -blackbox lp_port
}
read_rtl -top $top {*}$boxes {*}$files
