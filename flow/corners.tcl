# ASAP7 kit setup for repair at two corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Read technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform_dir/lef/$ram.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Read the slow and the fast corner
# The SRAMs have one typical view, which both corners share under the SDC's derates.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2\[0-2\]*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach ram {fakeram7_64x256 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }
  foreach lib $block_libs {
    read_liberty -corner $corner [string map [list CORNER $lib_corner] $lib]
  }
}
