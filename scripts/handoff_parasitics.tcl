# Parasitics of the final layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)
puts "Reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Extract with the rules' model for the corner
# ASAP7's rules hold a single model, so every corner extracts with model 0.
set corner $::env(HANDOFF_CORNER)
set models {SS 0 TT 0 FF 0}
if {![dict exists $models $corner]} {
  error "HANDOFF_CORNER is '$corner', not one of [dict keys $models]"
}
define_process_corner -ext_model_index [dict get $models $corner] $corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(HANDOFF_SPEF)
puts "Wrote $::env(HANDOFF_SPEF)"
