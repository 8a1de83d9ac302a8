# Floorplan

set stage_input $::env(FLOW_NETLIST)
source [file join [file dirname [info script]] load.tcl]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Fence the cells whose unescaped names match a pattern
# Synthesis names some inverters after the top level, so a fence also takes every
# single-input cell that one of its cells drives alone. No other cell may enter a fence.
proc fence {block name pattern box} {
  global dbu
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no cells match $pattern for fence $name"
  }
  foreach inst $members {
    $region addInst $inst
  }
  set followers 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set load [[lindex $loads 0] getInst]
      set inputs [lsearch -all -inline -regexp [lmap pin [$load getITerms] {
        expr {[$pin isInputSignal] ? [[$pin getMTerm] getName] : ""}}] {.}]
      if {[llength $inputs] == 1 && [$load getRegion] eq "NULL" && ![[$load getMaster] isBlock]} {
        $region addInst $load
        incr followers
      }
    }
  }
  return [expr {[llength $members] + $followers}]
}

# Sum the cell area with every flop counted as its scan twin
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]
      && [dict exists $twin_of $base]} {
    set twin [[ord::get_db] findMaster [dict get $twin_of $base]$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cell area with scan flops %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The core height is a multiple of eight rows (2.16 um), which is also a multiple of the
# M4 pitch, so macros flush with the core top keep their pins on the M4 tracks.
set row_group [expr {8 * $row_height}]
set margin $core_margin
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set die_height [expr {(2.0 * $margin * ($core_aspect + 1)
    + sqrt(4.0 * $margin ** 2 * ($core_aspect + 1) ** 2 - 4.0 * $core_aspect * (4.0 * $margin ** 2 - $core_target)))
    / (2.0 * $core_aspect)}]
  set core_height [expr {round(($die_height - 2 * $margin) / $row_group) * $row_group}]
  set die_height [expr {$core_height + 2 * $margin}]

  # Pick the site-snapped width that best balances utilization against aspect
  set best Inf
  set start [expr {round(($core_aspect * $die_height - 2 * $margin) / $site_width)}]
  for {set sites [expr {$start - 200}]} {$sites <= $start + 200} {incr sites} {
    set width [expr {$sites * $site_width}]
    set utilization_error [expr {abs($core_target / ($width * $core_height) - 1.0)}]
    set aspect_error [expr {abs(($width + 2 * $margin) / $die_height / $core_aspect - 1.0)}]
    if {max($utilization_error, $aspect_error) < $best} {
      set best [expr {max($utilization_error, $aspect_error)}]
      set core_width $width
    }
  }
  set die_width [expr {$core_width + 2 * $margin}]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core_x0 $margin
set core_y0 $margin
set core_x1 [format %.3f [expr {$die_width - $margin}]]
set core_y1 [format %.3f [expr {$die_height - $margin}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Die %.3f x %.3f um, aspect %.3f, starting utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $utilization]

# Find the macros
set profile_macros [macros_of $block fakeram7_64x256]
set bank_macros [dict create]
foreach inst [macros_of $block fakeregfile_128x64] {
  set path [string map {\\ ""} [$inst getName]]
  if {![regexp {bank[^0-9.]*([0-9]+)} $path -> bank]} {
    error "no bank index in the name of [$inst getName]"
  }
  dict set bank_macros [scan $bank %d] $inst
}
if {[llength $profile_macros] != 2 || [dict size $bank_macros] != $slot_count} {
  error "expected 2 profile macros and $slot_count side-band banks,\
    found [llength $profile_macros] and [dict size $bank_macros]"
}

# Place the profile macros
# The pair faces one channel: the west macro is mirrored so its pins face east.
set ram_width [expr {double([[[lindex $profile_macros 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $profile_macros 0] getMaster] getHeight]) / $dbu}]
lassign $profile_x profile_west profile_east
set ram_y $core_y0
set ram_west_x [snap $profile_west $core_x0 $site_width]
set ram_east_x [snap [expr {$profile_east - $ram_width}] $core_x0 $site_width]
place_macro -macro_name [[lindex $profile_macros 0] getName] -location [list $ram_west_x $ram_y] \
  -orientation MY -exact
place_macro -macro_name [[lindex $profile_macros 1] getName] -location [list $ram_east_x $ram_y] \
  -orientation R0 -exact
set channels [list [list [expr {$ram_west_x + $ram_width}] $ram_y $ram_east_x [expr {$ram_y + $ram_height}]]]

# Place the side-band banks under their slot columns
# Bank 2i is mirrored so that each pair faces its own channel. The channel narrows only
# where a pair would otherwise touch the next one.
set bank_width [expr {double([[[dict get $bank_macros 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[dict get $bank_macros 0] getMaster] getHeight]) / $dbu}]
set columns_east [expr {$die_width - $slot_columns_east_margin}]
set pair_pitch [expr {2.0 * ($columns_east - $slot_columns_west) / $slot_count}]
set channel [expr {min($bank_channel, $pair_pitch - 2 * $bank_width - 2 * $site_width)}]
for {set pair 0} {$pair < $slot_count / 2} {incr pair} {
  set pair_x [expr {$slot_columns_west + $pair * $pair_pitch + ($pair_pitch - 2 * $bank_width - $channel) / 2}]
  set even_x [snap $pair_x $core_x0 $site_width]
  set odd_x [snap [expr {$even_x + $bank_width + $channel}] $core_x0 $site_width]
  place_macro -macro_name [[dict get $bank_macros [expr {2 * $pair}]] getName] \
    -location [list $even_x $core_y0] -orientation MY -exact
  place_macro -macro_name [[dict get $bank_macros [expr {2 * $pair + 1}]] getName] \
    -location [list $odd_x $core_y0] -orientation R0 -exact
  lappend channels [list [expr {$even_x + $bank_width}] $core_y0 $odd_x [expr {$core_y0 + $bank_height}]]
}
foreach inst [concat $profile_macros [dict values $bank_macros]] {
  $inst setPlacementStatus FIRM
}

# Put the container bus register at the west end of the slot columns
set band_bottom [expr {$core_y0 + max($bank_height, $ram_height)}]
set fenced [fence $block bus_register $bus_register_cells [list \
  [snap [expr {$slot_columns_west - $bus_register_width}] $core_x0 $site_width] $band_bottom \
  $slot_columns_west $core_y1]]
puts "Fenced $fenced cells of the container bus register"

# Give each slot a strip in its own column and each bank a strip above its pin channel
# Column 2i is the west half of pair i and column 2i+1 the east half. The bank strips meet
# over the middle of the pair's channel, and the slot strips lie at the outer edges of the
# pair, which leaves room between them for the merge logic and the repeaters.
set column_y0 [expr {$core_y0 + $bank_height}]
set column_counts {}
for {set slot 0} {$slot < $slot_count} {incr slot} {
  set pair_x0 [expr {$slot_columns_west + ($slot / 2) * $pair_pitch}]
  set middle [expr {$pair_x0 + $pair_pitch / 2}]
  if {$slot % 2 == 0} {
    set slot_box [list [expr {$pair_x0 + $strip_margin}] [expr {$pair_x0 + $strip_margin + $slot_strip_width}]]
    set bank_box [list [expr {$middle - $bank_strip_gap / 2 - $bank_strip_width}] [expr {$middle - $bank_strip_gap / 2}]]
  } else {
    set pair_x1 [expr {$pair_x0 + $pair_pitch}]
    set slot_box [list [expr {$pair_x1 - $strip_margin - $slot_strip_width}] [expr {$pair_x1 - $strip_margin}]]
    set bank_box [list [expr {$middle + $bank_strip_gap / 2}] [expr {$middle + $bank_strip_gap / 2 + $bank_strip_width}]]
  }
  set counts {}
  foreach kind {slot bank} pattern [list $slot_strip_cells $bank_strip_cells] box [list $slot_box $bank_box] {
    lassign $box x0 x1
    set x0 [snap $x0 $core_x0 $site_width]
    set x1 [snap $x1 $core_x0 $site_width]
    lappend counts [fence $block ${kind}_strip_$slot [format $pattern $slot] [list $x0 $column_y0 $x1 $core_y1]]
  }
  lappend column_counts [join $counts +]
}
puts "Fenced slot and bank cells by column: [join $column_counts {, }]"

# Keep unrelated logic out of the pin channels
# The blockages are soft, so the legalizer can still put hold buffers there later.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1] -soft
}

# Keep logic out of the mouth of each pin channel above its macros
# With the cells packed to the mouth of the profile pair's channel, global routing after
# the tree overflowed there by 11 tracks, and detailed routing left shorts. The blockages
# are soft, since the rows there end in fixed end caps.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $channel_mouth_margin}] $y1 [expr {$x1 + $channel_mouth_margin}] \
    [expr {$y1 + $channel_mouth_height}]] -soft
}

# Cut rows at the macros and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve every third M7 track for the die's crossing buses
set reserved [$tech findLayer $reserved_layer]
set reserved_grid [$block findTrackGrid $reserved]
set half_width [expr {[$reserved getWidth] / 2}]
set die_top [expr {round($die_height * $dbu)}]
set reserved_count 0
foreach x [$reserved_grid getGridX] {
  if {$reserved_count % $reserved_track_step == 0} {
    odb::dbObstruction_create $block $reserved [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
  }
  incr reserved_count
}
puts "Blocked [expr {($reserved_count + $reserved_track_step - 1) / $reserved_track_step}] of $reserved_count $reserved_layer tracks"

source [file join [file dirname [info script]] pins.tcl]

source [file join [file dirname [info script]] scan_swap.tcl]

# Report and save
report_stage 2_floorplan
write_db [file join $build_dir 2_floorplan.odb]
write_def [file join $build_dir 2_floorplan.def]
