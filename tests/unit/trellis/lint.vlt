`verilator_config
// The package also serves other units, whose widths this unit does not use
lint_off -rule UNUSEDPARAM -file "*rtl/rsse_pkg.sv"
