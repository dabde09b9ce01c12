# ============================================================================
# eco_extract.tcl            Top extraction ahead of the repair
# ============================================================================

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
read_db $::env(TOP_ROUTED)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
