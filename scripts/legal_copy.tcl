# Legalised copy of a placement

foreach name {LEGAL_INPUT LEGAL_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "legal_copy: $name is not set"
    exit 1
  }
}
read_db $::env(LEGAL_INPUT)

# Place every cell on a legal site, with the flow's blockages
detailed_placement
write_db $::env(LEGAL_OUTPUT)
puts "legal_copy: wrote $::env(LEGAL_OUTPUT)"
