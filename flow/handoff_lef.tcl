read_db $::env(DB)

# Each layer in use is blocked whole over the block, so the top routes
# across it only on layers that the block leaves free.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
puts [format "Abstract: %.2f x %.2f um, %d pins" \
  [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}] [llength [$block getBTerms]]]
