# Layout settings

# Platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The bank macro is read from a run-time copy of its view. The platform's view runs its
# M4 supply stripes to 0.024 um from 78 of its signal pins, closer than any wire into
# those pins may come, so the copy draws them back to the edge of its M4 obstruction.
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $::env(FLOW_BUILD)/views/fakeregfile_128x64.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
# The macros have one typical view, which serves both corners.
lappend slow_libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
lappend fast_libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Cells kept out of layout repair
# SLVT is left to synthesis alone, so repair never raises the SLVT share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Floorplan: outline
set site_name asap7sc7p5t
set core_utilization 0.46
set core_aspect 3.0
set core_margin 2.16
# Outline fixed at RTL freeze, {die_width die_height} in um; empty while it is computed.
set frozen_die {311.148 103.680}

# Floorplan: scan flops
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan: macro regions, in um from the die's west edge
# Both macro rows stand on the south edge. With the profile pair on the north edge, the
# header bus had only M6 over it and met the bank row's M1 to M4 blockage in a 19 um gap
# at x 90, where global routing overflowed by 1,000 tracks.
set profile_x {14.0 90.0}
set slot_columns_west 92.0
set slot_columns_east_margin 15.0
set slot_count 16
set bank_channel 9.0
set macro_halo 1.08
# Mouth of each pin channel above the macros, kept clear of logic, in um
set channel_mouth_height 6.0
set channel_mouth_margin 6.0

# Floorplan: fences in the slot region, widths in um
# Patterns match unescaped instance names, %d standing for the slot. The two bank strips
# of a pair stand over its pin channel with a gap between them, and the slot strips at
# the pair's outer edges. Strips of 4.25 um held the bank logic at 55% and overflowed.
set bus_register_width 16.0
set bus_register_cells {^u_xbar\.(?!g_slot)}
set slot_strip_width 3.5
set slot_strip_cells {^u_xbar\.g_slot\[%d\]\.}
set bank_strip_width 5.5
set bank_strip_gap 2.0
set bank_strip_cells {^u_sideband\.g_bank\[%d\]\.}
set strip_margin 0.5

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Floorplan: pins
set pin_layers_ew {M4 M6}
set pin_layers_ns {M5 M3}
set pin_track_step 2
set pin_length 0.084
set pin_corner_keepout 1.0
# Pin table of release 1.0, which fixes the pins that its layout left to the pin placer
set released_pin_table handoff/hv_slicer_pins.csv

# Floorplan: routing layers and the die's M7 reservation
set signal_layers M1-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_track_step 3

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
# Each bank macro draws about 7.5 mW through its own M5 straps, from the bottom of the
# macro up to the first M8 strap of its net. Straps of 0.12 um every 1.536 um dropped 8 mV
# there, so the macro straps are wider and twice as dense.
set macro_strap_width 0.216
set macro_strap_pitch 0.768
# M8 carries no signals, so its straps are as wide as those on M9, which spreads the
# current of the bank row sideways to the feed points.
set m8_strap_width 1.6
set m8_strap_pitch 10.0
set m8_strap_offset 3.5
set m9_strap_width 1.6
# The M8 and M9 pitches divide the feed point pitch, so every feed point falls on a
# crossing of an M8 and an M9 strap of its net, 30 um from the next.
set m9_strap_pitch 7.5
# Cut pitches hold pdngen's stacked vias to the spacing that the V6 and V8 rules want.
set via67_cut_pitch {0.34 0.08}
set via89_cut_pitch {0.114 0.114}
# Rows of cuts in each stack from M5 up to M8, in the core and the macro grids. Each row
# widens the stack's M6 pad, which blocks M6 tracks under every M8 strap. With four rows
# in the macro grids too, global routing after the tree overflowed by 27 tracks in the
# gcell rows under the M8 straps, and by 10 with three; two rows left 3, and a drop of
# 2.6% at the bank macros against the limit of 3%.
set via58_rows 2
set macro_via58_rows $via58_rows
set source_pitch 30.0

# Placement
set place_density 0.60
set place_seed 1
set scan_chain_limit 600
set timing_report_paths 10

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set clock_max_skew 30
# The macros' clock pins are clocked ahead of the registers' mean arrival, by this many ps
# at the fast corner, where their 50 ps input hold binds.
set macro_clock_advance 30
set macro_clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_max_skew 20
set balance_buffer BUFx4_ASAP7_75t_L
set balance_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Delay cells, the first of them the one that is set first, of which one clocks each
# cfg_clk register so that one that exchanges data with clk registers sits near its own
# partners' mean arrival (crossing_skew.tcl). Levelling the means alone left one +12.0 ps
# from its partners at SS once the S3 containers had gates of their own (run r27).
set crossing_skew_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The chain is then set for the register that needs the earliest clock, this many ps
# earlier still, and made of these buffers
set crossing_skew_margin 0
set crossing_skew_chain_buffer $balance_buffer

# The clk registers clocked more than this many ps ahead of the latest at the slow corner
# get a buffer in front after routing; empty for none
set register_trim_limit {}
set register_trim_cell BUFx2_ASAP7_75t_L

# Timing repair, in ps
set setup_margin 0
# With the S3 containers behind four gates each, the scan links between registers of
# different gates were the least hold at FF (+4.3 ps in sign-off at a margin of 5, run
# r26), below release 1.1's +6.6 ps.
set hold_margin 8
# Hold uncertainty from clk to cfg_clk, in ps, at which hold is repaired; empty to keep the
# constraints' (crossing_skew.tcl)
# With the delay cells chosen on the routed wires, clk to cfg_clk hold came out -2.7 ps at FF
# with clk at 5 ps and cfg_clk at 60 ps at their ports (run r30), against +6.9 ps with both at
# 5 ps, where the repair had left those paths only its margin. So hold is repaired with the
# constraints' 35 ps of uncertainty between the clocks and 12 ps more, as on the 1.2 GHz
# grade (grade_1g2.tcl).
set crossing_hold_uncertainty 47
# Slew repair on the routed wires, in percent of each limit kept in hand; empty for none
# Without it one repair buffer's input came to 322 ps at SS against 320 on the 1.0 GHz grade
# (run r26), and at 1.2 GHz the scan enable tree and a few repair buffers came up to 53 ps
# over that limit once routed.
set routed_slew_margin 10

# Global route: share of each layer's tracks kept back for the detailed router
# M1 to M3 reach the cells' pins. M4 to M7 carry the container bus and the flit bands as
# long straight wires and need less, and the placer reads the same shares.
set groute_adjustments {M1-M3 0.25 M4-M7 0.10}
# The stage stops above this many tracks over the adjusted capacity. Single tracks in
# scattered gcells, under the M8 straps or along the profile macros' top edge, where raw
# tracks are still free, are left to the detailed router, which must then end clean.
set groute_overflow_limit 20

# Fill
# Decap cells carry M1 shapes that can meet routed wires, so only fillers go in after routing.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Settings of a faster grade, which override those above
if {[info exists ::env(FLOW_GRADE)]} {
  source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}
