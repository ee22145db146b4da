# Interim abstract of the placed partition, until its routed LEF exists
read_db $::env(PART_DB)
write_abstract_lef -bloat_occupied_layers $::env(PART_LEF).partial
file rename -force $::env(PART_LEF).partial $::env(PART_LEF)
