`verilator_config

// Trace the design alone
tracing_off -scope "vectors_top" -levels 1
tracing_off -scope "vectors_top.bench" -levels 1
tracing_off -scope "vectors_top.bench.unnamedblk*"

// Leave out the memory model's internals, whose real-valued times VCD readers refuse
tracing_off -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
