source flow/setup.tcl
read_db $stage_dir/$::env(NETLIST_STAGE).odb

# Taps carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells [list $tap_master] $stage_dir/$::env(NETLIST_STAGE).v
