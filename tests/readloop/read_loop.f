// =============================================================================
// read_loop.f
// Source list of the read loop testbench
// =============================================================================

-f tb/bench.f
tests/readloop/read_loop_tb.sv
