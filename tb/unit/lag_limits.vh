// Limits of the pipeline-level lag testbench, written by scripts/lag_bound.py --limits
`define LATENCY_MAX_NS 1774
`define LATENCY_RUNT_MAX_NS 1969
`define RUNT_DECAY_NS 15.7
`define LAG_MAX_ENC_NS 1166
`define LAG_MAX_DEC_NS 1376
`define LOOKUP_MAX_NS 1232
`define READ_WAIT_MAX_NS 507
`define READ_WAIT_MIN_NS 506
`define FRONT_NS 44
`define BACK_NS 144
