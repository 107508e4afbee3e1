set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(CORE_LEF)]} {
  read_lef $::env(CORE_LEF)
}
read_def $::env(DEF)
