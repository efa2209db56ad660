// Engine size: lanes per correlator slice. Patterns are four per lane.
`ifndef IGS_PARAMS_VH
`define IGS_PARAMS_VH
`define IGS_LANES 2
`endif
