set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# A stage that times several corners names them in corners before it sources this file. The SRAMs
# have a typical view only, which every corner takes. Of the two fast views of the RVT simple cells
# the older is read, as sign-off does.
if {[info exists corners]} {
  define_corners {*}[dict keys $corners]
} else {
  set corners {default SS}
}
dict for {corner process} $corners {
  set scope [expr {$corner eq "default" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x64.lib
}
