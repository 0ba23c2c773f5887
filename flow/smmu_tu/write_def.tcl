read_db $::env(TU_DB)
write_def $::env(TU_DEF)
write_verilog $::env(TU_VERILOG)
