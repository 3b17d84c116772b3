set kit $::env(FLOW_HOME)/platforms/asap7
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

set_thread_count $::env(THREADS)

# the kit's technology with the manual's end-of-line spacing on M3,
# written by flow/common/tech_rules.py
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $kit/lef/fakeram_256x64.lef

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
  }
}

# the memories have a typical view only, used at every corner
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
