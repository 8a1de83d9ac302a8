# Layout settings

# Platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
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
lappend slow_libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
set rc_script $platform_dir/setRC.tcl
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
set frozen_die {}

# Floorplan: scan flops
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan: macro regions, in um from the die's west edge
# The profile pair ends 2 um short of the bank row. Where both macro rows overlap in x,
# M2 and M4 are left with a 21 um gap between them and the header bus overflowed there.
set profile_x {14.0 90.0}
set slot_columns_west 92.0
set slot_columns_east_margin 15.0
set slot_count 16
set bank_channel 9.0
set macro_halo 1.08

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Floorplan: pins
set pin_layers_ew {M4 M6}
set pin_layers_ns {M5 M3}
set pin_track_step 2
set pin_length 0.084
set pin_corner_keepout 1.0

# Floorplan: routing layers and the die's M7 reservation
set signal_layers M1-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_track_step 3

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set macro_strap_pitch 1.536
set m8_strap_width 1.0
set m8_strap_pitch 10.8
set m9_strap_width 1.6
# The M9 pitch divides the feed point pitch, so feed points fall on straps 30 um apart.
set m9_strap_pitch 7.5
# Cut pitches hold pdngen's stacked vias to the spacing that the V6 and V8 rules want.
set via67_cut_pitch {0.34 0.08}
set via89_cut_pitch {0.114 0.114}
set source_pitch 30.0

# Placement
set place_density 0.60
set place_seed 1
set scan_chain_limit 600
set timing_report_paths 10

# Global route
set groute_adjustment 0.25
