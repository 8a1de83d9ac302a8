# Settings of the 1.2 GHz grade

# Cells kept out of layout repair
# Repair may take SLVT cells on the paths that need them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Fill
# SLVT cells stand on their own implant, which only SLVT fillers continue.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Slew repair on the routed wires
set routed_slew_margin 10
