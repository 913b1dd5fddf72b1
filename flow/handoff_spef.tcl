read_db $::env(DB)

# One extraction with the set's rules, which hold one RC model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

set block [ord::get_db_block]
puts "Extraction: [llength [$block getNets]] nets, rules $::env(RCX_RULES)"
