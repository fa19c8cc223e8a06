# CHECKS_DB and CHECKS_NETLIST come from the environment.
read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
