`verilator_config

lint_off -file "*/mgu_fmul.v"
lint_off -file "*/mgu_fadd.v"
lint_off -file "*/mgu_*_table.v"
lint_off -file "*/asap7_cells.v"
