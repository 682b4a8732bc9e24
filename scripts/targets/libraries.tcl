# cell and SRAM timing views of one corner: ss, tt or ff
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

# the slow corner's release at this corner, since the fast corner has two releases of some groups
set process [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set slow [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    read_liberty [string map [list _SS_ _${process}_] $slow]
  }
}
# the SRAMs have a typical view only, derated in the SDC
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
