`verilator_config
// The package also serves other units, whose widths these units do not use
lint_off -rule UNUSEDPARAM -file "*rtl/rsse_pkg.sv"
