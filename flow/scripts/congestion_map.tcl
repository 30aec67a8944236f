# Global-route congestion map

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(CONGESTION_ODB)

# Dump the usage of each routing cell from the global routes stored with the database
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
puts "congestion: $::env(CONGESTION_CSV) written"
