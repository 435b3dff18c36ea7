# Cells barred at the top

# The top bars the hold buffers as well. Freed, the partition's port
# buffering took HB3xp67 for its inputs (82 ps a stage at SS in R15), and
# the top's budgets run through its ports and the ctl_ repeaters.
LDB_CORE_DONT_USE := $(LDB_DONT_USE) HB*
