// Cluster top

module dfc_cluster (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [255:0] operand_north_in_data,
    input  wire [3:0]   operand_north_in_valid,
    output wire [255:0] operand_north_out_data,
    output wire [3:0]   operand_north_out_valid,
    input  wire [255:0] operand_south_in_data,
    input  wire [3:0]   operand_south_in_valid,
    output wire [255:0] operand_south_out_data,
    output wire [3:0]   operand_south_out_valid,
    input  wire [127:0] operand_west_in_data,
    input  wire [1:0]   operand_west_in_valid,
    output wire [127:0] operand_west_out_data,
    output wire [1:0]   operand_west_out_valid,
    input  wire [127:0] operand_east_in_data,
    input  wire [1:0]   operand_east_in_valid,
    output wire [127:0] operand_east_out_data,
    output wire [1:0]   operand_east_out_valid,
    input  wire [3:0]   stall_north_in,
    output wire [3:0]   stall_north_out,
    input  wire [3:0]   stall_south_in,
    output wire [3:0]   stall_south_out,
    input  wire [1:0]   stall_west_in,
    output wire [1:0]   stall_west_out,
    input  wire [1:0]   stall_east_in,
    output wire [1:0]   stall_east_out,
    input  wire [63:0]  ring_in_data,
    input  wire         ring_in_valid,
    output wire [63:0]  ring_out_data,
    output wire         ring_out_valid,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    localparam LANES = `DFC_LANES;
    localparam [31:0] IDENTITY = 32'h4446_4300 + LANES;

    // Resets
    // The core reset's last stage has one copy for each group of users below, so that no copy drives its reset
    // across the die: the deskew buffers, the four stall groups, the stall tree, the clock control, the ring
    // crossing, the configuration bus, the top registers and the eight tiles.
    localparam RESET_DESKEW = 0;
    localparam RESET_STALL_GROUP = 12;
    localparam RESET_STALL_TREE = 16;
    localparam RESET_CLOCK_CONTROL = 17;
    localparam RESET_RING_CROSSING = 18;
    localparam RESET_CONFIG_BUS = 19;
    localparam RESET_TOP_REGISTERS = 20;
    localparam RESET_TILE = 21;
    localparam RESET_COPIES = 29;
    wire [RESET_COPIES-1:0] core_reset_n;
    wire                    ring_reset_n;

    // Boundary streams, numbered north 0-3, south 4-7, west 8-9, east 10-11
    wire [767:0] stream_in_data;
    wire [11:0]  stream_in_valid;
    wire [11:0]  stream_stall_in;
    wire [767:0] skew_read_data;
    wire [11:0]  skew_read_valid;
    wire [11:0]  skew_stall;
    wire [11:0]  skew_overflow;
    wire [59:0]  skew_level;
    wire [59:0]  skew_available;
    wire [11:0]  edge_tile_stall;
    wire [35:0]  edge_deficit;
    wire [11:0]  edge_out_valid;
    wire [11:0]  boundary_out_valid;

    // Freeze
    wire [4:0]   stall_tree;
    wire         overfill;
    wire [11:0]  enabled_stall;
    wire [11:0]  shortfall;
    wire [7:0]   tile_cause;
    wire         wavefront_enable;
    wire         tile_clock_enable;
    wire [7:0]   tile_stall_request;
    wire [7:0]   tile_error;

    // Top registers
    wire         run;
    wire [11:0]  deskew_enable;
    wire [11:0]  stall_enable;
    wire [31:0]  register_read_data;
    wire         register_write;

    // Ring and configuration bus
    wire         core_ready;
    wire         access_request;
    wire         access_write;
    wire [3:0]   access_target;
    wire [7:0]   access_address;
    wire [31:0]  access_write_data;
    wire         access_complete;
    wire         access_not_ready;
    wire [31:0]  access_read_data;
    wire         core_start;
    wire         core_done;
    wire [7:0]   tile_config_valid;
    wire         config_write;
    wire [7:0]   config_address;
    wire [31:0]  config_write_data;
    wire [255:0] tile_read_data;

    // Scan
    wire [31:0]  tile_scan_out;

    // Deficits of ports that face another tile, which the top never reads
    wire [59:0]  unused_interior_deficit;

    // Interior streams, named by the sending tile and port
    wire [63:0] r0_c0_south_out_data;
    wire        r0_c0_south_out_valid;
    wire        r0_c0_south_stall_out;
    wire [63:0] r0_c0_east_out_data;
    wire        r0_c0_east_out_valid;
    wire        r0_c0_east_stall_out;
    wire [63:0] r0_c1_south_out_data;
    wire        r0_c1_south_out_valid;
    wire        r0_c1_south_stall_out;
    wire [63:0] r0_c1_east_out_data;
    wire        r0_c1_east_out_valid;
    wire        r0_c1_east_stall_out;
    wire [63:0] r0_c1_west_out_data;
    wire        r0_c1_west_out_valid;
    wire        r0_c1_west_stall_out;
    wire [63:0] r0_c2_south_out_data;
    wire        r0_c2_south_out_valid;
    wire        r0_c2_south_stall_out;
    wire [63:0] r0_c2_east_out_data;
    wire        r0_c2_east_out_valid;
    wire        r0_c2_east_stall_out;
    wire [63:0] r0_c2_west_out_data;
    wire        r0_c2_west_out_valid;
    wire        r0_c2_west_stall_out;
    wire [63:0] r0_c3_south_out_data;
    wire        r0_c3_south_out_valid;
    wire        r0_c3_south_stall_out;
    wire [63:0] r0_c3_west_out_data;
    wire        r0_c3_west_out_valid;
    wire        r0_c3_west_stall_out;
    wire [63:0] r1_c0_north_out_data;
    wire        r1_c0_north_out_valid;
    wire        r1_c0_north_stall_out;
    wire [63:0] r1_c0_east_out_data;
    wire        r1_c0_east_out_valid;
    wire        r1_c0_east_stall_out;
    wire [63:0] r1_c1_north_out_data;
    wire        r1_c1_north_out_valid;
    wire        r1_c1_north_stall_out;
    wire [63:0] r1_c1_east_out_data;
    wire        r1_c1_east_out_valid;
    wire        r1_c1_east_stall_out;
    wire [63:0] r1_c1_west_out_data;
    wire        r1_c1_west_out_valid;
    wire        r1_c1_west_stall_out;
    wire [63:0] r1_c2_north_out_data;
    wire        r1_c2_north_out_valid;
    wire        r1_c2_north_stall_out;
    wire [63:0] r1_c2_east_out_data;
    wire        r1_c2_east_out_valid;
    wire        r1_c2_east_stall_out;
    wire [63:0] r1_c2_west_out_data;
    wire        r1_c2_west_out_valid;
    wire        r1_c2_west_stall_out;
    wire [63:0] r1_c3_north_out_data;
    wire        r1_c3_north_out_valid;
    wire        r1_c3_north_stall_out;
    wire [63:0] r1_c3_west_out_data;
    wire        r1_c3_west_out_valid;
    wire        r1_c3_west_stall_out;

    // Synchronize both resets
    dfc_reset_synchronizer #(
        .COPIES(RESET_COPIES)
    ) u_core_reset_synchronizer (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset_out_n(core_reset_n)
    );

    dfc_reset_synchronizer u_ring_reset_synchronizer (
        .clk        (ring_clk),
        .reset_in_n (ring_rst_n),
        .reset_out_n(ring_reset_n)
    );

    // Gather the boundary ports into streams
    assign stream_in_data = {operand_east_in_data, operand_west_in_data, operand_south_in_data, operand_north_in_data};
    assign stream_in_valid = {operand_east_in_valid, operand_west_in_valid, operand_south_in_valid, operand_north_in_valid};
    assign stream_stall_in = {stall_east_in, stall_west_in, stall_south_in, stall_north_in};

    assign stall_north_out = skew_stall[3:0];
    assign stall_south_out = skew_stall[7:4];
    assign stall_west_out = skew_stall[9:8];
    assign stall_east_out = skew_stall[11:10];

    assign operand_north_out_valid = boundary_out_valid[3:0];
    assign operand_south_out_valid = boundary_out_valid[7:4];
    assign operand_west_out_valid = boundary_out_valid[9:8];
    assign operand_east_out_valid = boundary_out_valid[11:10];

    // Deskew buffers
    genvar stream;
    generate
        for (stream = 0; stream < 12; stream = stream + 1) begin : gen_deskew
            dfc_deskew_buffer u_deskew (
                .clk        (clk),
                .reset_n    (core_reset_n[RESET_DESKEW+stream]),
                .test_mode  (test_mode),
                .active     (wavefront_enable),
                .write_data (stream_in_data[64*stream+63:64*stream]),
                .write_valid(stream_in_valid[stream]),
                .tile_stall (edge_tile_stall[stream]),
                .read_data  (skew_read_data[64*stream+63:64*stream]),
                .read_valid (skew_read_valid[stream]),
                .stall      (skew_stall[stream]),
                .overflow   (skew_overflow[stream]),
                .level      (skew_level[5*stream+4:5*stream]),
                .available  (skew_available[5*stream+4:5*stream])
            );
        end
    endgenerate

    // Stall tree, with one group register per cluster edge so that each can be placed in its own band
    dfc_stall_group #(
        .STREAMS(4)
    ) u_stall_north (
        .clk           (clk),
        .reset_n       (core_reset_n[RESET_STALL_GROUP+0]),
        .boundary_stall(stream_stall_in[3:0]),
        .stall_enable  (stall_enable[3:0]),
        .deskew_enable (deskew_enable[3:0]),
        .available     (skew_available[19:0]),
        .deficit       (edge_deficit[11:0]),
        .stall_group   (stall_tree[0]),
        .enabled_stall (enabled_stall[3:0]),
        .shortfall     (shortfall[3:0])
    );

    dfc_stall_group #(
        .STREAMS(4)
    ) u_stall_south (
        .clk           (clk),
        .reset_n       (core_reset_n[RESET_STALL_GROUP+1]),
        .boundary_stall(stream_stall_in[7:4]),
        .stall_enable  (stall_enable[7:4]),
        .deskew_enable (deskew_enable[7:4]),
        .available     (skew_available[39:20]),
        .deficit       (edge_deficit[23:12]),
        .stall_group   (stall_tree[1]),
        .enabled_stall (enabled_stall[7:4]),
        .shortfall     (shortfall[7:4])
    );

    dfc_stall_group #(
        .STREAMS(2)
    ) u_stall_west (
        .clk           (clk),
        .reset_n       (core_reset_n[RESET_STALL_GROUP+2]),
        .boundary_stall(stream_stall_in[9:8]),
        .stall_enable  (stall_enable[9:8]),
        .deskew_enable (deskew_enable[9:8]),
        .available     (skew_available[49:40]),
        .deficit       (edge_deficit[29:24]),
        .stall_group   (stall_tree[2]),
        .enabled_stall (enabled_stall[9:8]),
        .shortfall     (shortfall[9:8])
    );

    dfc_stall_group #(
        .STREAMS(2)
    ) u_stall_east (
        .clk           (clk),
        .reset_n       (core_reset_n[RESET_STALL_GROUP+3]),
        .boundary_stall(stream_stall_in[11:10]),
        .stall_enable  (stall_enable[11:10]),
        .deskew_enable (deskew_enable[11:10]),
        .available     (skew_available[59:50]),
        .deficit       (edge_deficit[35:30]),
        .stall_group   (stall_tree[3]),
        .enabled_stall (enabled_stall[11:10]),
        .shortfall     (shortfall[11:10])
    );

    dfc_stall_tree u_stall_tree (
        .clk               (clk),
        .reset_n           (core_reset_n[RESET_STALL_TREE]),
        .tile_stall_request(tile_stall_request),
        .run               (run),
        .stall_tree        (stall_tree[4]),
        .overfill          (overfill),
        .tile_cause        (tile_cause)
    );

    // Root clock-gate control
    dfc_clock_control u_clock_control (
        .clk               (clk),
        .reset_n           (core_reset_n[RESET_CLOCK_CONTROL]),
        .stall_tree        (stall_tree),
        .tile_out_valid    (edge_out_valid),
        .wavefront_enable  (wavefront_enable),
        .tile_clock_enable (tile_clock_enable),
        .boundary_out_valid(boundary_out_valid)
    );

    // Register ring node
    dfc_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_reset_n     (ring_reset_n),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .core_ready       (core_ready),
        .access_request   (access_request),
        .access_write     (access_write),
        .access_target    (access_target),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .access_complete  (access_complete),
        .access_not_ready (access_not_ready),
        .access_read_data (access_read_data)
    );

    // Ring crossing
    dfc_ring_crossing u_ring_crossing (
        .ring_clk        (ring_clk),
        .ring_reset_n    (ring_reset_n),
        .access_request  (access_request),
        .access_complete (access_complete),
        .access_not_ready(access_not_ready),
        .core_ready      (core_ready),
        .clk             (clk),
        .core_reset_n    (core_reset_n[RESET_RING_CROSSING]),
        .core_start      (core_start),
        .core_done       (core_done)
    );

    // Configuration bus
    dfc_config_bus u_config_bus (
        .clk               (clk),
        .reset_n           (core_reset_n[RESET_CONFIG_BUS]),
        .access_start      (core_start),
        .access_write      (access_write),
        .access_target     (access_target),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (core_done),
        .access_read_data  (access_read_data),
        .tile_config_valid (tile_config_valid),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .tile_read_data    (tile_read_data),
        .register_write    (register_write),
        .register_read_data(register_read_data)
    );

    // Top registers
    dfc_top_registers u_top_registers (
        .clk            (clk),
        .reset_n        (core_reset_n[RESET_TOP_REGISTERS]),
        .write_valid    (register_write),
        .address        (config_address),
        .write_data     (config_write_data[11:0]),
        .read_data      (register_read_data),
        .identity       (IDENTITY),
        .frozen         (~wavefront_enable),
        .overfill       (overfill),
        .deskew_overflow(skew_overflow),
        .tile_error     (tile_error),
        .freeze_cause   ({tile_cause, shortfall, enabled_stall}),
        .deskew_level   (skew_level),
        .run            (run),
        .deskew_enable  (deskew_enable),
        .stall_enable   (stall_enable)
    );

    // Tiles, row 0 north and column 0 west
    dfc_tile u_tile_r0_c0 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+0]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[0]),
        .error             (tile_error[0]),
        .north_deficit     (edge_deficit[2:0]),
        .south_deficit     (unused_interior_deficit[2:0]),
        .east_deficit      (unused_interior_deficit[5:3]),
        .west_deficit      (edge_deficit[26:24]),
        .config_valid      (tile_config_valid[0]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[31:0]),
        .north_in_data     (skew_read_data[63:0]),
        .north_in_valid    (skew_read_valid[0]),
        .north_stall_out   (edge_tile_stall[0]),
        .north_out_data    (operand_north_out_data[63:0]),
        .north_out_valid   (edge_out_valid[0]),
        .north_stall_in    (1'b0),
        .south_in_data     (r1_c0_north_out_data),
        .south_in_valid    (r1_c0_north_out_valid),
        .south_stall_out   (r0_c0_south_stall_out),
        .south_out_data    (r0_c0_south_out_data),
        .south_out_valid   (r0_c0_south_out_valid),
        .south_stall_in    (r1_c0_north_stall_out),
        .east_in_data      (r0_c1_west_out_data),
        .east_in_valid     (r0_c1_west_out_valid),
        .east_stall_out    (r0_c0_east_stall_out),
        .east_out_data     (r0_c0_east_out_data),
        .east_out_valid    (r0_c0_east_out_valid),
        .east_stall_in     (r0_c1_west_stall_out),
        .west_in_data      (skew_read_data[575:512]),
        .west_in_valid     (skew_read_valid[8]),
        .west_stall_out    (edge_tile_stall[8]),
        .west_out_data     (operand_west_out_data[63:0]),
        .west_out_valid    (edge_out_valid[8]),
        .west_stall_in     (1'b0),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[2], scan_in[1], tile_scan_out[0], scan_in[0]}),
        .scan_out          (tile_scan_out[3:0])
    );

    dfc_tile u_tile_r0_c1 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+1]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[1]),
        .error             (tile_error[1]),
        .north_deficit     (edge_deficit[5:3]),
        .south_deficit     (unused_interior_deficit[8:6]),
        .east_deficit      (unused_interior_deficit[11:9]),
        .west_deficit      (unused_interior_deficit[14:12]),
        .config_valid      (tile_config_valid[1]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[63:32]),
        .north_in_data     (skew_read_data[127:64]),
        .north_in_valid    (skew_read_valid[1]),
        .north_stall_out   (edge_tile_stall[1]),
        .north_out_data    (operand_north_out_data[127:64]),
        .north_out_valid   (edge_out_valid[1]),
        .north_stall_in    (1'b0),
        .south_in_data     (r1_c1_north_out_data),
        .south_in_valid    (r1_c1_north_out_valid),
        .south_stall_out   (r0_c1_south_stall_out),
        .south_out_data    (r0_c1_south_out_data),
        .south_out_valid   (r0_c1_south_out_valid),
        .south_stall_in    (r1_c1_north_stall_out),
        .east_in_data      (r0_c2_west_out_data),
        .east_in_valid     (r0_c2_west_out_valid),
        .east_stall_out    (r0_c1_east_stall_out),
        .east_out_data     (r0_c1_east_out_data),
        .east_out_valid    (r0_c1_east_out_valid),
        .east_stall_in     (r0_c2_west_stall_out),
        .west_in_data      (r0_c0_east_out_data),
        .west_in_valid     (r0_c0_east_out_valid),
        .west_stall_out    (r0_c1_west_stall_out),
        .west_out_data     (r0_c1_west_out_data),
        .west_out_valid    (r0_c1_west_out_valid),
        .west_stall_in     (r0_c0_east_stall_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[6], scan_in[3], tile_scan_out[4], scan_in[2]}),
        .scan_out          (tile_scan_out[7:4])
    );

    dfc_tile u_tile_r0_c2 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+2]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[2]),
        .error             (tile_error[2]),
        .north_deficit     (edge_deficit[8:6]),
        .south_deficit     (unused_interior_deficit[17:15]),
        .east_deficit      (unused_interior_deficit[20:18]),
        .west_deficit      (unused_interior_deficit[23:21]),
        .config_valid      (tile_config_valid[2]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[95:64]),
        .north_in_data     (skew_read_data[191:128]),
        .north_in_valid    (skew_read_valid[2]),
        .north_stall_out   (edge_tile_stall[2]),
        .north_out_data    (operand_north_out_data[191:128]),
        .north_out_valid   (edge_out_valid[2]),
        .north_stall_in    (1'b0),
        .south_in_data     (r1_c2_north_out_data),
        .south_in_valid    (r1_c2_north_out_valid),
        .south_stall_out   (r0_c2_south_stall_out),
        .south_out_data    (r0_c2_south_out_data),
        .south_out_valid   (r0_c2_south_out_valid),
        .south_stall_in    (r1_c2_north_stall_out),
        .east_in_data      (r0_c3_west_out_data),
        .east_in_valid     (r0_c3_west_out_valid),
        .east_stall_out    (r0_c2_east_stall_out),
        .east_out_data     (r0_c2_east_out_data),
        .east_out_valid    (r0_c2_east_out_valid),
        .east_stall_in     (r0_c3_west_stall_out),
        .west_in_data      (r0_c1_east_out_data),
        .west_in_valid     (r0_c1_east_out_valid),
        .west_stall_out    (r0_c2_west_stall_out),
        .west_out_data     (r0_c2_west_out_data),
        .west_out_valid    (r0_c2_west_out_valid),
        .west_stall_in     (r0_c1_east_stall_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[10], scan_in[5], tile_scan_out[8], scan_in[4]}),
        .scan_out          (tile_scan_out[11:8])
    );

    dfc_tile u_tile_r0_c3 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+3]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[3]),
        .error             (tile_error[3]),
        .north_deficit     (edge_deficit[11:9]),
        .south_deficit     (unused_interior_deficit[26:24]),
        .east_deficit      (edge_deficit[32:30]),
        .west_deficit      (unused_interior_deficit[29:27]),
        .config_valid      (tile_config_valid[3]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[127:96]),
        .north_in_data     (skew_read_data[255:192]),
        .north_in_valid    (skew_read_valid[3]),
        .north_stall_out   (edge_tile_stall[3]),
        .north_out_data    (operand_north_out_data[255:192]),
        .north_out_valid   (edge_out_valid[3]),
        .north_stall_in    (1'b0),
        .south_in_data     (r1_c3_north_out_data),
        .south_in_valid    (r1_c3_north_out_valid),
        .south_stall_out   (r0_c3_south_stall_out),
        .south_out_data    (r0_c3_south_out_data),
        .south_out_valid   (r0_c3_south_out_valid),
        .south_stall_in    (r1_c3_north_stall_out),
        .east_in_data      (skew_read_data[703:640]),
        .east_in_valid     (skew_read_valid[10]),
        .east_stall_out    (edge_tile_stall[10]),
        .east_out_data     (operand_east_out_data[63:0]),
        .east_out_valid    (edge_out_valid[10]),
        .east_stall_in     (1'b0),
        .west_in_data      (r0_c2_east_out_data),
        .west_in_valid     (r0_c2_east_out_valid),
        .west_stall_out    (r0_c3_west_stall_out),
        .west_out_data     (r0_c3_west_out_data),
        .west_out_valid    (r0_c3_west_out_valid),
        .west_stall_in     (r0_c2_east_stall_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[14], scan_in[7], tile_scan_out[12], scan_in[6]}),
        .scan_out          (tile_scan_out[15:12])
    );

    dfc_tile u_tile_r1_c0 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+4]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[4]),
        .error             (tile_error[4]),
        .north_deficit     (unused_interior_deficit[32:30]),
        .south_deficit     (edge_deficit[14:12]),
        .east_deficit      (unused_interior_deficit[35:33]),
        .west_deficit      (edge_deficit[29:27]),
        .config_valid      (tile_config_valid[4]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[159:128]),
        .north_in_data     (r0_c0_south_out_data),
        .north_in_valid    (r0_c0_south_out_valid),
        .north_stall_out   (r1_c0_north_stall_out),
        .north_out_data    (r1_c0_north_out_data),
        .north_out_valid   (r1_c0_north_out_valid),
        .north_stall_in    (r0_c0_south_stall_out),
        .south_in_data     (skew_read_data[319:256]),
        .south_in_valid    (skew_read_valid[4]),
        .south_stall_out   (edge_tile_stall[4]),
        .south_out_data    (operand_south_out_data[63:0]),
        .south_out_valid   (edge_out_valid[4]),
        .south_stall_in    (1'b0),
        .east_in_data      (r1_c1_west_out_data),
        .east_in_valid     (r1_c1_west_out_valid),
        .east_stall_out    (r1_c0_east_stall_out),
        .east_out_data     (r1_c0_east_out_data),
        .east_out_valid    (r1_c0_east_out_valid),
        .east_stall_in     (r1_c1_west_stall_out),
        .west_in_data      (skew_read_data[639:576]),
        .west_in_valid     (skew_read_valid[9]),
        .west_stall_out    (edge_tile_stall[9]),
        .west_out_data     (operand_west_out_data[127:64]),
        .west_out_valid    (edge_out_valid[9]),
        .west_stall_in     (1'b0),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[18], scan_in[9], tile_scan_out[16], scan_in[8]}),
        .scan_out          (tile_scan_out[19:16])
    );

    dfc_tile u_tile_r1_c1 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+5]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[5]),
        .error             (tile_error[5]),
        .north_deficit     (unused_interior_deficit[38:36]),
        .south_deficit     (edge_deficit[17:15]),
        .east_deficit      (unused_interior_deficit[41:39]),
        .west_deficit      (unused_interior_deficit[44:42]),
        .config_valid      (tile_config_valid[5]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[191:160]),
        .north_in_data     (r0_c1_south_out_data),
        .north_in_valid    (r0_c1_south_out_valid),
        .north_stall_out   (r1_c1_north_stall_out),
        .north_out_data    (r1_c1_north_out_data),
        .north_out_valid   (r1_c1_north_out_valid),
        .north_stall_in    (r0_c1_south_stall_out),
        .south_in_data     (skew_read_data[383:320]),
        .south_in_valid    (skew_read_valid[5]),
        .south_stall_out   (edge_tile_stall[5]),
        .south_out_data    (operand_south_out_data[127:64]),
        .south_out_valid   (edge_out_valid[5]),
        .south_stall_in    (1'b0),
        .east_in_data      (r1_c2_west_out_data),
        .east_in_valid     (r1_c2_west_out_valid),
        .east_stall_out    (r1_c1_east_stall_out),
        .east_out_data     (r1_c1_east_out_data),
        .east_out_valid    (r1_c1_east_out_valid),
        .east_stall_in     (r1_c2_west_stall_out),
        .west_in_data      (r1_c0_east_out_data),
        .west_in_valid     (r1_c0_east_out_valid),
        .west_stall_out    (r1_c1_west_stall_out),
        .west_out_data     (r1_c1_west_out_data),
        .west_out_valid    (r1_c1_west_out_valid),
        .west_stall_in     (r1_c0_east_stall_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[22], scan_in[11], tile_scan_out[20], scan_in[10]}),
        .scan_out          (tile_scan_out[23:20])
    );

    dfc_tile u_tile_r1_c2 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+6]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[6]),
        .error             (tile_error[6]),
        .north_deficit     (unused_interior_deficit[47:45]),
        .south_deficit     (edge_deficit[20:18]),
        .east_deficit      (unused_interior_deficit[50:48]),
        .west_deficit      (unused_interior_deficit[53:51]),
        .config_valid      (tile_config_valid[6]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[223:192]),
        .north_in_data     (r0_c2_south_out_data),
        .north_in_valid    (r0_c2_south_out_valid),
        .north_stall_out   (r1_c2_north_stall_out),
        .north_out_data    (r1_c2_north_out_data),
        .north_out_valid   (r1_c2_north_out_valid),
        .north_stall_in    (r0_c2_south_stall_out),
        .south_in_data     (skew_read_data[447:384]),
        .south_in_valid    (skew_read_valid[6]),
        .south_stall_out   (edge_tile_stall[6]),
        .south_out_data    (operand_south_out_data[191:128]),
        .south_out_valid   (edge_out_valid[6]),
        .south_stall_in    (1'b0),
        .east_in_data      (r1_c3_west_out_data),
        .east_in_valid     (r1_c3_west_out_valid),
        .east_stall_out    (r1_c2_east_stall_out),
        .east_out_data     (r1_c2_east_out_data),
        .east_out_valid    (r1_c2_east_out_valid),
        .east_stall_in     (r1_c3_west_stall_out),
        .west_in_data      (r1_c1_east_out_data),
        .west_in_valid     (r1_c1_east_out_valid),
        .west_stall_out    (r1_c2_west_stall_out),
        .west_out_data     (r1_c2_west_out_data),
        .west_out_valid    (r1_c2_west_out_valid),
        .west_stall_in     (r1_c1_east_stall_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[26], scan_in[13], tile_scan_out[24], scan_in[12]}),
        .scan_out          (tile_scan_out[27:24])
    );

    dfc_tile u_tile_r1_c3 (
        .clk               (clk),
        .rst_n             (core_reset_n[RESET_TILE+7]),
        .clock_enable      (tile_clock_enable),
        .stall_request     (tile_stall_request[7]),
        .error             (tile_error[7]),
        .north_deficit     (unused_interior_deficit[56:54]),
        .south_deficit     (edge_deficit[23:21]),
        .east_deficit      (edge_deficit[35:33]),
        .west_deficit      (unused_interior_deficit[59:57]),
        .config_valid      (tile_config_valid[7]),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (tile_read_data[255:224]),
        .north_in_data     (r0_c3_south_out_data),
        .north_in_valid    (r0_c3_south_out_valid),
        .north_stall_out   (r1_c3_north_stall_out),
        .north_out_data    (r1_c3_north_out_data),
        .north_out_valid   (r1_c3_north_out_valid),
        .north_stall_in    (r0_c3_south_stall_out),
        .south_in_data     (skew_read_data[511:448]),
        .south_in_valid    (skew_read_valid[7]),
        .south_stall_out   (edge_tile_stall[7]),
        .south_out_data    (operand_south_out_data[255:192]),
        .south_out_valid   (edge_out_valid[7]),
        .south_stall_in    (1'b0),
        .east_in_data      (skew_read_data[767:704]),
        .east_in_valid     (skew_read_valid[11]),
        .east_stall_out    (edge_tile_stall[11]),
        .east_out_data     (operand_east_out_data[127:64]),
        .east_out_valid    (edge_out_valid[11]),
        .east_stall_in     (1'b0),
        .west_in_data      (r1_c2_east_out_data),
        .west_in_valid     (r1_c2_east_out_valid),
        .west_stall_out    (r1_c3_west_stall_out),
        .west_out_data     (r1_c3_west_out_data),
        .west_out_valid    (r1_c3_west_out_valid),
        .west_stall_in     (r1_c2_east_stall_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           ({tile_scan_out[30], scan_in[15], tile_scan_out[28], scan_in[14]}),
        .scan_out          (tile_scan_out[31:28])
    );

    // Pass the ring-clock chain through until the top flops are stitched
    assign scan_out[16] = scan_in[16];

    // Route each tile's second and fourth chain ends to the ports
    assign scan_out[0] = tile_scan_out[1];
    assign scan_out[1] = tile_scan_out[3];
    assign scan_out[2] = tile_scan_out[5];
    assign scan_out[3] = tile_scan_out[7];
    assign scan_out[4] = tile_scan_out[9];
    assign scan_out[5] = tile_scan_out[11];
    assign scan_out[6] = tile_scan_out[13];
    assign scan_out[7] = tile_scan_out[15];
    assign scan_out[8] = tile_scan_out[17];
    assign scan_out[9] = tile_scan_out[19];
    assign scan_out[10] = tile_scan_out[21];
    assign scan_out[11] = tile_scan_out[23];
    assign scan_out[12] = tile_scan_out[25];
    assign scan_out[13] = tile_scan_out[27];
    assign scan_out[14] = tile_scan_out[29];
    assign scan_out[15] = tile_scan_out[31];

endmodule
