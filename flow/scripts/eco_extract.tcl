# Extraction in a session of its own

# Check the inputs
# extract_parasitics drops the router's patches from the wires in memory, so this session
# never writes the database.
foreach name {ECO_EXTRACT_ODB ECO_EXTRACT_SPEF RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_extract: $name is not set"
    }
}
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: $::env(ECO_EXTRACT_ODB) extracted to $::env(ECO_EXTRACT_SPEF)"
