# Gate-level netlist of a database for the power simulation
read_db $::env(POWER_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
