set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set ram_masters {fakeram_256x64 fakeram_256x128}

set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# corners
# Setup is repaired at SS and hold is watched at FF. The SRAMs ship one typical view,
# which stands in at both corners behind the SDC's 10% derate.
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    }
  }
  foreach ram $ram_masters {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }
}
