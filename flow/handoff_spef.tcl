set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(CORE_LEF)]} {
  read_lef $::env(CORE_LEF)
}
read_def $::env(DEF)

# The platform's setRC.tcl gives its resistances in the units of the first Liberty read, and a
# session without one refuses them. One library of the kit sets the units, and no timing is done.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT)
