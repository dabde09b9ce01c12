# ============================================================================
# eco_extract.tcl            Head partition extraction ahead of the ECO
# ============================================================================

source flow/common/kit.tcl

set build $::env(HEAD_DIR)
file mkdir $build/eco

read_kit_liberty
read_db $build/routed.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco/routed.spef
