-DFUNCTIONAL
tests/unit/rate_buffer_tb.sv
rtl/rawc_sync.sv
rtl/rawc_clock_gate.sv
tests/unit/sg13g2_slgcp_1.sv
rtl/rawc_sram_2p.sv
rtl/rawc_rate_buffer.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
