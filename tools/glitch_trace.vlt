`verilator_config

// Every signal is dumped whatever $dumpvars names, so the trace is cut to
// the levels of the top and of the tile that the replay reads.
tracing_off -scope "glitch_dump.tb*"
tracing_on -scope "glitch_dump.tb.dut" -levels 1
tracing_on -scope "glitch_dump.tb.dut.u_tile0" -levels 1
