# Extraction of a routed level with the kit's rules. The SPEF is written and
# read back for each corner given, as the stock flow's final report does, so
# that the timer works on the extracted parasitics.
proc extract_for_timing {spef corners} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
