# RTL of each level

LDB_TOP_ONLY = ldb_core ldb_bcom_decoder ldb_cw_file ldb_cmd_pipe ldb_train_seq
LDB_PACKAGE = $(LDB_ROOT)/rtl/ldb_pkg.sv
LDB_ALL_RTL = $(LDB_PACKAGE) $(filter-out $(LDB_PACKAGE),$(sort $(wildcard $(LDB_ROOT)/rtl/*.sv)))
LDB_NIBBLE_RTL = $(filter-out $(patsubst %,$(LDB_ROOT)/rtl/%.sv,$(LDB_TOP_ONLY)),$(LDB_ALL_RTL))
