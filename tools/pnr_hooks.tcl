# ============================================================================
# pnr_hooks.tcl      Router options beyond OpenROAD's, for the layout scripts
# ============================================================================

# The router's tree builder spends skew on timing unless a bound is given.
proc tree_limits {max_skew} {
  return [list -max_skew $max_skew]
}

# Wire estimates follow the platform's extraction rules, so that timing on
# the placement and the global routes foretells the extracted layout's.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
