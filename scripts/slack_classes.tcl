# Failing path classes of a layout

set ::env(HANDOFF_CORNER) $::env(CLASSES_CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]
set report_file $::env(CLASSES_REPORT)
set slack_limit [expr {[info exists ::env(CLASSES_SLACK_PS)] ? $::env(CLASSES_SLACK_PS) : 0.0}]

# Read the layout and its parasitics
if {[info exists ::env(CLASSES_DB)]} {
  read_db $::env(CLASSES_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CLASSES_DEF)
}
if {[info exists ::env(CLASSES_SPEF)]} {
  set spef_file $::env(CLASSES_SPEF)
} else {
  # Extract the routed wires with the platform's rules
  # The timer reads the extraction only from a SPEF file.
  set spef_file [file rootname $report_file].spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# Name a path end by its register or port, with bit indices dropped
proc class_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub -all {\[[0-9]+\]} $name {}]"
  }
  regsub {/[^/]+$} $name {} instance
  regsub -all {\[[0-9]+\]} $instance {[*]} instance
  regsub {\$_[A-Z0-9_]+_$} $instance {} instance
  return $instance
}

# Group every endpoint below the limit by start and end
set classes [dict create]
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $slack_limit]]
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set start [class_name [get_property $path startpoint]]
    set end [class_name [$path pin]]
    set key [list $delay $start $end]
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] worst count endpoint
      if {$slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [$path pin]]
      }
      dict set classes $key [list $worst [expr {$count + 1}] $endpoint]
    } else {
      dict set classes $key [list $slack 1 [get_full_name [$path pin]]]
    }
  }
}

# Write the classes, worst first
set rows {}
dict for {key value} $classes {
  lappend rows [concat $key $value]
}
set out [open $report_file w]
puts $out [format "corner %s  sdc %s  endpoints with slack below %.1f ps" $::env(CLASSES_CORNER) \
  [file tail $::env(CLASSES_SDC)] $slack_limit]
puts $out [format "setup %.1f ps  hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach row [lsort -real -index 3 $rows] {
  lassign $row delay start end worst count endpoint
  puts $out [format "%-5s %8.1f ps %6d  %s -> %s  (worst %s)" [expr {$delay eq "max" ? "setup" : "hold"}] \
    $worst $count $start $end $endpoint]
}
close $out
puts "wrote [llength $rows] classes to $report_file"
