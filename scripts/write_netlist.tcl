# Netlist of a layout checkpoint

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(NETLIST_DB)

# Leave out cells with no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_V)
