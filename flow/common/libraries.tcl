# ASAP7 LIBRARIES
# The LVT and SLVT cells of one corner (code SS, FF or TT) and the two SRAMs, whose typical view stands in at
# every corner. Returns the SRAM names.
proc read_asap7_libraries {code} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                       OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                       SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty $nldm/asap7sc7p5t_$library
    }
  }

  set srams {fakeregfile_128x64 fakeram_256x64}
  foreach sram $srams {
    read_liberty $nldm/$sram.lib
  }
  return $srams
}
