rtl/rsse_pkg.sv
rtl/rsse_clock_gate.sv
rtl/rsse_sram_256x64.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/rsse_ingress.sv
rtl/rsse_bias_rom.sv
rtl/rsse_prefilter.sv
rtl/rsse_blockbuf.sv
rtl/rsse_ctrl.sv
tests/unit/ctrl/tb_xcheck.sv
