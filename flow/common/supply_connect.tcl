# Supply pins of the cells that placement added
# Timing repair inserts buffers after the power grid's global_connect, so we
# join their VDD and VSS here, once placement is legal.
global_connect
