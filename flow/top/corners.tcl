# Slow and fast corners of the top, with the PLL and shard views. SLVT is
# read for the core clock trunk, which alone uses it.
set platform $::env(FLOW_HOME)/platforms/asap7
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/top"}]
set shard_abstract [expr {[info exists ::env(SHARD_ABSTRACT)] ? $::env(SHARD_ABSTRACT) : "build/shard/views"}]

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_[format $file $flavour $kit_corner]
    }
  }
  read_liberty -corner $corner views/asfs_pll_$corner.lib
  read_liberty -corner $corner $shard_abstract/asfs_shard_$corner.lib
}
