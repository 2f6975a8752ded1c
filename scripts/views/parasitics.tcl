#======================================================================
# parasitics.tcl
# Extracted parasitics of the finished block
#======================================================================

read_db $::env(VIEWS_DB)

# The platform's rules hold one density model, model 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
