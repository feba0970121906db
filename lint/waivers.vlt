`verilator_config
// the package serves every unit, so one unit alone uses only part of it
lint_off -rule UNUSEDPARAM -file "*/wb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/wb_pkg.sv"
