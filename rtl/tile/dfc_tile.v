// Kumquat-DFC core tile

module dfc_tile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clock_enable,
    output wire        stall_request,
    output wire        error,
    output wire [2:0]  north_deficit,
    output wire [2:0]  south_deficit,
    output wire [2:0]  east_deficit,
    output wire [2:0]  west_deficit,
    input  wire        config_valid,
    input  wire        config_write,
    input  wire [7:0]  config_address,
    input  wire [31:0] config_write_data,
    output wire [31:0] config_read_data,
    input  wire [63:0] north_in_data,
    input  wire        north_in_valid,
    output wire        north_stall_out,
    output wire [63:0] north_out_data,
    output wire        north_out_valid,
    input  wire        north_stall_in,
    input  wire [63:0] south_in_data,
    input  wire        south_in_valid,
    output wire        south_stall_out,
    output wire [63:0] south_out_data,
    output wire        south_out_valid,
    input  wire        south_stall_in,
    input  wire [63:0] east_in_data,
    input  wire        east_in_valid,
    output wire        east_stall_out,
    output wire [63:0] east_out_data,
    output wire        east_out_valid,
    input  wire        east_stall_in,
    input  wire [63:0] west_in_data,
    input  wire        west_in_valid,
    output wire        west_stall_out,
    output wire [63:0] west_out_data,
    output wire        west_out_valid,
    input  wire        west_stall_in,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam LANES = `DFC_LANES;
    localparam LOOKAHEAD = 6;
    localparam FIFO_HIGH = 4;

    wire wavefront_clk;
    wire config_clk;

    wire route_write;
    wire [4:0] route_address;
    wire [26:0] route_data;
    wire [26:0] route_config_entry;
    wire [26:0] route_schedule_entry;
    wire [4:0] read_index;
    wire [4:0] schedule_last;
    wire restart_toggle;
    wire restart_pending;
    wire [4:0] next_slot;
    wire priming;
    wire idle;

    wire [2:0] north_select;
    wire [2:0] south_select;
    wire [2:0] east_select;
    wire [2:0] west_select;
    wire [2:0] mac_select;
    wire [3:0] pop;
    wire [1:0] weight_load;
    wire accumulate;
    wire drain;
    wire [3:0] result_index;
    wire [4*LOOKAHEAD-1:0] pops_due;

    wire [63:0] north_head_data;
    wire [63:0] south_head_data;
    wire [63:0] east_head_data;
    wire [63:0] west_head_data;
    wire north_head_valid;
    wire south_head_valid;
    wire east_head_valid;
    wire west_head_valid;
    wire [15:0] levels;
    wire [3:0] overflows;
    wire [3:0] underflows;
    wire [3:0] stall_returns;
    wire [11:0] deficits;

    wire [63:0] operand_data;
    wire operand_accumulate;
    wire operand_drain;
    wire [63:0] result_word;

    // Gate the wavefront and configuration clocks at the root
    dfc_clock_gate u_wavefront_gate (
        .clk      (clk),
        .enable   (clock_enable),
        .test_mode(test_mode),
        .gated_clk(wavefront_clk)
    );

    dfc_clock_gate u_config_gate (
        .clk      (clk),
        .enable   (route_write),
        .test_mode(test_mode),
        .gated_clk(config_clk)
    );

    // Take configuration accesses
    dfc_tile_config u_config (
        .clk              (clk),
        .rst_n            (rst_n),
        .config_valid     (config_valid),
        .config_write     (config_write),
        .config_address   (config_address),
        .config_write_data(config_write_data),
        .config_read_data (config_read_data),
        .route_write      (route_write),
        .route_address    (route_address),
        .route_data       (route_data),
        .route_entry      (route_config_entry),
        .schedule_last    (schedule_last),
        .restart_toggle   (restart_toggle),
        .restart_pending  (restart_pending),
        .next_slot        (next_slot),
        .priming          (priming),
        .idle             (idle),
        .overflow         (|overflows),
        .underflow        (|underflows),
        .stall_returns    (stall_returns),
        .levels           (levels)
    );

    // Drop a table write that meets the first reset edge, so that a request cut off by reset is never applied
    dfc_tile_route_table u_route_table (
        .clk             (config_clk),
        .write_enable    (route_write & rst_n),
        .write_address   (route_address),
        .write_data      (route_data),
        .schedule_address(read_index),
        .schedule_entry  (route_schedule_entry),
        .config_address  (route_address),
        .config_entry    (route_config_entry)
    );

    // Step the schedule
    dfc_tile_schedule #(
        .LOOKAHEAD(LOOKAHEAD)
    ) u_schedule (
        .clk            (wavefront_clk),
        .rst_n          (rst_n),
        .schedule_last  (schedule_last),
        .restart_toggle (restart_toggle),
        .restart_pending(restart_pending),
        .read_index     (read_index),
        .table_entry    (route_schedule_entry),
        .north_select   (north_select),
        .south_select   (south_select),
        .east_select    (east_select),
        .west_select    (west_select),
        .mac_select     (mac_select),
        .pop            (pop),
        .weight_load    (weight_load),
        .accumulate     (accumulate),
        .drain          (drain),
        .result_index   (result_index),
        .pops_due       (pops_due),
        .next_slot      (next_slot),
        .priming        (priming),
        .idle           (idle)
    );

    // Stage the input streams
    dfc_tile_fifo u_north_fifo (
        .clk        (wavefront_clk),
        .rst_n      (rst_n),
        .write_valid(north_in_valid),
        .write_data (north_in_data),
        .pop        (pop[0]),
        .head_data  (north_head_data),
        .head_valid (north_head_valid),
        .level      (levels[3:0]),
        .overflow   (overflows[0]),
        .underflow  (underflows[0])
    );

    dfc_tile_fifo u_south_fifo (
        .clk        (wavefront_clk),
        .rst_n      (rst_n),
        .write_valid(south_in_valid),
        .write_data (south_in_data),
        .pop        (pop[1]),
        .head_data  (south_head_data),
        .head_valid (south_head_valid),
        .level      (levels[7:4]),
        .overflow   (overflows[1]),
        .underflow  (underflows[1])
    );

    dfc_tile_fifo u_east_fifo (
        .clk        (wavefront_clk),
        .rst_n      (rst_n),
        .write_valid(east_in_valid),
        .write_data (east_in_data),
        .pop        (pop[2]),
        .head_data  (east_head_data),
        .head_valid (east_head_valid),
        .level      (levels[11:8]),
        .overflow   (overflows[2]),
        .underflow  (underflows[2])
    );

    dfc_tile_fifo u_west_fifo (
        .clk        (wavefront_clk),
        .rst_n      (rst_n),
        .write_valid(west_in_valid),
        .write_data (west_in_data),
        .pop        (pop[3]),
        .head_data  (west_head_data),
        .head_valid (west_head_valid),
        .level      (levels[15:12]),
        .overflow   (overflows[3]),
        .underflow  (underflows[3])
    );

    // Switch the crossbar
    dfc_tile_crossbar u_crossbar (
        .clk               (wavefront_clk),
        .rst_n             (rst_n),
        .north_head_data   (north_head_data),
        .north_head_valid  (north_head_valid),
        .south_head_data   (south_head_data),
        .south_head_valid  (south_head_valid),
        .east_head_data    (east_head_data),
        .east_head_valid   (east_head_valid),
        .west_head_data    (west_head_data),
        .west_head_valid   (west_head_valid),
        .result_word       (result_word),
        .north_select      (north_select),
        .south_select      (south_select),
        .east_select       (east_select),
        .west_select       (west_select),
        .mac_select        (mac_select),
        .accumulate        (accumulate),
        .drain             (drain),
        .north_out_data    (north_out_data),
        .north_out_valid   (north_out_valid),
        .south_out_data    (south_out_data),
        .south_out_valid   (south_out_valid),
        .east_out_data     (east_out_data),
        .east_out_valid    (east_out_valid),
        .west_out_data     (west_out_data),
        .west_out_valid    (west_out_valid),
        .operand_data      (operand_data),
        .operand_accumulate(operand_accumulate),
        .operand_drain     (operand_drain)
    );

    // Multiply and accumulate
    dfc_tile_mac_row #(
        .LANES(LANES)
    ) u_mac_row (
        .clk               (wavefront_clk),
        .rst_n             (rst_n),
        .operand_data      (operand_data),
        .operand_accumulate(operand_accumulate),
        .operand_drain     (operand_drain),
        .weight_word       (north_head_data),
        .weight_valid      (north_head_valid),
        .weight_load       (weight_load),
        .result_index      (result_index),
        .result_word       (result_word)
    );

    // Return stalls and deficits on the free-running clock
    dfc_tile_stall #(
        .LOOKAHEAD(LOOKAHEAD),
        .FIFO_HIGH(FIFO_HIGH)
    ) u_stall (
        .clk            (clk),
        .rst_n          (rst_n),
        .levels         (levels),
        .pops_due       (pops_due),
        .restart_pending(restart_pending),
        .stall_in       ({west_stall_in, east_stall_in, south_stall_in, north_stall_in}),
        .overflow       (|overflows),
        .underflow      (|underflows),
        .stall_out      (stall_returns),
        .stall_request  (stall_request),
        .error          (error),
        .deficits       (deficits)
    );

    assign north_stall_out = stall_returns[0];
    assign south_stall_out = stall_returns[1];
    assign east_stall_out = stall_returns[2];
    assign west_stall_out = stall_returns[3];
    assign north_deficit = deficits[2:0];
    assign south_deficit = deficits[5:3];
    assign east_deficit = deficits[8:6];
    assign west_deficit = deficits[11:9];

    // Leave the scan outputs low until the chains are stitched
    assign scan_out = 4'd0;

endmodule
