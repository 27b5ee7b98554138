# ABSTRACT
# The abstract alone, written from a finished database as the views script writes it.
read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "abstract: $::env(ABSTRACT_LEF) from $::env(ABSTRACT_DB)"
