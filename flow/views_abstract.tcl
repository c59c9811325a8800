read_db $::env(INPUT)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# NETLISTS
# Fill and tap cells carry no logic, so the netlist for simulation and timing leaves them
# out. The netlist with supplies keeps every cell.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
