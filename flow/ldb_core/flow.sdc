# Constraints for the implementation flow: the functional mode with scan_en free
set ::ldb_scan_en_free 1
source $::env(LDB_ROOT)/constraints/ldb_core_func.sdc

# scan_en settles for several cycles before a capture, so its tree gets two
# cycles here. Shift mode holds it to its own budget.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
