# standard cells of every threshold flavor at one process corner (SS, TT or FF)
proc cell_liberty {lib_dir code} {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  }
  return $files
}
