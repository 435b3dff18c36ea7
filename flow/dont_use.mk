# Cells barred from the flow

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred.
# The platform sets this list itself, so it goes on make's command line.
LDB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# SLVT is kept out of synthesis and left to timing repair, which uses it only
# on failing paths. With it, ABC made 27% of the partition's cells SLVT,
# against our limit of 25%.
LDB_SYNTH_DONT_USE := $(LDB_DONT_USE) SDF* *_ASAP7_75t_SL
