read_db $::env(SCAN_DB)
write_verilog build/scan_shift/mgu.v
