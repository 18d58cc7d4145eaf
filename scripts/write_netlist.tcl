# usage: ODB=block.odb NETLIST=block.v openroad -no_init -exit scripts/write_netlist.tcl
read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
