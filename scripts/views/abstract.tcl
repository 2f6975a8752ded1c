#======================================================================
# abstract.tcl
# LEF abstract of the finished block
#======================================================================

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "VIEWS die %.3f x %.3f um, %d ports" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]

# Layers under the block are taken whole, so the top routes nothing over
# the inside of the block on a layer that the block uses
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
