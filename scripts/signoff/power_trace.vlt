`verilator_config
// Only the netlist's nets are traced
tracing_off -scope "cheju_mc_tb" -levels 1
tracing_off -scope "cheju_mc_tb.model*"
tracing_off -scope "cheju_mc_tb.stimulus*"
