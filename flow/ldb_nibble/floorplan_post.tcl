# Registers for the metal fix released
unset_dont_touch [get_cells -hierarchical *u_read_path.last_read_*]
