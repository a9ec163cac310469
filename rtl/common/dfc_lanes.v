// Lane count of both levels

// Set DFC_LANES to 8, 16 or 24 when the design is compiled, for the tile and the cluster alike
`ifndef DFC_LANES
`define DFC_LANES 16
`endif
