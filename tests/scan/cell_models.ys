read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/AO_LVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/INVBUF_LVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/OA_LVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/SIMPLE_LVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/SEQ_LVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/AO_SLVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/INVBUF_SLVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/OA_SLVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/SIMPLE_SLVT.lib
read_liberty -ignore_miss_func -ignore_miss_dir build/scan_shift/lib/SEQ_SLVT.lib
write_verilog -noattr build/scan_shift/cells.v
