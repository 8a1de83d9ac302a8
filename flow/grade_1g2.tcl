# Settings of the 1.2 GHz grade

# Cells kept out of layout repair
# Repair may take SLVT cells on the paths that need them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Fill
# SLVT cells stand on their own implant, which only SLVT fillers continue.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Power grid over the macros
# With 20% more current the drop at a bank macro reached 3.08% at the grade's macro power
# (2.4 and 4.8 mW), all of it on the way from the macro's M4 pins up to the M8 strap and its
# feed points. Wider M5 straps and two more rows of cuts in each stack from M5 to M8 lower
# that path's resistance; the extra M6 pads stand over the macros, clear of the bit bands.
set macro_strap_width 0.312
set macro_via58_rows 4

# Clock of the cfg_clk registers
# Levelling the means of the crossing registers left single ones up to 20.3 ps from their
# partners' mean at SS (run r21). An SLVT chain scales from FF to SS as the clk tree does,
# and a delay cell on each cfg_clk register places it by a few ps (crossing_skew.tcl).
set crossing_skew_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set crossing_skew_chain_buffer BUFx4_ASAP7_75t_SL

# Hold from clk to cfg_clk over the clock ports' transition range
# The die keeps each clock port between 5 and 60 ps. With the cfg_clk registers level with
# their clk partners, clk to cfg_clk hold came out -2.5 ps at FF with clk at 5 ps and cfg_clk
# at 60 ps (run r23), where the repair had left them 4 to 5 ps at the constraints' driving
# cells; repairing at those transitions instead broke setup at the driving cells (run r24).
# So hold is repaired with the constraints' 35 ps of uncertainty between the clocks and
# 12 ps more: cfg_clk at 60 ps rather than 5 ps took 7 ps of those paths' hold at FF (run
# r23), and clk at 5 ps rather than at its driving cell takes more.
set crossing_hold_uncertainty 47

# Spread of the clk tree
# With the S3 containers behind gates of their own, six registers of the engine and S2
# were clocked 45.8 ps ahead of the latest at SS (run r27), over the clock tree check's
# 40 ps, so those more than 37 ps ahead get a buffer in front.
set register_trim_limit 37
