`verilator_config
lint_off -rule PINCONNECTEMPTY
lint_off -rule DECLFILENAME -file "*/qru_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/qru_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*/qru_top.sv"
