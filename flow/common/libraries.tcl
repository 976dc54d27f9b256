# ASAP7 Liberty files of one threshold flavour (LVT, RVT, SLVT) at one corner (SS, TT, FF)
proc liberty_files {flavour corner} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}

# Cell name suffix of a flavour
proc flavour_suffix {flavour} {
  return [dict get {LVT L RVT R SLVT SL} $flavour]
}

proc lef_file {flavour} {
  return $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[flavour_suffix $flavour]_1x_220121a.lef
}
