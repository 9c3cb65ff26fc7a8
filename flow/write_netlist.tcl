# Netlist of a saved stage

# Leave out taps, fill and decaps, which have no function
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
