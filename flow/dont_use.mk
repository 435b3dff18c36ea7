# Cells barred from the flow

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred.
# The platform sets this list itself, so it goes on make's command line.
# The platform bars every cell of fractional drive (*xp*). Those stay barred,
# family by family, except the hold buffers HB1xp67 to HB4xp67: with
# BUFx2 alone, hold repair put 3,633 buffers into R14's partition (2,210 at
# scan inputs), which took its utilization to 59.2%.
LDB_XP_FAMILIES := A2O1A1 AOI HA INV MAJ NAND NOR O2A1O1I OAI XNOR XOR
LDB_DONT_USE := *x1p*_ASAP7* $(foreach family,$(LDB_XP_FAMILIES),$(family)*xp*_ASAP7*) ICG* DFFHQx4*

# Synthesis takes no hold buffer. SLVT is kept out of synthesis and left to timing repair, which uses it only
# on failing paths. With it, ABC made 27% of the partition's cells SLVT,
# against our limit of 25%.
LDB_SYNTH_DONT_USE := $(LDB_DONT_USE) HB* SDF* *_ASAP7_75t_SL
