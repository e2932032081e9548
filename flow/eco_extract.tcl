# Extract a routed database in a session of its own and write its SPEF
#
# extract_parasitics reorders each net's wires and drops the router's
# patches (a test on the final database: 5,615 patch rectangles in its DEF
# before the extraction, 180 after), so the ECO stage never extracts the
# database that it goes on to edit and write.
#
# Environment: ECO_EXTRACT_ODB (input), ECO_EXTRACT_SPEF (output),
# ECO_EXTRACT_RULES (the extraction rules)

foreach name {ECO_EXTRACT_ODB ECO_EXTRACT_SPEF ECO_EXTRACT_RULES} {
  if {![info exists ::env($name)]} {
    puts "eco_extract: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
