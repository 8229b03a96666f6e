# ============================================================================
# extract.tcl
# Parasitic extraction to SPEF, read at SS and FF
# ============================================================================

# Sourced with $spef set. Extraction drops the router's patches from the
# database in memory, so a session writes its database before this.

# The kit's extraction rules have one corner, so SS and FF read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
