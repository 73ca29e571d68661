// =============================================================================
// lane_idle.f
// Source list of the lane idle testbench
// =============================================================================

// kit models of the macros and the clock-gate cell, the macros without timing checks
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

// lane
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_1p_512x64.sv
rtl/common/sram_2p_512x32.sv
rtl/common/twiddle_rom.sv
rtl/lane/butterfly.sv
rtl/lane/code_loader.sv
rtl/lane/fft_engine.sv
rtl/lane/lane_ctrl.sv
rtl/lane/peak_tracker.sv
rtl/lane/power_unit.sv
rtl/lane/product_port.sv
rtl/lane/search_lane.sv

// reference model and testbench
model/picabo_model_pkg.sv
tests/lane_idle/lane_idle_tb.sv
