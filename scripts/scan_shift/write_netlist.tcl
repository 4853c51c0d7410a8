# Gate netlist of a placed or routed database, for the scan shift simulation
# Usage: ODB=IN.odb NETLIST=OUT.v openroad -no_init -exit scripts/scan_shift/write_netlist.tcl
read_db $::env(ODB)
write_verilog $::env(NETLIST)
