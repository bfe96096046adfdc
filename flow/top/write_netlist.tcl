# The netlist and the extracted parasitics of a finished database, as the flow's final report writes
# them (6_final.v, 6_final.spef), for a database whose final report left them out. Reads 6_final.odb
# and writes nothing else.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "write_netlist: 6_final.v and 6_final.spef of $::env(RESULTS_DIR)/6_final.odb"
