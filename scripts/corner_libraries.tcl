# Libraries of one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

# The layout settings list the slow and fast views, and the typical ones differ only in name.
set corner $::env(HANDOFF_CORNER)
switch -- $corner {
  SS { set corner_libs $slow_libs }
  FF { set corner_libs $fast_libs }
  TT { set corner_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}] }
  default { error "HANDOFF_CORNER is '$corner', not one of SS, TT and FF" }
}

# Read each library, or its run-time copy where one is given
foreach lib $corner_libs {
  if {[info exists ::env(HANDOFF_LIBERTY_DIR)]} {
    set copy [file join $::env(HANDOFF_LIBERTY_DIR) [file tail $lib]]
    if {[file exists $copy]} {
      puts "Reading the run-time copy $copy"
      set lib $copy
    }
  }
  read_liberty $lib
}
