# Registers kept for the metal fix

# The read path records the rank and end of the last read for the seamless
# rank switch, and nothing reads them until the metal fix does. They are held
# through the floorplan's dead-logic removal and released after it, because a
# dont_touch register blocks buffering of its clock and scan enable.
set_dont_touch [get_cells -hierarchical *u_read_path.last_read_*]
