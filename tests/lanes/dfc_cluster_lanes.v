// Cluster lane count for the testbench

module dfc_cluster_lanes;

    parameter LANES = 16;

    // Build the cluster under test at this lane count
    defparam dfc_cluster_tb.dut.LANES = LANES;

`ifdef TILE_LANES
    // Hold every tile at TILE_LANES whatever the cluster's count, which rebuilds a cluster that keeps its LANES to itself
    defparam dfc_cluster_tb.dut.u_tile_r0_c0.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r0_c1.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r0_c2.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r0_c3.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r1_c0.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r1_c1.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r1_c2.LANES = `TILE_LANES;
    defparam dfc_cluster_tb.dut.u_tile_r1_c3.LANES = `TILE_LANES;
`endif

endmodule
