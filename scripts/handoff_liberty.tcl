# Timing model of the final layout at one corner

source [file join [file dirname [info script]] corner_libraries.tcl]
set_thread_count $::env(HANDOFF_THREADS)
puts "Reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Read the model's constraints and the corner's parasitics
set ::hv_slicer_corner $corner
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Write the model
write_timing_model -library_name hv_slicer_$corner -cell_name hv_slicer $::env(HANDOFF_LIBERTY)
puts "Wrote $::env(HANDOFF_LIBERTY)"
