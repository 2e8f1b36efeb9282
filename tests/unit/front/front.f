rtl/cap_reset_sync.sv
rtl/cap_ingress.sv
rtl/cap_ingress_skid.sv
rtl/cap_dist.sv
rtl/cap_dist_config.sv
rtl/cap_clock_gate.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/unit/front/front_tb.sv
