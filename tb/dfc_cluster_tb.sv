// Cluster testbench

`timescale 1ns / 1ps

module dfc_cluster_tb;

    // Interface parameters
    localparam int LOOKAHEAD = 6;
    localparam int FIFO_DEPTH = 8;
    localparam int SKEW_DEPTH = 16;
    localparam int SKEW_HIGH = 12;

    // Bench sizes
    localparam int STREAMS = 12;
    localparam int TILES = 8;
    localparam int HISTORY = 4096;
    localparam int SENT_WORDS = 16384;
    localparam int QUEUE_WORDS = 4096;
    localparam int PENDING = 8;
    localparam int REQUEST_GAP = 3;
    localparam int CASE_LINES = 16384;
    localparam int CONFIG_LINES = 4096;

    // Ring targets and statuses
    localparam logic [3:0] TOP = 4'd15;
    localparam logic [3:0] ALL_TILES = 4'd8;
    localparam logic [3:0] DONE = 4'd0;
    localparam logic [3:0] NOT_READY = 4'd1;
    localparam logic [3:0] BAD_TARGET = 4'd2;
    localparam logic [3:0] BUSY = 4'd3;

    // Top registers
    localparam logic [7:0] RUN_CONTROL = 8'h00;
    localparam logic [7:0] DESKEW_ENABLE = 8'h01;
    localparam logic [7:0] STALL_ENABLE = 8'h02;
    localparam logic [7:0] STATUS = 8'h03;
    localparam logic [7:0] FREEZE_CAUSE = 8'h04;
    localparam logic [7:0] IDENTITY = 8'h05;
    localparam logic [7:0] DESKEW_LEVEL = 8'h10;

    // Tile registers
    localparam logic [7:0] SCHEDULE_LAST = 8'h20;
    localparam logic [7:0] SCHEDULE_CONTROL = 8'h21;
    localparam logic [7:0] TILE_STATUS = 8'h22;

    // Crossbar sources and pop bits
    localparam int NONE = 0;
    localparam int FROM_NORTH = 1;
    localparam int FROM_SOUTH = 2;
    localparam int FROM_EAST = 3;
    localparam int FROM_WEST = 4;
    localparam int FROM_RESULT = 5;
    localparam int NONE_SIX = 6;
    localparam int NONE_SEVEN = 7;
    localparam int POP_NORTH = 1;
    localparam int POP_SOUTH = 2;
    localparam int POP_EAST = 4;
    localparam int POP_WEST = 8;

    // Stream sources
    localparam int SOURCE_OFF = 0;
    localparam int SOURCE_RANDOM = 1;
    localparam int SOURCE_LIST = 2;
    localparam int SOURCE_ECHO = 3;

    // Ring request states
    localparam int REQUEST_FREE = 0;
    localparam int REQUEST_QUEUED = 1;
    localparam int REQUEST_SENT = 2;
    localparam int REQUEST_ANSWERED = 3;
    localparam int REQUEST_DROPPED = 4;

    localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

    // Workload fill: words preloaded into every FIFO between tiles, and the fill table length
    localparam int PRELOAD = 3;
    localparam int FILL_SLOTS = 9;

    // Lane count run: three weight loads, three activations, a drain, then every result index read once
    localparam int LANES_ACTIVATIONS = 3;
    localparam int LANES_DRAIN_SLOT = 6;
    localparam int LANES_READ_SLOT = 9;
    localparam int LANES_LAST_SLOT = 30;

    // Clocks and resets
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_clk = 1'b0;
    logic ring_rst_n = 1'b1;
    real period_ns = 0.943;
    real clock_high_ns = 0.472;
    real clock_low_ns = 0.471;

    // Operand ports by stream
    logic [63:0] in_data [STREAMS];
    logic in_valid [STREAMS];
    logic stall_in [STREAMS];
    wire [63:0] out_data [STREAMS];
    wire out_valid [STREAMS];
    wire stall_out [STREAMS];

    wire [255:0] operand_north_in_data;
    wire [3:0] operand_north_in_valid;
    wire [255:0] operand_north_out_data;
    wire [3:0] operand_north_out_valid;
    wire [255:0] operand_south_in_data;
    wire [3:0] operand_south_in_valid;
    wire [255:0] operand_south_out_data;
    wire [3:0] operand_south_out_valid;
    wire [127:0] operand_west_in_data;
    wire [1:0] operand_west_in_valid;
    wire [127:0] operand_west_out_data;
    wire [1:0] operand_west_out_valid;
    wire [127:0] operand_east_in_data;
    wire [1:0] operand_east_in_valid;
    wire [127:0] operand_east_out_data;
    wire [1:0] operand_east_out_valid;
    wire [3:0] stall_north_in;
    wire [3:0] stall_north_out;
    wire [3:0] stall_south_in;
    wire [3:0] stall_south_out;
    wire [1:0] stall_west_in;
    wire [1:0] stall_west_out;
    wire [1:0] stall_east_in;
    wire [1:0] stall_east_out;

    // Ring ports
    logic [63:0] ring_in_data = 64'd0;
    logic ring_in_valid = 1'b0;
    wire [63:0] ring_out_data;
    wire ring_out_valid;
    wire [16:0] scan_out;

    dfc_cluster dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_rst_n),
        .operand_north_in_data  (operand_north_in_data),
        .operand_north_in_valid (operand_north_in_valid),
        .operand_north_out_data (operand_north_out_data),
        .operand_north_out_valid(operand_north_out_valid),
        .operand_south_in_data  (operand_south_in_data),
        .operand_south_in_valid (operand_south_in_valid),
        .operand_south_out_data (operand_south_out_data),
        .operand_south_out_valid(operand_south_out_valid),
        .operand_west_in_data   (operand_west_in_data),
        .operand_west_in_valid  (operand_west_in_valid),
        .operand_west_out_data  (operand_west_out_data),
        .operand_west_out_valid (operand_west_out_valid),
        .operand_east_in_data   (operand_east_in_data),
        .operand_east_in_valid  (operand_east_in_valid),
        .operand_east_out_data  (operand_east_out_data),
        .operand_east_out_valid (operand_east_out_valid),
        .stall_north_in         (stall_north_in),
        .stall_north_out        (stall_north_out),
        .stall_south_in         (stall_south_in),
        .stall_south_out        (stall_south_out),
        .stall_west_in          (stall_west_in),
        .stall_west_out         (stall_west_out),
        .stall_east_in          (stall_east_in),
        .stall_east_out         (stall_east_out),
        .ring_in_data           (ring_in_data),
        .ring_in_valid          (ring_in_valid),
        .ring_out_data          (ring_out_data),
        .ring_out_valid         (ring_out_valid),
        .scan_en                (1'b0),
        .test_mode              (1'b0),
        .scan_in                (17'd0),
        .scan_out               (scan_out)
    );

    // Map north and south columns to streams 0-7
    for (genvar column = 0; column < 4; column++) begin : column_streams
        assign operand_north_in_data[64*column +: 64] = in_data[column];
        assign operand_north_in_valid[column] = in_valid[column];
        assign stall_north_in[column] = stall_in[column];
        assign out_data[column] = operand_north_out_data[64*column +: 64];
        assign out_valid[column] = operand_north_out_valid[column];
        assign stall_out[column] = stall_north_out[column];
        assign operand_south_in_data[64*column +: 64] = in_data[4 + column];
        assign operand_south_in_valid[column] = in_valid[4 + column];
        assign stall_south_in[column] = stall_in[4 + column];
        assign out_data[4 + column] = operand_south_out_data[64*column +: 64];
        assign out_valid[4 + column] = operand_south_out_valid[column];
        assign stall_out[4 + column] = stall_south_out[column];
    end

    // Map west and east rows to streams 8-11
    for (genvar row = 0; row < 2; row++) begin : row_streams
        assign operand_west_in_data[64*row +: 64] = in_data[8 + row];
        assign operand_west_in_valid[row] = in_valid[8 + row];
        assign stall_west_in[row] = stall_in[8 + row];
        assign out_data[8 + row] = operand_west_out_data[64*row +: 64];
        assign out_valid[8 + row] = operand_west_out_valid[row];
        assign stall_out[8 + row] = stall_west_out[row];
        assign operand_east_in_data[64*row +: 64] = in_data[10 + row];
        assign operand_east_in_valid[row] = in_valid[10 + row];
        assign stall_east_in[row] = stall_in[10 + row];
        assign out_data[10 + row] = operand_east_out_data[64*row +: 64];
        assign out_valid[10 + row] = operand_east_out_valid[row];
        assign stall_out[10 + row] = stall_east_out[row];
    end

    // Bench state

    string test_name = "workload";
    int failures = 0;
    int lanes = 16;
    longint core_edge = 0;
    longint ring_edge = 0;

    // Reset windows, counted in edges of each domain
    longint core_fall = 0;
    longint core_rise = NEVER;
    longint core_judge_from = 4;
    longint ring_fall = 0;
    longint ring_rise = NEVER;
    longint ring_judge_from = 3;

    // Stream sources and stall requests
    int source_mode [STREAMS];
    int source_budget [STREAMS];
    bit source_ignores_stall [STREAMS];
    longint force_edge [STREAMS];
    longint force_edge_early [STREAMS];
    bit stall_in_request [STREAMS];
    bit stall_enabled [STREAMS];

    // Words accepted by the cluster on each input stream
    logic [63:0] sent_words [STREAMS][SENT_WORDS];
    int sent_count [STREAMS];
    int stream_base [STREAMS];
    int source_sign [STREAMS];

    // Expected words on each output stream
    int route_to [STREAMS];
    int route_also [STREAMS];
    logic [63:0] expected_words [STREAMS][QUEUE_WORDS];
    int expected_head [STREAMS];
    int expected_tail [STREAMS];
    bit expect_strict [STREAMS];
    int extra_words [STREAMS];
    logic [63:0] last_word [STREAMS];
    bit last_word_valid [STREAMS];

    // Per-edge histories
    bit stall_in_history [STREAMS][HISTORY];
    bit stall_out_history [STREAMS][HISTORY];
    bit output_history [STREAMS][HISTORY];
    bit input_history [STREAMS][HISTORY];

    // Word counts
    int output_count [STREAMS];
    longint first_output_edge [STREAMS];
    longint output_edge_log [STREAMS][HISTORY];
    int phase_count [STREAMS];
    longint last_output_edge [STREAMS];
    longint window_from = NEVER;
    longint window_to = NEVER;
    int window_inputs [STREAMS];
    int window_outputs [STREAMS];

    // Lists for the model case
    logic [63:0] list_words [STREAMS][CASE_LINES];
    int list_head [STREAMS];
    int list_tail [STREAMS];

    // Echo neighbor for the loopback run, which sends each word back at the earliest slot a neighbor cluster could
    localparam int ECHO_DELAY = 4;
    int echo_from = -1;
    logic [63:0] echo_words [QUEUE_WORDS];
    longint echo_ready [QUEUE_WORDS];
    int echo_head = 0;
    int echo_tail = 0;

    // One send placed at an exact edge
    longint scheduled_send_edge = NEVER;
    int scheduled_send_stream = 0;

    // Ring driver and monitor
    logic [63:0] pending_request [PENDING];
    logic [63:0] pending_response [PENDING];
    int pending_state [PENDING];
    int pending_gaps [PENDING];
    bit pending_late_decision [PENDING];
    longint pending_sent_edge [PENDING];
    bit ring_driven_valid [HISTORY];
    logic [63:0] ring_driven_word [HISTORY];
    int foreign_percent = 0;
    bit idle_noise = 1'b1;
    bit foreign_force = 1'b0;
    logic [63:0] foreign_force_word = 64'd0;
    int foreign_passed = 0;
    int responses_seen = 0;

    // Model case lines
    logic [63:0] config_lines [CONFIG_LINES];
    logic [71:0] input_lines [CASE_LINES];
    logic [71:0] expect_lines [CASE_LINES];

    // Workload model
    int expected_accumulator [TILES][24];
    byte model_weight [TILES][24];

    initial begin
        for (int stream = 0; stream < STREAMS; stream++) begin
            in_data[stream] = 64'd0;
            in_valid[stream] = 1'b0;
            stall_in[stream] = 1'b0;
            source_mode[stream] = SOURCE_OFF;
            source_budget[stream] = -1;
            source_ignores_stall[stream] = 1'b0;
            force_edge[stream] = NEVER;
            force_edge_early[stream] = NEVER;
            stall_in_request[stream] = 1'b0;
            stall_enabled[stream] = 1'b0;
            sent_count[stream] = 0;
            stream_base[stream] = 0;
            source_sign[stream] = 0;
            route_to[stream] = -1;
            route_also[stream] = -1;
            expected_head[stream] = 0;
            expected_tail[stream] = 0;
            expect_strict[stream] = 1'b1;
            extra_words[stream] = 0;
            last_word[stream] = 64'd0;
            last_word_valid[stream] = 1'b0;
            output_count[stream] = 0;
            first_output_edge[stream] = NEVER;
            phase_count[stream] = 0;
            last_output_edge[stream] = -1;
            window_inputs[stream] = 0;
            window_outputs[stream] = 0;
            list_head[stream] = 0;
            list_tail[stream] = 0;
            for (int slot = 0; slot < HISTORY; slot++) begin
                stall_in_history[stream][slot] = 1'b0;
                stall_out_history[stream][slot] = 1'b1;
                output_history[stream][slot] = 1'b0;
                input_history[stream][slot] = 1'b0;
            end
        end
        for (int handle = 0; handle < PENDING; handle++) begin
            pending_request[handle] = 64'd0;
            pending_response[handle] = 64'd0;
            pending_state[handle] = REQUEST_FREE;
            pending_gaps[handle] = 0;
            pending_late_decision[handle] = 1'b0;
            pending_sent_edge[handle] = 0;
        end
        for (int slot = 0; slot < HISTORY; slot++) begin
            ring_driven_valid[slot] = 1'b0;
            ring_driven_word[slot] = 64'd0;
        end
    end

    // Reporting

    function automatic string stream_name(int stream);
        if (stream < 4) return $sformatf("north%0d", stream);
        if (stream < 8) return $sformatf("south%0d", stream - 4);
        if (stream < 10) return $sformatf("west%0d", stream - 8);
        return $sformatf("east%0d", stream - 10);
    endfunction

    task automatic note(string message);
        $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
    endtask

    task automatic fail(string message);
        failures++;
        if (failures <= 60) $display("BENCH FAIL [%10.3f ns] %s: %s", $realtime, test_name, message);
    endtask

    task automatic finish_bench();
        $display("FIGURE cycles %0d", core_edge);
        if (failures == 0) begin
            $display("[%10.3f ns] %s: finished with no failures", $realtime, test_name);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s, %0d failures", test_name, failures);
        end
        $finish;
    endtask

    // Clocks

    initial begin
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
            clock_low_ns = period_ns - clock_high_ns;
        end
        #1.0;
        forever begin
            clk = 1'b1;
            #(clock_high_ns);
            clk = 1'b0;
            #(clock_low_ns);
        end
    end

    // Start the ring clock at an unrelated phase
    initial begin
        #2.317;
        forever begin
            ring_clk = 1'b1;
            #2.5;
            ring_clk = 1'b0;
            #2.5;
        end
    end

    always @(posedge clk) core_edge <= core_edge + 1;
    always @(posedge ring_clk) ring_edge <= ring_edge + 1;

    task automatic core_wait(int cycles);
        repeat (cycles) @(posedge clk);
        #0.05;
    endtask

    task automatic ring_wait_edges(int cycles);
        repeat (cycles) @(posedge ring_clk);
        #0.05;
    endtask

    // Reset windows

    // The synchronized reset is applied at edges fall+3 to rise+4
    function automatic bit core_reset_applied(longint edge_number);
        return edge_number >= core_fall + 3 && edge_number <= core_rise + 4;
    endfunction

    function automatic bit ring_reset_applied(longint edge_number);
        return edge_number >= ring_fall + 3 && edge_number <= ring_rise + 4;
    endfunction

    task automatic clear_top_shadows();
        for (int stream = 0; stream < STREAMS; stream++) stall_enabled[stream] = 1'b0;
    endtask

    task automatic core_reset_assert();
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        core_fall = core_edge;
        core_rise = NEVER;
        clear_top_shadows();
    endtask

    task automatic core_reset_release();
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        core_rise = core_edge;
    endtask

    task automatic ring_reset_assert();
        @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        ring_fall = ring_edge;
        ring_rise = NEVER;
    endtask

    task automatic ring_reset_release();
        @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
        ring_rise = ring_edge;
    endtask

    // Wait until both domains are out of reset
    task automatic wait_resets_done();
        while (core_edge < core_rise + 6) @(posedge clk);
        while (ring_edge < ring_rise + 6) @(posedge ring_clk);
        core_wait(1);
    endtask

    // Expectations

    task automatic expect_push(int stream, logic [63:0] word);
        if (expected_tail[stream] - expected_head[stream] >= QUEUE_WORDS) begin
            fail($sformatf("expectation queue of %s overflowed", stream_name(stream)));
            return;
        end
        expected_words[stream][expected_tail[stream] % QUEUE_WORDS] = word;
        expected_tail[stream]++;
    endtask

    task automatic expect_clear(int stream);
        expected_head[stream] = expected_tail[stream];
    endtask

    task automatic expect_clear_all();
        for (int stream = 0; stream < STREAMS; stream++) expect_clear(stream);
    endtask

    function automatic int expect_left(int stream);
        return expected_tail[stream] - expected_head[stream];
    endfunction

    task automatic routes_clear();
        for (int stream = 0; stream < STREAMS; stream++) begin
            route_to[stream] = -1;
            route_also[stream] = -1;
        end
    endtask

    // Check one received word against the head of its queue
    task automatic check_received(int stream, logic [63:0] word, longint edge_number);
        logic [63:0] expected;
        int found;
        if (expect_left(stream) == 0) begin
            if (expect_strict[stream])
                fail($sformatf("unexpected word %h on %s at edge %0d", word, stream_name(stream), edge_number));
            else
                extra_words[stream]++;
            return;
        end
        expected = expected_words[stream][expected_head[stream] % QUEUE_WORDS];
        if (word === expected) begin
            expected_head[stream]++;
            return;
        end
        if (last_word_valid[stream] && word === last_word[stream]) begin
            fail($sformatf("duplicated word %h on %s at edge %0d", word, stream_name(stream), edge_number));
            return;
        end
        found = -1;
        for (int ahead = 1; ahead < 32 && ahead < expect_left(stream); ahead++) begin
            if (found < 0 && expected_words[stream][(expected_head[stream] + ahead) % QUEUE_WORDS] === word) found = ahead;
        end
        if (found > 0) begin
            fail($sformatf("%0d words lost on %s before edge %0d (first lost %h)", found, stream_name(stream), edge_number, expected));
            expected_head[stream] += found + 1;
        end else begin
            fail($sformatf("wrong word on %s at edge %0d: %h, expected %h", stream_name(stream), edge_number, word, expected));
            expected_head[stream]++;
        end
    endtask

    // Core-side driver and monitor

    function automatic bit sender_blocked(int stream, longint edge_number);
        return stall_out_history[stream][(edge_number - 1) % HISTORY] &&
               stall_out_history[stream][(edge_number - 2) % HISTORY] &&
               stall_out_history[stream][(edge_number - 3) % HISTORY];
    endfunction

    function automatic bit source_ready(int stream, longint edge_number);
        case (source_mode[stream])
            SOURCE_RANDOM: return 1'b1;
            SOURCE_LIST: return list_head[stream] < list_tail[stream];
            SOURCE_ECHO: return echo_head < echo_tail && echo_ready[echo_head % QUEUE_WORDS] <= edge_number;
            default: return 1'b0;
        endcase
    endfunction

    task automatic take_source_word(int stream, output logic [63:0] word);
        case (source_mode[stream])
            SOURCE_LIST: begin
                word = list_words[stream][list_head[stream]];
                list_head[stream]++;
            end
            SOURCE_ECHO: begin
                word = echo_words[echo_head % QUEUE_WORDS];
                echo_head++;
            end
            default: begin
                word = {$urandom, $urandom};
                // Give every byte the same sign, with a large magnitude, to sweep the accumulators
                if (source_sign[stream] != 0)
                    for (int index = 0; index < 8; index++)
                        word[8 * index +: 8] = source_sign[stream] > 0 ? {2'b01, word[8 * index +: 6]} : {2'b10, word[8 * index +: 6]};
            end
        endcase
    endtask

    task automatic accept_word(int stream, logic [63:0] word, longint edge_number);
        sent_words[stream][sent_count[stream] % SENT_WORDS] = word;
        sent_count[stream]++;
        input_history[stream][edge_number % HISTORY] = 1'b1;
        if (edge_number >= window_from && edge_number < window_to) window_inputs[stream]++;
        if (route_to[stream] >= 0) expect_push(route_to[stream], word);
        if (route_also[stream] >= 0) expect_push(route_also[stream], word);
    endtask

    task automatic receive_word(int stream, logic [63:0] word, longint edge_number);
        output_history[stream][edge_number % HISTORY] = 1'b1;
        if (output_count[stream] == 0) first_output_edge[stream] = edge_number;
        output_edge_log[stream][output_count[stream] % HISTORY] = edge_number;
        output_count[stream]++;
        phase_count[stream]++;
        last_output_edge[stream] = edge_number;
        if (edge_number >= window_from && edge_number < window_to) window_outputs[stream]++;

        // Check the stall rule as a sender
        if (stall_enabled[stream] &&
            stall_in_history[stream][(edge_number - 1) % HISTORY] &&
            stall_in_history[stream][(edge_number - 2) % HISTORY] &&
            stall_in_history[stream][(edge_number - 3) % HISTORY])
            fail($sformatf("word on %s at edge %0d, three edges after its stall_in was sampled high",
                           stream_name(stream), edge_number));

        check_received(stream, word, edge_number);
        last_word[stream] = word;
        last_word_valid[stream] = 1'b1;

        // Feed the echo neighbor
        if (stream == echo_from) begin
            echo_words[echo_tail % QUEUE_WORDS] = word;
            echo_ready[echo_tail % QUEUE_WORDS] = edge_number + ECHO_DELAY;
            echo_tail++;
        end
    endtask

    task automatic sample_core_outputs(longint edge_number);
        int slot;
        slot = int'(edge_number % HISTORY);
        for (int stream = 0; stream < STREAMS; stream++) begin
            stall_out_history[stream][slot] = (stall_out[stream] !== 1'b0);
            output_history[stream][slot] = 1'b0;
            input_history[stream][slot] = 1'b0;
        end
        if (edge_number < core_judge_from) return;

        // Check control outputs for unknown values
        for (int stream = 0; stream < STREAMS; stream++) begin
            if ($isunknown(out_valid[stream])) fail($sformatf("valid of %s unknown at edge %0d", stream_name(stream), edge_number));
            if ($isunknown(stall_out[stream])) fail($sformatf("stall out of %s unknown at edge %0d", stream_name(stream), edge_number));
        end

        // Drop words in flight once the core reset has acted
        if (edge_number == core_fall + 4) begin
            expect_clear_all();
            for (int stream = 0; stream < STREAMS; stream++) begin
                last_word_valid[stream] = 1'b0;
                stream_base[stream] = sent_count[stream];
            end
            echo_head = echo_tail;
        end

        // Check outputs held by the core reset
        if (core_reset_applied(edge_number - 1)) begin
            for (int stream = 0; stream < STREAMS; stream++) begin
                if (stall_out[stream] !== 1'b1)
                    fail($sformatf("stall out of %s low in core reset at edge %0d", stream_name(stream), edge_number));
                if (out_valid[stream] !== 1'b0)
                    fail($sformatf("valid of %s high in core reset at edge %0d", stream_name(stream), edge_number));
            end
            return;
        end

        for (int stream = 0; stream < STREAMS; stream++)
            if (out_valid[stream] === 1'b1) receive_word(stream, out_data[stream], edge_number);
    endtask

    task automatic drive_core_inputs(longint edge_number);
        int slot;
        bit send;
        bit dropped;
        logic [63:0] word;
        slot = int'(edge_number % HISTORY);
        dropped = core_reset_applied(edge_number);

        // Raise the echo neighbor's stall once its buffer reaches the deskew watermark
        if (echo_from >= 0) stall_in_request[echo_from] = (echo_tail - echo_head) >= SKEW_HIGH;

        for (int stream = 0; stream < STREAMS; stream++) begin
            stall_in[stream] = stall_in_request[stream];
            stall_in_history[stream][slot] = stall_in_request[stream];
            send = 1'b0;
            if (force_edge[stream] == edge_number) begin
                send = 1'b1;
                force_edge[stream] = NEVER;
            end else if (force_edge_early[stream] == edge_number) begin
                send = 1'b1;
                force_edge_early[stream] = NEVER;
            end else if (scheduled_send_edge == edge_number && scheduled_send_stream == stream) begin
                send = 1'b1;
                scheduled_send_edge = NEVER;
            end else if (source_budget[stream] != 0 && (source_ignores_stall[stream] || !sender_blocked(stream, edge_number)) &&
                         source_ready(stream, edge_number)) begin
                send = 1'b1;
            end
            if (send) begin
                take_source_word(stream, word);
                in_valid[stream] = 1'b1;
                in_data[stream] = word;
                if (source_budget[stream] > 0) source_budget[stream]--;
                if (!dropped) accept_word(stream, word, edge_number);
            end else begin
                // Drive noise on an idle data bus, since data is meaningful only while valid is high
                in_valid[stream] = 1'b0;
                if (idle_noise) in_data[stream] = {$urandom, $urandom};
            end
        end
    endtask

    always @(negedge clk) begin
        sample_core_outputs(core_edge + 1);
        drive_core_inputs(core_edge + 1);
    end

    // Ring driver and monitor

    function automatic logic [63:0] ring_word(bit write, int hops, logic [3:0] target, logic [7:0] address,
                                              logic [31:0] data);
        logic [5:0] hop_field;
        hop_field = hops[5:0];
        return {1'b0, write, hop_field, target, 4'd0, address, 8'd0, data};
    endfunction

    function automatic logic [63:0] foreign_word();
        logic [63:0] word;
        word = {$urandom, $urandom};
        word[39:32] = 8'd0;
        if (word[63] == 1'b0) begin
            word[51:48] = 4'd0;
            if (word[61:56] == 6'd0) word[61:56] = 6'd1;
        end
        return word;
    endfunction

    task automatic match_response(logic [63:0] response, longint edge_number);
        int found;
        logic [63:0] request;
        found = -1;
        for (int handle = 0; handle < PENDING; handle++) begin
            request = pending_request[handle];
            if (found < 0 && pending_state[handle] == REQUEST_SENT && response[62] == request[62] &&
                response[55:52] == request[55:52] && response[47:40] == request[47:40] &&
                (!request[62] || response[31:0] == request[31:0]))
                found = handle;
        end
        if (found < 0) begin
            fail($sformatf("ring response %h at ring edge %0d matches no open request", response, edge_number));
            return;
        end
        request = pending_request[found];
        responses_seen++;
        if (response[61:56] != 6'd0) fail($sformatf("ring response %h has hops not zero", response));
        if (response[39:32] != 8'd0) fail($sformatf("ring response %h has reserved bits set", response));
        if (response[51:48] > BUSY) fail($sformatf("ring response %h has an undefined status", response));
        if (response[51:48] != DONE) begin
            if (response[31:0] != request[31:0])
                fail($sformatf("ring response %h does not carry the request data %h", response, request[31:0]));
            if (pending_gaps[found] != 0 && !pending_late_decision[found])
                fail($sformatf("ring response %h left in empty slot %0d after its request, not the first",
                               response, pending_gaps[found] + 1));
        end
        pending_response[found] = response;
        pending_state[found] = REQUEST_ANSWERED;
    endtask

    task automatic check_ring_output(longint edge_number);
        bit input_valid;
        logic [63:0] input_word;
        logic [63:0] expected;
        if (edge_number < ring_judge_from) return;
        input_valid = ring_driven_valid[edge_number % HISTORY];
        input_word = ring_driven_word[edge_number % HISTORY];
        if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid unknown after ring edge %0d", edge_number));

        // Drop requests in flight when the ring reset acts
        if (ring_reset_applied(edge_number)) begin
            if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid high in ring reset after ring edge %0d", edge_number));
            for (int handle = 0; handle < PENDING; handle++)
                if (pending_state[handle] == REQUEST_SENT) pending_state[handle] = REQUEST_DROPPED;
            return;
        end

        if (input_valid && (input_word[63] || input_word[61:56] != 6'd0)) begin
            expected = input_word;
            if (!input_word[63]) expected[61:56] = input_word[61:56] - 6'd1;
            if (ring_out_valid !== 1'b1 || ring_out_data !== expected)
                fail($sformatf("ring word %h passed as %b/%h after ring edge %0d, expected %h",
                               input_word, ring_out_valid, ring_out_data, edge_number, expected));
            else
                foreign_passed++;
        end else if (input_valid) begin
            if (ring_out_valid !== 1'b0)
                fail($sformatf("slot of a request for this node left with %h after ring edge %0d", ring_out_data, edge_number));
        end else begin
            if (ring_out_valid === 1'b1) begin
                if (ring_out_data[63] !== 1'b1)
                    fail($sformatf("ring emitted a request %h in an empty slot after ring edge %0d", ring_out_data, edge_number));
                else
                    match_response(ring_out_data, edge_number);
            end
            for (int handle = 0; handle < PENDING; handle++)
                if (pending_state[handle] == REQUEST_SENT && pending_sent_edge[handle] < edge_number) pending_gaps[handle]++;
        end
    endtask

    task automatic drive_ring_input(longint edge_number);
        int queued;
        bit valid;
        logic [63:0] word;
        queued = -1;
        for (int handle = 0; handle < PENDING; handle++)
            if (queued < 0 && pending_state[handle] == REQUEST_QUEUED) queued = handle;
        valid = 1'b0;
        word = ring_in_data;
        if (queued >= 0) begin
            valid = 1'b1;
            word = pending_request[queued];
            pending_state[queued] = REQUEST_SENT;
            pending_sent_edge[queued] = edge_number;
            pending_gaps[queued] = 0;
        end else if (foreign_force) begin
            valid = 1'b1;
            word = foreign_force_word;
            foreign_force = 1'b0;
        end else if (foreign_percent > 0 && ($urandom % 100) < foreign_percent) begin
            valid = 1'b1;
            word = foreign_word();
        end
        if (!valid && idle_noise) word = {$urandom, $urandom};
        ring_driven_valid[edge_number % HISTORY] = valid;
        ring_driven_word[edge_number % HISTORY] = word;
        ring_in_valid = valid;
        ring_in_data = word;
    endtask

    always @(negedge ring_clk) begin
        check_ring_output(ring_edge);
        drive_ring_input(ring_edge + 1);
    end

    // Register access

    task automatic ring_issue(logic [63:0] request, output int handle);
        handle = -1;
        while (handle < 0) begin
            for (int slot = 0; slot < PENDING; slot++)
                if (handle < 0 && pending_state[slot] == REQUEST_FREE) handle = slot;
            if (handle < 0) @(posedge ring_clk);
        end
        pending_request[handle] = request;
        pending_response[handle] = 64'd0;
        pending_late_decision[handle] = 1'b0;
        pending_state[handle] = REQUEST_QUEUED;
    endtask

    task automatic ring_await(int handle, int timeout_edges, output bit answered);
        int waited;
        waited = 0;
        while ((pending_state[handle] == REQUEST_QUEUED || pending_state[handle] == REQUEST_SENT) &&
               waited < timeout_edges) begin
            @(posedge ring_clk);
            waited++;
        end
        #0.05;
        answered = pending_state[handle] == REQUEST_ANSWERED;
    endtask

    task automatic register_access(logic [3:0] target, logic [7:0] address, bit write, logic [31:0] data,
                                   output logic [3:0] status, output logic [31:0] read_data);
        int handle;
        bit answered;
        ring_issue(ring_word(write, 0, target, address, write ? data : 32'd0), handle);
        ring_await(handle, 300, answered);
        if (!answered) begin
            fail($sformatf("no ring response to %s of target %0d address %h", write ? "write" : "read", target, address));
            finish_bench();
        end
        status = pending_response[handle][51:48];
        read_data = pending_response[handle][31:0];
        pending_state[handle] = REQUEST_FREE;
        ring_wait_edges(REQUEST_GAP);
        core_wait(1);
    endtask

    task automatic register_write(logic [3:0] target, logic [7:0] address, logic [31:0] data);
        logic [3:0] status;
        logic [31:0] read_data;
        register_access(target, address, 1'b1, data, status, read_data);
        if (status != DONE)
            fail($sformatf("write of %h to target %0d address %h answered with status %0d", data, target, address, status));
        if (status == DONE && target == TOP && address == STALL_ENABLE)
            for (int stream = 0; stream < STREAMS; stream++) stall_enabled[stream] = data[stream];
    endtask

    task automatic register_read(logic [3:0] target, logic [7:0] address, output logic [31:0] data);
        logic [3:0] status;
        register_access(target, address, 1'b0, 32'd0, status, data);
        if (status != DONE) fail($sformatf("read of target %0d address %h answered with status %0d", target, address, status));
    endtask

    task automatic read_expect(logic [3:0] target, logic [7:0] address, logic [31:0] mask, logic [31:0] expected);
        logic [31:0] data;
        register_read(target, address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("target %0d address %h reads %h, expected %h under mask %h", target, address, data, expected, mask));
    endtask

    function automatic logic [31:0] route_entry(int north, int south, int east, int west, int mac, int pop,
                                                int weight_load, bit accumulate, bit drain, int result_index);
        logic [31:0] entry;
        entry = 32'd0;
        entry[2:0] = north[2:0];
        entry[5:3] = south[2:0];
        entry[8:6] = east[2:0];
        entry[11:9] = west[2:0];
        entry[14:12] = mac[2:0];
        entry[18:15] = pop[3:0];
        entry[20:19] = weight_load[1:0];
        entry[21] = accumulate;
        entry[22] = drain;
        entry[26:23] = result_index[3:0];
        return entry;
    endfunction

    // Common steps

    task automatic read_identity();
        logic [31:0] identity;
        int built_lanes;
        register_read(TOP, IDENTITY, identity);
        lanes = int'(identity[7:0]);
        if (identity[31:8] != 24'h444643 || !(lanes == 8 || lanes == 16 || lanes == 24)) begin
            fail($sformatf("IDENTITY reads %h, expected 0x44464300 plus 8, 16 or 24", identity));
            lanes = 16;
        end
        note($sformatf("IDENTITY %h, %0d lanes", identity, lanes));
        if ($value$plusargs("lanes=%d", built_lanes) && built_lanes != lanes)
            fail($sformatf("IDENTITY gives %0d lanes, the cluster was built with %0d", lanes, built_lanes));
    endtask

    // Retry until the end of a core reset has crossed into the ring domain
    task automatic await_core_ready();
        logic [3:0] status_code;
        logic [31:0] data;
        int attempts;
        attempts = 0;
        status_code = NOT_READY;
        while (status_code == NOT_READY && attempts < 20) begin
            register_access(TOP, IDENTITY, 1'b0, 32'd0, status_code, data);
            attempts++;
        end
        if (status_code != DONE || data[31:8] != 24'h444643)
            fail($sformatf("ring access after the core reset: status %0d, data %h", status_code, data));
        else
            note($sformatf("ring answers after the core reset, %0d attempts", attempts));
    endtask

    task automatic check_stream_full_rate(int stream, longint from_edge, longint to_edge, string what);
        int gaps;
        gaps = 0;
        for (longint edge_number = from_edge; edge_number <= to_edge; edge_number++)
            if (!output_history[stream][edge_number % HISTORY]) gaps++;
        if (gaps != 0)
            fail($sformatf("%s: %s missed %0d of %0d edges from %0d", what, stream_name(stream), gaps, to_edge - from_edge + 1, from_edge));
    endtask

    task automatic sources_all(int mode);
        for (int stream = 0; stream < STREAMS; stream++) begin
            source_mode[stream] = mode;
            source_budget[stream] = -1;
        end
    endtask

    task automatic open_window(int cycles);
        for (int stream = 0; stream < STREAMS; stream++) begin
            window_inputs[stream] = 0;
            window_outputs[stream] = 0;
        end
        window_from = core_edge + 1;
        window_to = window_from + cycles;
    endtask

    task automatic counts_clear();
        for (int stream = 0; stream < STREAMS; stream++) phase_count[stream] = 0;
    endtask

    // Every output stream carried a word at every edge of the range
    task automatic check_full_rate_outputs(longint from_edge, longint to_edge, string what);
        int gaps;
        for (int stream = 0; stream < STREAMS; stream++) begin
            gaps = 0;
            for (longint edge_number = from_edge; edge_number <= to_edge; edge_number++)
                if (!output_history[stream][edge_number % HISTORY]) gaps++;
            if (gaps != 0)
                fail($sformatf("%s: %s missed %0d of %0d edges from %0d", what, stream_name(stream), gaps,
                               to_edge - from_edge + 1, from_edge));
        end
    endtask

    task automatic check_full_rate_inputs(longint from_edge, longint to_edge, string what);
        int gaps;
        for (int stream = 0; stream < STREAMS; stream++) begin
            gaps = 0;
            for (longint edge_number = from_edge; edge_number <= to_edge; edge_number++)
                if (!input_history[stream][edge_number % HISTORY]) gaps++;
            if (gaps != 0)
                fail($sformatf("%s: input %s took no word at %0d of %0d edges from %0d", what, stream_name(stream), gaps,
                               to_edge - from_edge + 1, from_edge));
        end
    endtask

    task automatic check_clean_status(string what);
        logic [31:0] status;
        logic [31:0] tile_status;
        register_read(TOP, STATUS, status);
        if ((status & 32'h0fff_ff0e) != 32'd0) fail($sformatf("%s: STATUS reads %h with error bits set", what, status));
        for (int tile = 0; tile < TILES; tile++) begin
            register_read(tile[3:0], TILE_STATUS, tile_status);
            if (tile_status[1:0] != 2'b00)
                fail($sformatf("%s: TILE_STATUS of tile %0d reads %h with overflow or underflow", what, tile, tile_status));
        end
    endtask

    // Pass every input stream through one edge tile, every slot
    // The crossing form turns each corner stream onto the other edge, and the straight form sends it back out of its own edge.
    task automatic configure_one_hop(bit straight);
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        if (straight) begin
            // Select the other two codes that mean none, on outputs whose FIFO heads hold words
            register_write(4'd0, 8'h00, route_entry(FROM_NORTH, NONE_SIX, NONE_SEVEN, FROM_WEST, NONE_SIX, POP_WEST | POP_NORTH, 0, 0, 0, 0));
            register_write(4'd3, 8'h00, route_entry(FROM_NORTH, NONE_SEVEN, FROM_EAST, NONE_SIX, NONE_SEVEN, POP_EAST | POP_NORTH, 0, 0, 0, 0));
            register_write(4'd4, 8'h00, route_entry(NONE_SIX, FROM_SOUTH, NONE_SEVEN, FROM_WEST, NONE_SIX, POP_WEST | POP_SOUTH, 0, 0, 0, 0));
            register_write(4'd7, 8'h00, route_entry(NONE_SEVEN, FROM_SOUTH, FROM_EAST, NONE_SIX, NONE_SEVEN, POP_EAST | POP_SOUTH, 0, 0, 0, 0));
        end else begin
            register_write(4'd0, 8'h00, route_entry(FROM_WEST, NONE, NONE, FROM_NORTH, NONE, POP_WEST | POP_NORTH, 0, 0, 0, 0));
            register_write(4'd3, 8'h00, route_entry(FROM_EAST, NONE, FROM_NORTH, NONE, NONE, POP_EAST | POP_NORTH, 0, 0, 0, 0));
            register_write(4'd4, 8'h00, route_entry(NONE, FROM_WEST, NONE, FROM_SOUTH, NONE, POP_WEST | POP_SOUTH, 0, 0, 0, 0));
            register_write(4'd7, 8'h00, route_entry(NONE, FROM_EAST, FROM_SOUTH, NONE, NONE, POP_EAST | POP_SOUTH, 0, 0, 0, 0));
        end
        register_write(4'd1, 8'h00, route_entry(FROM_NORTH, NONE, NONE, NONE, NONE, POP_NORTH, 0, 0, 0, 0));
        register_write(4'd2, 8'h00, route_entry(FROM_NORTH, NONE, NONE, NONE, NONE, POP_NORTH, 0, 0, 0, 0));
        register_write(4'd5, 8'h00, route_entry(NONE, FROM_SOUTH, NONE, NONE, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(4'd6, 8'h00, route_entry(NONE, FROM_SOUTH, NONE, NONE, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, DESKEW_ENABLE, 32'hfff);
        register_write(TOP, STALL_ENABLE, 32'hfff);
        routes_clear();
        for (int stream = 0; stream < STREAMS; stream++) route_to[stream] = stream;
        if (!straight) begin
            route_to[8] = 0;
            route_to[0] = 8;
            route_to[10] = 3;
            route_to[3] = 10;
            route_to[9] = 4;
            route_to[4] = 9;
            route_to[11] = 7;
            route_to[7] = 11;
        end
    endtask

    // Hold a stall for exactly the given number of sampled edges low
    task automatic stall_pulse(int stream, int active_edges);
        stall_in_request[stream] = 1'b0;
        core_wait(active_edges);
        stall_in_request[stream] = 1'b1;
    endtask

    // Workload schedule

    function automatic logic [63:0] sent_or_zero(int stream, int index);
        if (index < 0) return 64'd0;
        return sent_words[stream][(stream_base[stream] + index) % SENT_WORDS];
    endfunction

    // Expect three result words from the fill round, then the words it preloaded along each path
    task automatic expect_workload_prefix();
        routes_clear();
        for (int stream = 0; stream < STREAMS; stream++)
            for (int index = 0; index < (stream < 8 ? 2 * PRELOAD : 4 * PRELOAD); index++) expect_push(stream, 64'd0);
        for (int row = 0; row < 2; row++) begin
            route_to[8 + row] = 10 + row;
            route_to[10 + row] = 8 + row;
        end
        for (int column = 0; column < 4; column++) begin
            route_to[column] = 4 + column;
            route_to[4 + column] = column;
        end
    endtask

    // Load the fill table, stream every input, and run exactly one fill round
    task automatic start_workload();
        int groups;
        groups = lanes / 8;
        note("loading the fill schedule");
        register_write(TOP, DESKEW_ENABLE, 32'hfff);
        register_write(TOP, STALL_ENABLE, 32'hfff);
        stall_in_request[0] = 1'b1;
        for (int slot = 0; slot < FILL_SLOTS; slot++) begin
            if (slot == 0)
                register_write(ALL_TILES, slot[7:0], route_entry(NONE, NONE, NONE, NONE, FROM_WEST, 0, 0, 0, 1, 0));
            else if (slot >= 3 && slot < 3 + PRELOAD)
                register_write(ALL_TILES, slot[7:0],
                               route_entry(FROM_RESULT, FROM_RESULT, FROM_RESULT, FROM_RESULT, NONE, 0, 0, 0, 0, 0));
            else if (slot >= 3 + PRELOAD && slot < 3 + PRELOAD + groups)
                register_write(ALL_TILES, slot[7:0],
                               route_entry(NONE, NONE, NONE, NONE, NONE, 0, slot - 2 - PRELOAD, 0, 0, 0));
            else
                register_write(ALL_TILES, slot[7:0], 32'd0);
        end
        register_write(ALL_TILES, SCHEDULE_LAST, FILL_SLOTS - 1);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        sources_all(SOURCE_RANDOM);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(40);

        // Run the fill round: six priming edges and every fill slot once
        counts_clear();
        stall_pulse(0, LOOKAHEAD + FILL_SLOTS);
        core_wait(20);
        for (int stream = 0; stream < STREAMS; stream++)
            if (phase_count[stream] != PRELOAD)
                fail($sformatf("fill round sent %0d words on %s, expected %0d", phase_count[stream], stream_name(stream), PRELOAD));
        note("fill round done");

        // Start the workload table: every lane accumulates in every slot
        register_write(TOP, RUN_CONTROL, 32'd0);
        stall_in_request[0] = 1'b0;
        for (int group = 0; group < groups; group++)
            register_write(ALL_TILES, group[7:0],
                           route_entry(FROM_SOUTH, FROM_NORTH, FROM_WEST, FROM_EAST, FROM_WEST,
                                       POP_NORTH | POP_SOUTH | POP_EAST | POP_WEST, group + 1, 1, 0, 0));
        register_write(ALL_TILES, SCHEDULE_LAST, groups - 1);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        counts_clear();
        register_write(TOP, RUN_CONTROL, 32'd1);
        note("workload running");
    endtask

    // Replay the workload slots on the bench's own copy of each tile
    task automatic compute_accumulators(int slots);
        int groups;
        int row;
        int column;
        logic [63:0] activation;
        logic [63:0] weights;
        byte activation_byte;
        groups = lanes / 8;
        for (int tile = 0; tile < TILES; tile++) begin
            row = tile / 4;
            column = tile % 4;
            weights = row == 0 ? sent_or_zero(column, 0) : 64'd0;
            for (int lane = 0; lane < lanes; lane++) begin
                model_weight[tile][lane] = weights[8 * (lane % 8) +: 8];
                expected_accumulator[tile][lane] = 0;
            end
            for (int slot = 0; slot < slots; slot++) begin
                activation = sent_or_zero(8 + row, slot - PRELOAD * column);
                for (int lane = 0; lane < lanes; lane++) begin
                    activation_byte = activation[8 * (lane % 8) +: 8];
                    expected_accumulator[tile][lane] += int'(activation_byte) * int'(model_weight[tile][lane]);
                end
                weights = sent_or_zero(column, slot - PRELOAD * row);
                for (int index = 0; index < 8; index++)
                    model_weight[tile][8 * (slot % groups) + index] = weights[8 * index +: 8];
            end
        end
    endtask

    // Drain every tile and check its result words on each of its boundary streams
    task automatic drain_and_check(int slots);
        int results;
        logic [63:0] result_word;
        logic [31:0] next_slot;
        results = lanes / 2;
        register_read(4'd0, SCHEDULE_CONTROL, next_slot);
        if (next_slot[4:0] != 5'(slots % (lanes / 8)) || next_slot[8] != 1'b0)
            fail($sformatf("SCHEDULE_CONTROL reads %h after %0d slots, expected next slot %0d and no priming",
                           next_slot, slots, slots % (lanes / 8)));
        compute_accumulators(slots);
        routes_clear();
        expect_clear_all();
        for (int tile = 0; tile < TILES; tile++) begin
            for (int index = 0; index < results; index++) begin
                result_word = {expected_accumulator[tile][2 * index + 1], expected_accumulator[tile][2 * index]};
                expect_push(tile, result_word);
                if (tile % 4 == 0) expect_push(8 + tile / 4, result_word);
                if (tile % 4 == 3) expect_push(10 + tile / 4, result_word);
            end
        end
        note("loading the drain schedule");
        stall_in_request[0] = 1'b1;
        for (int slot = 0; slot < results + 5; slot++) begin
            logic [31:0] entry;
            entry = 32'd0;
            // Drain with a valid operand that must not be added, then pop the leftover words ahead of the results
            if (slot == 0) entry = route_entry(NONE, NONE, NONE, NONE, FROM_WEST, 0, 0, 0, 1, 0);
            if (slot >= 3 && slot < 3 + results)
                entry |= route_entry(FROM_RESULT, FROM_RESULT, FROM_RESULT, FROM_RESULT, NONE, 0, 0, 0, 0, slot - 3);
            if (slot < PRELOAD || (slot >= 5 && slot < 5 + results))
                entry |= route_entry(NONE, NONE, NONE, NONE, NONE, POP_NORTH | POP_SOUTH | POP_EAST | POP_WEST, 0, 0, 0, 0);
            register_write(ALL_TILES, slot[7:0], entry);
        end
        register_write(ALL_TILES, SCHEDULE_LAST, results + 4);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(10);
        stall_pulse(0, LOOKAHEAD + results + 5);
        core_wait(20);
        for (int stream = 0; stream < STREAMS; stream++)
            if (expect_left(stream) != 0)
                fail($sformatf("%0d result words missing on %s", expect_left(stream), stream_name(stream)));
        note($sformatf("drained %0d result words per tile and compared them with the bench's sums", results));
    endtask

    // Runs

    task automatic test_workload();
        int window_cycles;
        int fewest_slots;
        int fewest_words;
        int slots;
        real macs;
        real words;
        window_cycles = 1024;
        expect_workload_prefix();
        start_workload();

        // Let the deskew buffers settle, then measure
        core_wait(120);
        open_window(window_cycles);
        $display("FIGURE workload_start_ns %0.3f", $realtime);
        core_wait(window_cycles);
        $display("FIGURE workload_end_ns %0.3f", $realtime);
        fewest_slots = window_cycles;
        fewest_words = window_cycles;
        for (int stream = 0; stream < STREAMS; stream++) begin
            if (window_outputs[stream] < fewest_slots) fewest_slots = window_outputs[stream];
            if (window_outputs[stream] < fewest_words) fewest_words = window_outputs[stream];
            if (window_inputs[stream] < fewest_words) fewest_words = window_inputs[stream];
        end
        macs = real'(fewest_slots) * lanes * TILES / window_cycles;
        words = real'(fewest_words) / window_cycles;
        note($sformatf("window of %0d cycles: %0d active slots, fewest words on a port %0d", window_cycles, fewest_slots, fewest_words));
        $display("FIGURE macs_per_cycle %0.3f", macs);
        $display("FIGURE port_words_per_cycle %0.3f", words);
        check_full_rate_outputs(window_from, window_to - 1, "workload window");
        check_full_rate_inputs(window_from, window_to - 1, "workload window");

        // Sweep every accumulator up and then down through many carries into its upper half
        note("sweeping the accumulators with same-signed operands");
        for (int stream = 0; stream < 4; stream++) source_sign[stream] = 1;
        source_sign[8] = 1;
        source_sign[9] = 1;
        core_wait(500);
        for (int stream = 0; stream < 4; stream++) source_sign[stream] = -1;
        core_wait(1000);
        for (int stream = 0; stream < STREAMS; stream++) source_sign[stream] = 0;
        core_wait(100);

        // Stop and count the executed slots on every output stream
        register_write(TOP, RUN_CONTROL, 32'd0);
        core_wait(20);
        slots = phase_count[0];
        for (int stream = 1; stream < STREAMS; stream++)
            if (phase_count[stream] != slots)
                fail($sformatf("%s carried %0d workload words, north0 %0d: the tiles did not run as one wavefront",
                               stream_name(stream), phase_count[stream], slots));
        note($sformatf("workload stopped after %0d slots", slots));
        drain_and_check(slots);
        check_clean_status("after the workload");
    endtask

    task automatic test_idle();
        int idle_cycles;
        int idle_outputs;
        idle_cycles = 1000;
        expect_workload_prefix();
        start_workload();
        core_wait(300);
        register_write(TOP, RUN_CONTROL, 32'd0);
        core_wait(60);

        // Hold the cluster frozen with ring traffic passing through, and idle buses quiet as a neighbor leaves them
        idle_noise = 1'b0;
        foreign_percent = 50;
        open_window(idle_cycles);
        $display("FIGURE idle_start_ns %0.3f", $realtime);
        note("idle window open");
        core_wait(idle_cycles);
        $display("FIGURE idle_end_ns %0.3f", $realtime);
        foreign_percent = 0;
        idle_outputs = 0;
        for (int stream = 0; stream < STREAMS; stream++) idle_outputs += window_outputs[stream];
        if (idle_outputs != 0) fail($sformatf("%0d output words while frozen", idle_outputs));
        note($sformatf("idle window closed, %0d ring words passed through", foreign_passed));
        if (foreign_passed < 50) fail($sformatf("only %0d ring words passed during the idle window", foreign_passed));
        read_expect(TOP, STATUS, 32'h0fff_ff0f, 32'h1);
    endtask

    task automatic test_edge_stall();
        int pause_streams [4];
        longint stalled_at;
        longint released_at;
        longint paused_at;
        longint resumed_at;
        longint frozen_at;
        longint restarted_at;
        longint last_edge;
        bit any_word;
        logic [31:0] cause;
        logic [31:0] status;
        pause_streams = '{8, 2, 5, 11};
        configure_one_hop(1'b0);
        sources_all(SOURCE_RANDOM);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(100);

        // Freeze from each output stream in turn, every edge of the cluster
        for (int stream = 0; stream < STREAMS; stream++) begin
            stall_in_request[stream] = 1'b1;
            stalled_at = core_edge + 1;
            register_read(TOP, FREEZE_CAUSE, cause);
            if (cause != 32'(1 << stream))
                fail($sformatf("FREEZE_CAUSE reads %h during the %s stall, expected its enabled stall bit alone", cause, stream_name(stream)));
            stall_in_request[stream] = 1'b0;
            released_at = core_edge + 1;
            core_wait(125);
            check_full_rate_outputs(stalled_at - 4, stalled_at + 2, $sformatf("before the %s stall", stream_name(stream)));
            last_edge = stalled_at - 1;
            for (int output_stream = 0; output_stream < STREAMS; output_stream++)
                for (longint edge_number = stalled_at; edge_number < released_at + 3; edge_number++)
                    if (output_history[output_stream][edge_number % HISTORY] && edge_number > last_edge) last_edge = edge_number;
            note($sformatf("stall on %s sampled at edge %0d: last words out %0d edges later, so every tile froze at edge t+%0d",
                           stream_name(stream), stalled_at, last_edge - stalled_at, last_edge - stalled_at));
            if (last_edge > stalled_at + 2)
                fail($sformatf("words left the cluster until %0d edges after the %s stall, expected 2",
                               last_edge - stalled_at, stream_name(stream)));
            if (last_edge - stalled_at > 5) fail("a tile ran on longer than 5 cycles after a boundary stall");
            check_full_rate_outputs(released_at + 3, released_at + 120, $sformatf("after the %s stall", stream_name(stream)));
            check_full_rate_inputs(released_at + 30, released_at + 120, $sformatf("after the %s stall", stream_name(stream)));
        end

        // Stop one incoming stream per edge until the cluster freezes by shortfall
        foreach (pause_streams[index]) begin
            int stream;
            stream = pause_streams[index];
            source_mode[stream] = SOURCE_OFF;
            paused_at = core_edge + 1;
            core_wait(30);
            register_read(TOP, FREEZE_CAUSE, cause);
            if (cause != {8'd0, 12'(1 << stream), 12'd0})
                fail($sformatf("FREEZE_CAUSE reads %h while %s was stopped, expected its shortfall bit alone", cause, stream_name(stream)));
            if (index == 0) begin
                register_read(TOP, STATUS, status);
                if (status[0] != 1'b1)
                    fail($sformatf("STATUS reads %h while %s was stopped, expected frozen", status, stream_name(stream)));
            end
            source_mode[stream] = SOURCE_RANDOM;
            resumed_at = core_edge + 1;
            core_wait(160);
            frozen_at = NEVER;
            restarted_at = NEVER;
            for (longint edge_number = paused_at; edge_number < resumed_at + 40; edge_number++) begin
                any_word = 1'b0;
                for (int output_stream = 0; output_stream < STREAMS; output_stream++)
                    if (output_history[output_stream][edge_number % HISTORY]) any_word = 1'b1;
                if (frozen_at == NEVER && !any_word) frozen_at = edge_number;
                if (frozen_at != NEVER && edge_number < resumed_at && any_word)
                    fail($sformatf("a word left the cluster at edge %0d during the shortfall on %s", edge_number, stream_name(stream)));
                if (restarted_at == NEVER && edge_number >= resumed_at && any_word) restarted_at = edge_number;
            end
            note($sformatf("shortfall on %s: outputs stopped %0d edges after the stream stopped, resumed %0d edges after it restarted",
                           stream_name(stream), frozen_at - paused_at, restarted_at - resumed_at));
            if (frozen_at == NEVER || frozen_at > paused_at + 20) fail($sformatf("the cluster did not freeze when %s stopped", stream_name(stream)));
            if (restarted_at == NEVER || restarted_at > resumed_at + 10) begin
                fail($sformatf("the cluster did not restart when %s came back", stream_name(stream)));
            end else begin
                check_full_rate_outputs(restarted_at, restarted_at + 120, $sformatf("after the shortfall on %s", stream_name(stream)));
                check_full_rate_inputs(restarted_at + 30, restarted_at + 120, $sformatf("after the shortfall on %s", stream_name(stream)));
            end
        end

        // Meet a boundary stall with a shortfall, and clear each of them last in turn
        for (int order = 0; order < 2; order++) begin
            longint cleared_at;
            longint first_word;
            source_mode[9] = SOURCE_OFF;
            paused_at = core_edge + 1;
            core_wait(15);
            stall_in_request[3] = 1'b1;
            stalled_at = core_edge + 1;
            core_wait(20);
            if (order == 0) begin
                source_mode[9] = SOURCE_RANDOM;
                resumed_at = core_edge + 1;
            end else begin
                stall_in_request[3] = 1'b0;
                released_at = core_edge + 1;
            end
            core_wait(20);
            register_read(TOP, FREEZE_CAUSE, cause);
            if (order == 0 && cause[23:0] != 24'h000_008)
                fail($sformatf("FREEZE_CAUSE reads %h with the north3 stall held and west1 back, expected the stall alone", cause));
            if (order == 1 && cause[23:0] != 24'h200_000)
                fail($sformatf("FREEZE_CAUSE reads %h with the north3 stall released and west1 stopped, expected the shortfall alone", cause));
            if (order == 0) begin
                stall_in_request[3] = 1'b0;
                released_at = core_edge + 1;
            end else begin
                source_mode[9] = SOURCE_RANDOM;
                resumed_at = core_edge + 1;
            end
            cleared_at = order == 0 ? released_at : resumed_at;
            core_wait(150);
            first_word = NEVER;
            for (longint edge_number = paused_at + 20; edge_number < cleared_at + 20; edge_number++)
                for (int output_stream = 0; output_stream < STREAMS; output_stream++)
                    if (output_history[output_stream][edge_number % HISTORY] && edge_number < first_word) first_word = edge_number;
            if (order == 0) note($sformatf("stall and shortfall together: words again %0d edges after the stall cleared", first_word - cleared_at));
            else note($sformatf("stall and shortfall together: words again %0d edges after the shortfall cleared", first_word - cleared_at));
            if (first_word < cleared_at || first_word == NEVER || (order == 0 && first_word != cleared_at + 3) || first_word > cleared_at + 10)
                fail($sformatf("with a stall and a shortfall together, words left at edge %0d, %0d edges after the later one cleared",
                               first_word, first_word - cleared_at));
            else
                check_full_rate_outputs(first_word, first_word + 100, "after a stall and a shortfall together");
        end
        check_clean_status("after the edge stalls");
    endtask

    task automatic test_tile_overfill();
        int senders [4];
        int receivers [4];
        int boundaries [4];
        int inputs [4];
        logic [31:0] filled_status [4];
        int frozen_count [4];
        logic [31:0] status;
        logic [31:0] cause;
        logic [31:0] tile_status;
        senders = '{0, 7, 2, 5};
        receivers = '{1, 3, 6, 4};
        boundaries = '{0, 7, 2, 5};
        inputs = '{8, 7, 2, 5};
        filled_status = '{32'h8000_0080, 32'h0080_0020, 32'h0008_0010, 32'h0800_0040};

        // Four tiles each fill a neighbor's FIFO that is never popped, one in each direction
        register_write(ALL_TILES, 8'h00, 32'd0);
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(4'd0, 8'h00, route_entry(FROM_WEST, NONE, FROM_WEST, NONE, NONE, POP_WEST, 0, 0, 0, 0));
        register_write(4'd7, 8'h00, route_entry(FROM_SOUTH, FROM_SOUTH, NONE, NONE, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(4'd2, 8'h00, route_entry(FROM_NORTH, FROM_NORTH, NONE, NONE, NONE, POP_NORTH, 0, 0, 0, 0));
        register_write(4'd5, 8'h00, route_entry(NONE, FROM_SOUTH, NONE, FROM_SOUTH, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, DESKEW_ENABLE, 32'h1a4);
        register_write(TOP, STALL_ENABLE, 32'h0a5);
        routes_clear();
        foreach (inputs[index]) begin
            route_to[inputs[index]] = boundaries[index];
            source_mode[inputs[index]] = SOURCE_RANDOM;
        end
        counts_clear();
        note("tiles 1, 3, 6 and 4 never pop the FIFO that faces tiles 0, 7, 2 and 5");
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(80);

        // Every word written before the freeze sits in the receiving FIFO, and one more waits in the sender's output register
        foreach (boundaries[index]) begin
            frozen_count[index] = phase_count[boundaries[index]];
            if (frozen_count[index] != FIFO_DEPTH + 1)
                fail($sformatf("tile %0d sent %0d words before the freeze, expected %0d", senders[index], frozen_count[index], FIFO_DEPTH + 1));
        end
        register_read(TOP, STATUS, status);
        if (status[1:0] != 2'b11 || status[3] != 1'b0)
            fail($sformatf("STATUS reads %h, expected frozen and overfill with no tile error", status));
        register_read(TOP, FREEZE_CAUSE, cause);
        if (cause[31:24] != 8'ha5) fail($sformatf("FREEZE_CAUSE reads %h, expected the stall requests of tiles 0, 2, 5 and 7", cause));
        foreach (receivers[index]) begin
            register_read(receivers[index][3:0], TILE_STATUS, tile_status);
            if ((tile_status & 32'hffff_00f3) != filled_status[index])
                fail($sformatf("TILE_STATUS of tile %0d reads %h, expected %h: %0d words in the facing FIFO, its stall return, no overflow",
                               receivers[index], tile_status, filled_status[index], FIFO_DEPTH));
        end
        note($sformatf("frozen by overfill, STATUS %h, FREEZE_CAUSE %h", status, cause));

        // Check that the overfill holds the freeze
        register_write(4'd0, 8'h00, route_entry(FROM_WEST, NONE, NONE, NONE, NONE, POP_WEST, 0, 0, 0, 0));
        register_write(4'd7, 8'h00, route_entry(NONE, FROM_SOUTH, NONE, NONE, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(4'd2, 8'h00, route_entry(FROM_NORTH, NONE, NONE, NONE, NONE, POP_NORTH, 0, 0, 0, 0));
        register_write(4'd5, 8'h00, route_entry(NONE, FROM_SOUTH, NONE, NONE, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(TOP, RUN_CONTROL, 32'd0);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(50);
        foreach (boundaries[index])
            if (phase_count[boundaries[index]] != frozen_count[index]) fail("the cluster ran again after an overfill without a core reset");
        read_expect(TOP, STATUS, 32'h3, 32'h3);

        // Recover with a core reset
        foreach (inputs[index]) source_mode[inputs[index]] = SOURCE_OFF;
        core_wait(10);
        core_reset_assert();
        #40;
        core_reset_release();
        await_core_ready();
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h1);
        foreach (receivers[index]) read_expect(receivers[index][3:0], TILE_STATUS, 32'hffff_00f3, 32'h0);
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, DESKEW_ENABLE, 32'h1a4);
        register_write(TOP, STALL_ENABLE, 32'h0a5);
        foreach (inputs[index]) source_mode[inputs[index]] = SOURCE_RANDOM;
        counts_clear();
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(200);
        foreach (boundaries[index]) begin
            if (phase_count[boundaries[index]] < 150)
                fail($sformatf("only %0d words on %s after the core reset", phase_count[boundaries[index]], stream_name(boundaries[index])));
            check_stream_full_rate(boundaries[index], core_edge - 60, core_edge, "after recovery");
        end
        note($sformatf("recovered after the core reset, %0d words through tile 0", phase_count[0]));
        check_clean_status("after recovery");
    endtask

    task automatic test_hop_latency();
        int from_streams [5];
        int to_streams [7];
        int source_of [7];
        int hops [7];
        longint sent_at;
        logic [31:0] status;
        logic [31:0] tile_status;
        from_streams = '{8, 1, 11, 6, 3};
        to_streams = '{0, 10, 5, 9, 2, 11, 7};
        source_of = '{8, 8, 1, 11, 6, 3, 3};
        hops = '{4, 10, 6, 10, 6, 6, 6};

        // Pass every stream straight through, turn west0 north in tile 0, and copy north3 east in tile 7
        register_write(TOP, DESKEW_ENABLE, 32'd0);
        register_write(TOP, STALL_ENABLE, 32'd0);
        register_write(ALL_TILES, 8'h00, route_entry(FROM_SOUTH, FROM_NORTH, FROM_WEST, FROM_EAST, NONE, 15, 0, 0, 0, 0));
        register_write(4'd0, 8'h00, route_entry(FROM_WEST, FROM_NORTH, FROM_WEST, FROM_EAST, NONE, 15, 0, 0, 0, 0));
        register_write(4'd7, 8'h00, route_entry(FROM_SOUTH, FROM_NORTH, FROM_NORTH, FROM_EAST, NONE, 15, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(30);

        // Send one word into five streams at the same edge
        routes_clear();
        sent_at = core_edge + 1;
        foreach (from_streams[index]) force_edge[from_streams[index]] = sent_at;
        core_wait(2);
        foreach (to_streams[index]) expect_push(to_streams[index], sent_words[source_of[index]][sent_count[source_of[index]] - 1]);
        core_wait(20);
        foreach (to_streams[index]) begin
            int stream;
            stream = to_streams[index];
            if (last_output_edge[stream] != sent_at + hops[index])
                fail($sformatf("word from %s reached %s after %0d cycles, expected %0d", stream_name(source_of[index]),
                               stream_name(stream), last_output_edge[stream] - sent_at, hops[index]));
            else
                note($sformatf("%s to %s: %0d cycles", stream_name(source_of[index]), stream_name(stream), hops[index]));
            if (expect_left(stream) != 0) fail($sformatf("word never reached %s", stream_name(stream)));
        end
        note($sformatf("edge hop %0d cycles, tile hop %0.2f cycles", last_output_edge[0] - sent_at,
                       real'(last_output_edge[10] - last_output_edge[0]) / 3.0));
        crossbar_sweep();

        // Popping empty FIFOs must have set every tile's underflow bit
        register_read(TOP, STATUS, status);
        if (status[3] != 1'b1 || status[15:8] != 8'hff || status[1] != 1'b0)
            fail($sformatf("STATUS reads %h, expected every tile's error bit from underflow", status));
        for (int tile = 0; tile < TILES; tile++) begin
            register_read(tile[3:0], TILE_STATUS, tile_status);
            if (tile_status[1:0] != 2'b10)
                fail($sformatf("TILE_STATUS of tile %0d reads %h, expected underflow and no overflow", tile, tile_status));
        end

        // Clear the sticky bits, then let only tiles 2 and 5 pop an empty FIFO
        core_reset_assert();
        #30;
        core_reset_release();
        await_core_ready();
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h1);
        register_write(ALL_TILES, 8'h00, 32'd0);
        register_write(4'd2, 8'h00, route_entry(NONE, NONE, NONE, NONE, NONE, POP_NORTH, 0, 0, 0, 0));
        register_write(4'd5, 8'h00, route_entry(NONE, NONE, NONE, NONE, NONE, POP_SOUTH, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(20);
        read_expect(TOP, STATUS, 32'h0fff_ff0f, 32'h0000_2408);
        for (int tile = 0; tile < TILES; tile++)
            read_expect(tile[3:0], TILE_STATUS, 32'h3, (tile == 2 || tile == 5) ? 32'h2 : 32'h0);
    endtask

    // Stream that reaches a tile's port through straight passes, in and out alike
    function automatic int port_stream(int tile, int port);
        case (port)
            FROM_NORTH: return tile % 4;
            FROM_SOUTH: return 4 + tile % 4;
            FROM_EAST: return 10 + tile / 4;
            default: return 8 + tile / 4;
        endcase
    endfunction

    // Copy one input of each tile in turn to all four of its outputs, while every other tile passes words straight on
    task automatic crossbar_sweep();
        logic [63:0] word;
        logic [31:0] straight;
        int probes;
        straight = route_entry(FROM_SOUTH, FROM_NORTH, FROM_WEST, FROM_EAST, NONE, 15, 0, 0, 0, 0);
        probes = 0;
        routes_clear();
        register_write(ALL_TILES, 8'h00, straight);
        for (int tile = 0; tile < TILES; tile++) begin
            for (int source = FROM_NORTH; source <= FROM_WEST; source++) begin
                int input_stream;
                register_write(tile[3:0], 8'h00, route_entry(source, source, source, source, NONE, 15, 0, 0, 0, 0));
                core_wait(LOOKAHEAD + 2);

                // Expect the word on the four streams that leave the tile's four sides
                input_stream = port_stream(tile, source);
                force_edge[input_stream] = core_edge + 1;
                core_wait(2);
                word = sent_words[input_stream][(sent_count[input_stream] - 1) % SENT_WORDS];
                for (int port = FROM_NORTH; port <= FROM_WEST; port++) expect_push(port_stream(tile, port), word);
                core_wait(30);
                for (int port = FROM_NORTH; port <= FROM_WEST; port++)
                    if (expect_left(port_stream(tile, port)) != 0) begin
                        fail($sformatf("tile %0d did not copy its source %0d to %s", tile, source, stream_name(port_stream(tile, port))));
                        expect_clear(port_stream(tile, port));
                    end
                probes++;
            end
            register_write(tile[3:0], 8'h00, straight);
        end
        note($sformatf("crossbar sweep: %0d probes, each tile copied every input port to all four outputs", probes));
    endtask

    task automatic test_startup();
        logic [31:0] cause;
        logic [31:0] status;
        longint started_at;
        longint first_word;
        note("configuring with every input idle");
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h1);
        read_expect(4'd0, SCHEDULE_CONTROL, 32'h31f, 32'h200);

        // Run with every deskew buffer enabled and empty, since an idle schedule reports no deficit
        register_write(TOP, DESKEW_ENABLE, 32'hfff);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(20);
        read_expect(TOP, FREEZE_CAUSE, 32'hffff_ffff, 32'h0);
        read_expect(TOP, STATUS, 32'h1, 32'h0);
        register_write(TOP, RUN_CONTROL, 32'd0);
        note("idle schedule ran with every empty deskew buffer enabled and no shortfall");

        // Hold the disabled stall inputs high throughout
        for (int stream = 0; stream < STREAMS; stream++) stall_in_request[stream] = !(stream == 0 || stream == 7);
        register_write(ALL_TILES, 8'h00, 32'd0);
        register_write(4'd0, 8'h00, route_entry(FROM_WEST, NONE, NONE, NONE, NONE, POP_WEST, 0, 0, 0, 0));
        register_write(4'd7, 8'h00, route_entry(NONE, FROM_EAST, NONE, NONE, NONE, POP_EAST, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, DESKEW_ENABLE, 32'h900);
        register_write(TOP, STALL_ENABLE, 32'h081);
        read_expect(TOP, STATUS, 32'h0fff_ff0f, 32'h1);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(40);

        // Frozen by shortfall on both used streams, never by the disabled ones
        register_read(TOP, STATUS, status);
        if (status[0] != 1'b1) fail($sformatf("STATUS reads %h with no input, expected frozen", status));
        register_read(TOP, FREEZE_CAUSE, cause);
        if (cause != 32'h0090_0000) fail($sformatf("FREEZE_CAUSE reads %h, expected shortfalls on west0 and east1 alone", cause));
        read_expect(4'd0, SCHEDULE_CONTROL, 32'h31f, 32'h100);
        routes_clear();
        route_to[8] = 0;
        route_to[11] = 7;
        source_mode[8] = SOURCE_RANDOM;
        core_wait(60);
        if (output_count[0] != 0 || output_count[7] != 0) fail("the cluster ran while east1 was still short");
        register_read(TOP, FREEZE_CAUSE, cause);
        if (cause != 32'h0080_0000) fail($sformatf("FREEZE_CAUSE reads %h, expected the shortfall on east1 alone", cause));

        // Start the second stream and run at full rate
        source_mode[11] = SOURCE_RANDOM;
        started_at = core_edge + 1;
        core_wait(200);
        first_word = first_output_edge[0];
        note($sformatf("first words out %0d cycles after the last stream started", first_word - started_at));
        check_full_rate_outputs_pair(first_word + 30, core_edge);
        read_expect(TOP, STATUS, 32'h0fff_ff0f, 32'h0);
        read_expect(4'd0, SCHEDULE_CONTROL, 32'h31f, 32'h000);
        startup_priming();
    endtask

    // Entry that sends out of each edge of a tile, either the zero result word or the head popped from that edge
    function automatic logic [31:0] edge_entry(int tile, bit back);
        int north;
        int south;
        int east;
        int west;
        int pop;
        north = NONE;
        south = NONE;
        east = NONE;
        west = NONE;
        pop = 0;
        if (tile < 4) begin
            north = back ? FROM_NORTH : FROM_RESULT;
            pop |= POP_NORTH;
        end else begin
            south = back ? FROM_SOUTH : FROM_RESULT;
            pop |= POP_SOUTH;
        end
        if (tile % 4 == 0) begin
            west = back ? FROM_WEST : FROM_RESULT;
            pop |= POP_WEST;
        end
        if (tile % 4 == 3) begin
            east = back ? FROM_EAST : FROM_RESULT;
            pop |= POP_EAST;
        end
        return route_entry(north, south, east, west, NONE, back ? pop : 0, 0, 0, 0, 15);
    endfunction

    // Open the wavefront for exactly the priming edges and a few slots, with every deskew buffer enabled and empty
    task automatic startup_priming();
        int slots;
        slots = 5;
        source_mode[8] = SOURCE_OFF;
        source_mode[11] = SOURCE_OFF;
        core_wait(10);
        core_reset_assert();
        #40;
        core_reset_release();
        await_core_ready();

        // Send the zero result word out of every edge in every slot, and pop nothing
        for (int stream = 0; stream < STREAMS; stream++) stall_in_request[stream] = stream == 0;
        for (int tile = 0; tile < TILES; tile++) register_write(tile[3:0], 8'h00, edge_entry(tile, 1'b0));
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(TOP, DESKEW_ENABLE, 32'hfff);
        register_write(TOP, STALL_ENABLE, 32'h001);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        routes_clear();
        expect_clear_all();
        for (int stream = 0; stream < STREAMS; stream++)
            for (int word = 0; word < slots; word++) expect_push(stream, 64'd0);
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(20);

        // Six priming edges come first, so only the rest execute slots
        counts_clear();
        stall_pulse(0, LOOKAHEAD + slots);
        core_wait(20);
        for (int stream = 0; stream < STREAMS; stream++)
            if (phase_count[stream] != slots || expect_left(stream) != 0)
                fail($sformatf("%0d active edges after a restart sent %0d zero words on %s, expected %0d",
                               LOOKAHEAD + slots, phase_count[stream], stream_name(stream), slots));
        read_expect(TOP, FREEZE_CAUSE, 32'h00ff_f000, 32'h0);
        read_expect(4'd0, SCHEDULE_CONTROL, 32'h31f, 32'h000);
        note($sformatf("%0d active edges after a restart executed %0d slots with every deskew buffer empty", LOOKAHEAD + slots, slots));
        startup_late_words();
    endtask

    // Pop every boundary stream in three slots running, and send the words one at a time after the cluster has frozen
    task automatic startup_late_words();
        int first_pop;
        logic [31:0] cause;
        first_pop = 8;
        register_write(TOP, RUN_CONTROL, 32'd0);
        register_write(TOP, STALL_ENABLE, 32'd0);
        stall_in_request[0] = 1'b0;

        // Send each popped head back out of its own edge
        for (int slot = 0; slot <= first_pop + 4; slot++) register_write(ALL_TILES, slot[7:0], 32'd0);
        for (int slot = first_pop; slot < first_pop + 3; slot++)
            for (int tile = 0; tile < TILES; tile++) register_write(tile[3:0], slot[7:0], edge_entry(tile, 1'b1));
        register_write(ALL_TILES, SCHEDULE_LAST, first_pop + 4);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        routes_clear();
        expect_clear_all();
        for (int stream = 0; stream < STREAMS; stream++) route_to[stream] = stream;
        counts_clear();
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(40);

        // The first pop enters the look-ahead window with no word anywhere, so every stream is short and the schedule stops two slots before it
        read_expect(TOP, FREEZE_CAUSE, 32'hffff_ffff, 32'h00ff_f000);
        read_expect(TOP, STATUS, 32'h1, 32'h1);
        for (int tile = 0; tile < TILES; tile++) read_expect(tile[3:0], SCHEDULE_CONTROL, 32'h31f, first_pop - 2);

        // Stay frozen until every stream holds all three words its pops need
        for (int word = 1; word <= 3; word++) begin
            for (int stream = 0; stream < STREAMS; stream++) force_edge[stream] = core_edge + 1;
            core_wait(20);
            for (int stream = 0; stream < STREAMS; stream++)
                if (word < 3 && phase_count[stream] != 0)
                    fail($sformatf("%s sent a word with %0d of the 3 words due in its deskew buffer", stream_name(stream), word));
            if (word < 3) begin
                register_read(TOP, FREEZE_CAUSE, cause);
                if (cause != 32'h00ff_f000)
                    fail($sformatf("FREEZE_CAUSE reads %h with %0d of 3 words in every deskew buffer, expected every shortfall", cause, word));
            end
        end
        core_wait(20);
        for (int stream = 0; stream < STREAMS; stream++)
            if (phase_count[stream] != 3 || expect_left(stream) != 0)
                fail($sformatf("%s sent %0d of the 3 late words back", stream_name(stream), phase_count[stream]));
        check_clean_status("after the late words");
        note("three late words on every stream: frozen until the third arrived, then all sent back with no underflow");
    endtask

    task automatic check_full_rate_outputs_pair(longint from_edge, longint to_edge);
        int gaps;
        for (int stream = 0; stream < STREAMS; stream++) begin
            if (stream == 0 || stream == 7) begin
                gaps = 0;
                for (longint edge_number = from_edge; edge_number <= to_edge; edge_number++)
                    if (!output_history[stream][edge_number % HISTORY]) gaps++;
                if (gaps != 0) fail($sformatf("%s missed %0d edges while running", stream_name(stream), gaps));
            end else if (output_count[stream] != 0) begin
                fail($sformatf("%s carried %0d words from an unused path", stream_name(stream), output_count[stream]));
            end
        end
    endtask

    // Send a lead of words west, let them come back, then read and send every slot
    task automatic loopback_start(int lead);
        register_write(TOP, DESKEW_ENABLE, 32'h101);
        register_write(TOP, STALL_ENABLE, 32'h101);
        for (int slot = 0; slot < lead; slot++) register_write(ALL_TILES, slot[7:0], 32'd0);
        for (int slot = 0; slot < lead; slot++)
            register_write(4'd0, slot[7:0], route_entry(NONE, NONE, NONE, FROM_NORTH, NONE, POP_NORTH, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_LAST, lead - 1);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        routes_clear();
        route_to[0] = 8;
        route_also[0] = 0;
        echo_from = 8;
        source_mode[0] = SOURCE_RANDOM;
        source_mode[8] = SOURCE_ECHO;
        stall_in_request[0] = 1'b1;
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(30);
        counts_clear();
        stall_pulse(0, LOOKAHEAD + lead);
        core_wait(40);
        if (phase_count[8] != lead) fail($sformatf("lead phase sent %0d words west, expected %0d", phase_count[8], lead));
        register_write(TOP, RUN_CONTROL, 32'd0);
        stall_in_request[0] = 1'b0;
        register_write(4'd0, 8'h00,
                       route_entry(FROM_WEST, NONE, NONE, FROM_NORTH, NONE, POP_NORTH | POP_WEST, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        counts_clear();
        register_write(TOP, RUN_CONTROL, 32'd1);
    endtask

    // Clear the loop with a core reset before the next lead
    task automatic loopback_reset();
        source_mode[0] = SOURCE_OFF;
        source_mode[8] = SOURCE_OFF;
        core_wait(10);
        core_reset_assert();
        #40;
        core_reset_release();
        await_core_ready();
    endtask

    // Count the words that go round the loop in a window after it settles
    task automatic loopback_measure(int lead, int window_cycles);
        note($sformatf("loop with a lead of %0d slots", lead));
        loopback_start(lead);
        core_wait(150);
        open_window(window_cycles);
        core_wait(window_cycles);
        note($sformatf("loop with a lead of %0d slots carried %0d words west and %0d north in %0d cycles",
                       lead, window_outputs[8], window_outputs[0], window_cycles));
    endtask

    task automatic test_loopback();
        int long_lead;
        int full_rate_lead;
        int short_lead;
        logic [31:0] status;
        logic [31:0] cause;
        long_lead = 16;
        short_lead = 4;

        // The echo takes ECHO_DELAY slots, and the word must then reach deskew storage one slot ahead of the look-ahead window
        full_rate_lead = ECHO_DELAY + LOOKAHEAD + 1;

        loopback_measure(long_lead, 200);
        if (window_outputs[0] != 200 || window_outputs[8] != 200 || window_inputs[0] != 200 || window_inputs[8] != 200)
            fail("the loop did not reach one word per cycle");
        check_clean_status("after the long lead");

        // Reach full rate at the least lead, and fall short one slot below it
        loopback_reset();
        loopback_measure(full_rate_lead, 200);
        if (window_outputs[0] != 200 || window_outputs[8] != 200 || window_inputs[0] != 200 || window_inputs[8] != 200)
            fail($sformatf("the loop did not reach one word per cycle with a lead of %0d slots", full_rate_lead));
        check_clean_status("after the full-rate lead");
        loopback_reset();
        loopback_measure(full_rate_lead - 1, 200);
        if (window_outputs[8] >= 200 || window_outputs[8] < 100)
            fail($sformatf("a lead of %0d slots carried %0d words in 200 cycles, expected fewer than 200 from frozen edges",
                           full_rate_lead - 1, window_outputs[8]));
        check_clean_status("after the lead one slot short");

        // Start again with a lead shorter than the look-ahead window
        loopback_reset();
        note($sformatf("loop with a lead of %0d slots", short_lead));
        loopback_start(short_lead);
        core_wait(150);
        open_window(300);
        core_wait(300);
        if (window_outputs[0] != 0 || window_outputs[8] != 0)
            fail($sformatf("the short lead ran on: %0d words north, %0d west", window_outputs[0], window_outputs[8]));
        register_read(TOP, STATUS, status);
        register_read(TOP, FREEZE_CAUSE, cause);
        if (status[0] != 1'b1 || cause[20] != 1'b1)
            fail($sformatf("short lead: STATUS %h and FREEZE_CAUSE %h, expected frozen by shortfall on west0", status, cause));
        note($sformatf("short lead stays frozen after %0d slots, as the start rule predicts", phase_count[0]));
        check_clean_status("after the short lead");
    endtask

    task automatic test_sparse();
        int pop_slots [3];
        int words;
        int held_word;
        int late_word;
        longint seen_at;
        longint expected_at;
        longint stall_edge;
        longint late_sent;
        logic [31:0] cause;
        logic [31:0] status;
        pop_slots = '{0, 11, 22};
        words = 3 * 7;
        held_word = 11;
        late_word = 15;
        stall_edge = NEVER;
        late_sent = NEVER;

        // Pop west0 in three of 32 slots and send it north
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd31);
        for (int slot = 0; slot < 32; slot++) register_write(ALL_TILES, slot[7:0], 32'd0);
        foreach (pop_slots[index])
            register_write(4'd0, pop_slots[index][7:0], route_entry(FROM_WEST, NONE, NONE, NONE, NONE, POP_WEST, 0, 0, 0, 0));
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        // Enable every deskew buffer, since an edge that no slot pops must never freeze the cluster
        register_write(TOP, DESKEW_ENABLE, 32'hfff);
        register_write(TOP, STALL_ENABLE, 32'h041);
        routes_clear();
        route_to[8] = 0;
        source_mode[8] = SOURCE_RANDOM;
        source_budget[8] = 3;
        core_wait(10);
        fork
            register_write(TOP, RUN_CONTROL, 32'd1);
        join_none

        // Follow each word out, and send the word three pops ahead
        for (int word = 0; word < words; word++) begin
            int slot;
            int next_slot;
            longint send_at;
            wait_output_count(0, word + 1, 800);
            if (output_count[0] <= word) begin
                fail($sformatf("sparse word %0d never came out", word));
                return;
            end
            slot = 32 * (word / 3) + pop_slots[word % 3];
            seen_at = output_edge_log[0][word % HISTORY];
            if (word > 0 && word != held_word && word != late_word) begin
                expected_at = output_edge_log[0][(word - 1) % HISTORY] + slot - (32 * ((word - 1) / 3) + pop_slots[(word - 1) % 3]);
                if (seen_at != expected_at)
                    fail($sformatf("sparse word %0d came out at edge %0d, expected %0d at full rate", word, seen_at, expected_at));
            end
            if (word == held_word) begin
                if (seen_at < stall_edge + 16 + 3 || seen_at > stall_edge + 16 + 8)
                    fail($sformatf("word held in the read register came out %0d edges after the unrelated stall ended",
                                   seen_at - stall_edge - 16));
                else
                    note($sformatf("word held in the read register came out %0d edges after the unrelated stall ended",
                                   seen_at - stall_edge - 16));
            end
            if (word == late_word) note($sformatf("late word came out %0d edges after it was sent", seen_at - late_sent));
            if (word + 3 >= words) continue;
            next_slot = 32 * ((word + 3) / 3) + pop_slots[(word + 3) % 3];
            while (scheduled_send_edge != NEVER) core_wait(1);

            if (word + 3 == held_word) begin
                // Arrive four slots before the pop, with an unrelated stall sampled at the same edge, so the word waits in the read register
                send_at = seen_at - 1 + (next_slot - slot) - 4;
                while (core_edge + 1 < send_at) core_wait(1);
                if (core_edge + 1 != send_at) fail("the bench missed the edge for the held word");
                stall_edge = send_at;
                scheduled_send_stream = 8;
                scheduled_send_edge = send_at;
                stall_in_request[6] = 1'b1;
                fork
                    begin
                        core_wait(16);
                        stall_in_request[6] = 1'b0;
                    end
                join_none
            end else if (word + 3 == late_word) begin
                // Withhold the word until the cluster has frozen by shortfall
                wait_output_count(0, word + 3, 400);
                core_wait(20);
                register_read(TOP, FREEZE_CAUSE, cause);
                register_read(TOP, STATUS, status);
                if (status[0] != 1'b1 || cause[23:12] != 12'h100)
                    fail($sformatf("waiting for a late word: STATUS %h, FREEZE_CAUSE %h, expected a shortfall freeze on west0",
                                   status, cause));
                read_expect(TOP, DESKEW_LEVEL + 8'd8, 32'h1f, 32'h0);
                if (output_count[0] != word + 3)
                    fail("the cluster popped past a slot whose word had not arrived");
                late_sent = core_edge + 1;
                scheduled_send_stream = 8;
                scheduled_send_edge = late_sent;
            end else begin
                send_at = seen_at - 1 + (next_slot - slot) - 12;
                if (send_at <= core_edge + 1) send_at = core_edge + 2;
                scheduled_send_stream = 8;
                scheduled_send_edge = send_at;
            end
        end
        note($sformatf("%0d sparse words through 32-slot rounds", words));

        // Waiting for the next pop at slot 0, the schedule stops two slots short of it
        core_wait(40);
        for (int tile = 0; tile < TILES; tile++) read_expect(tile[3:0], SCHEDULE_CONTROL, 32'h31f, 32'd30);
        check_clean_status("after the sparse stream");
        sparse_rewrite();
    endtask

    // Rewrite the table while stopped short of a west0 pop, then restart with a schedule that reads no stream
    // The old pops in the look-ahead pipe are no longer due after the restart, so they must not hold the freeze.
    task automatic sparse_rewrite();
        int words;
        words = 30;

        // Send the zero result word north in every slot, and pop nothing
        register_write(TOP, RUN_CONTROL, 32'd0);
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(4'd0, 8'h00, route_entry(FROM_RESULT, NONE, NONE, NONE, NONE, 0, 0, 0, 0, 15));
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        routes_clear();
        expect_clear(0);
        expect_strict[0] = 1'b0;
        for (int word = 0; word < words; word++) expect_push(0, 64'd0);
        counts_clear();
        note("table rewritten while stopped with west0 short, restarting");
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(60);

        // Check that the new schedule runs at full rate with no shortfall left
        if (expect_left(0) != 0)
            fail($sformatf("the rewritten schedule sent %0d of %0d zero words on north0 after its restart",
                           words - expect_left(0), words));
        read_expect(TOP, FREEZE_CAUSE, 32'h00ff_f000, 32'h0);
        read_expect(TOP, STATUS, 32'h1, 32'h0);
        read_expect(4'd0, SCHEDULE_CONTROL, 32'h300, 32'h000);
        check_stream_full_rate(0, core_edge - 30, core_edge, "after the restart of the rewritten table");
        register_write(TOP, RUN_CONTROL, 32'd0);
        expect_strict[0] = 1'b1;
        expect_clear(0);
        note($sformatf("rewritten schedule ran after its restart, %0d words on north0", phase_count[0]));
    endtask

    task automatic wait_output_count(int stream, int count, int timeout);
        int waited;
        waited = 0;
        while (output_count[stream] < count && waited < timeout) begin
            core_wait(1);
            waited++;
        end
    endtask

    // Hold the core reset low for exactly the least time, from a falling clk edge
    task automatic core_reset_pulse();
        rst_n = 1'b0;
        core_fall = core_edge;
        core_rise = NEVER;
        clear_top_shadows();
        fork
            begin
                #20.0;
                rst_n = 1'b1;
                core_rise = core_edge;
            end
        join_none
    endtask

    // Check one write that met a core reset, once the reset has ended
    task automatic check_write_across_reset(int handle, logic [31:0] written, bit must_refuse, string when);
        logic [3:0] status_code;
        logic [31:0] data;
        bit answered;
        ring_await(handle, 100, answered);
        status_code = pending_response[handle][51:48];
        pending_state[handle] = REQUEST_FREE;
        while (rst_n !== 1'b1) @(posedge clk);
        await_core_ready();
        register_read(4'd6, 8'h1c, data);
        if (!answered)
            fail($sformatf("write %s was never answered", when));
        else if (must_refuse && status_code != NOT_READY)
            fail($sformatf("write %s was answered with status %0d, expected NOT_READY", when, status_code));
        else if (status_code == DONE && data != written)
            fail($sformatf("write %s was answered DONE and not applied", when));
        else if (status_code == NOT_READY && data == written)
            fail($sformatf("write %s was answered NOT_READY and still applied", when));
        else if (status_code != DONE && status_code != NOT_READY)
            fail($sformatf("write %s was answered with status %0d", when, status_code));
    endtask

    // Meet writes with a core reset of the least length, from before the write enters the node to after it
    task automatic core_reset_shortest();
        int handle;
        logic [31:0] written;
        int cases;
        cases = 0;

        // Assert the reset at six phases of the ring clock, and let the write enter the node up to three ring cycles later
        for (int phase = 0; phase < 6; phase++) begin
            for (int delay = 0; delay < 4; delay++) begin
                written = 32'h0200_0000 + 32'(16 * phase + delay);
                @(posedge ring_clk);
                repeat (phase + 1) @(negedge clk);
                core_reset_pulse();
                ring_wait_edges(delay);
                ring_issue(ring_word(1'b1, 0, 4'd6, 8'h1c, written), handle);
                pending_late_decision[handle] = 1'b1;
                check_write_across_reset(handle, written, 1'b1,
                                         $sformatf("entering the node %0d ring cycles into a 20 ns reset at phase %0d", delay, phase));
                cases++;
            end
        end

        // Then enter the write first and assert the reset at each core cycle after it
        for (int delay = 0; delay < 14; delay++) begin
            written = 32'h0300_0000 + 32'(delay);
            ring_issue(ring_word(1'b1, 0, 4'd6, 8'h1c, written), handle);
            pending_late_decision[handle] = 1'b1;
            while (pending_state[handle] == REQUEST_QUEUED) @(posedge ring_clk);
            repeat (delay + 1) @(negedge clk);
            core_reset_pulse();
            check_write_across_reset(handle, written, 1'b0, $sformatf("met by a 20 ns reset %0d cycles after entering the node", delay));
            cases++;
        end
        note($sformatf("%0d writes met a core reset of the least length, each answered as the crossing rules allow", cases));
    endtask

    // Send the first and last result word of every tile out of its edges after a core reset, with no drain first
    // The reset keeps the result buffers, and the drain entry that was last read must not run while the schedule is idle or priming.
    task automatic results_across_reset();
        int results;
        int index;
        int row;
        int column;
        logic [31:0] entry;
        logic [63:0] word;
        results = lanes / 2;
        register_write(TOP, RUN_CONTROL, 32'd0);
        core_reset_assert();
        note("core reset with drained results in every tile");
        #40;
        core_reset_release();
        await_core_ready();

        // Read result words 0 and LANES/2-1 out of every edge port of each tile
        routes_clear();
        expect_clear_all();
        for (int tile = 0; tile < TILES; tile++) begin
            row = tile / 4;
            column = tile % 4;
            for (int slot = 0; slot < 2; slot++) begin
                index = slot == 0 ? 0 : results - 1;
                entry = edge_entry(tile, 1'b0);
                entry[26:23] = index[3:0];
                register_write(tile[3:0], slot[7:0], entry);
                word = {expected_accumulator[tile][2 * index + 1], expected_accumulator[tile][2 * index]};
                expect_push(tile, word);
                if (column == 0) expect_push(8 + row, word);
                if (column == 3) expect_push(10 + row, word);
            end
        end
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd1);
        register_write(TOP, STALL_ENABLE, 32'h001);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        stall_in_request[0] = 1'b1;
        register_write(TOP, RUN_CONTROL, 32'd1);
        core_wait(20);

        // Run the priming edges and the two slots once
        counts_clear();
        stall_pulse(0, LOOKAHEAD + 2);
        core_wait(20);
        for (int stream = 0; stream < STREAMS; stream++)
            if (phase_count[stream] != 2 || expect_left(stream) != 0)
                fail($sformatf("%s sent %0d words after the core reset, %0d of the 2 kept result words missing or wrong",
                               stream_name(stream), phase_count[stream], expect_left(stream)));
        note("result words kept through the core reset on every edge stream");
    endtask

    task automatic test_core_reset();
        int applied_count;
        int refused_count;
        logic [3:0] status_code;
        logic [31:0] data;
        logic [31:0] entry_before;
        logic [31:0] entry_crossing;
        logic [31:0] entry_during;
        longint probe_edge;
        int handle;
        bit answered;
        int attempts;
        int slots;
        entry_before = 32'h0123_4567;
        entry_crossing = 32'h0555_aaaa;
        entry_during = 32'h0765_4321;
        register_write(4'd2, 8'h1f, entry_before);

        // Reset the core while a boundary stall holds the wavefront frozen in mid-traffic
        // The first reset edge is then not an active edge, so the wavefront takes the reset one edge later than the top.
        expect_workload_prefix();
        start_workload();
        core_wait(100);
        stall_in_request[5] = 1'b1;
        core_wait(30);
        read_expect(TOP, STATUS, 32'h1, 32'h1);
        core_reset_assert();
        note("core reset asserted with the wavefront frozen by a stall on south1");
        core_wait(6);
        expect_workload_prefix();
        #25;
        core_reset_release();
        stall_in_request[5] = 1'b0;
        await_core_ready();

        // Check that every FIFO is empty, since the first edge after the reset is active and a valid bit left high would write a word
        for (int tile = 0; tile < TILES; tile++) begin
            register_read(tile[3:0], TILE_STATUS, data);
            if ((data & 32'hffff_00f3) != 32'd0)
                fail($sformatf("TILE_STATUS of tile %0d reads %h after the core reset from a freeze, expected empty FIFOs, no stall return and no error",
                               tile, data));
        end
        note("read TILE_STATUS of every tile after the core reset from a freeze");

        // Restart, so that a word held in a frozen register before the reset would show up out of order
        start_workload();
        foreign_percent = 30;
        core_wait(200);
        check_full_rate_outputs(core_edge - 100, core_edge, "after the core reset from a freeze");
        note("workload restarted and checked after the core reset from a freeze");

        // Reset the core alone in mid-traffic, just before a write enters the ring node
        @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b0;
        core_fall = core_edge;
        core_rise = NEVER;
        clear_top_shadows();
        note("core reset asserted, with a write entering the crossing");
        ring_issue(ring_word(1'b1, 0, 4'd2, 8'h1f, entry_crossing), handle);

        // Allow a later slot, since this NOT_READY is decided only once the reset has crossed over
        pending_late_decision[handle] = 1'b1;
        ring_await(handle, 100, answered);
        if (!answered || pending_response[handle][51:48] != NOT_READY)
            fail($sformatf("write that met the core reset in the crossing answered %h, expected NOT_READY", pending_response[handle]));
        pending_state[handle] = REQUEST_FREE;
        ring_wait_edges(REQUEST_GAP);
        core_wait(1);
        expect_workload_prefix();
        register_access(4'd2, 8'h1f, 1'b1, entry_during, status_code, data);
        if (status_code != NOT_READY) fail($sformatf("write during core reset answered %0d, expected NOT_READY", status_code));
        register_access(TOP, STATUS, 1'b0, 32'd0, status_code, data);
        if (status_code != NOT_READY) fail($sformatf("read during core reset answered %0d, expected NOT_READY", status_code));
        core_reset_release();
        note("core reset released");

        // Send a word on every input at the last reset edge, to be dropped, and at the first edge after the reset ends
        probe_edge = core_rise + 5;
        for (int stream = 0; stream < STREAMS; stream++) begin
            force_edge_early[stream] = probe_edge - 1;
            force_edge[stream] = probe_edge;
        end

        // Access the ring at once, retrying while the end of the reset crosses over
        attempts = 0;
        status_code = NOT_READY;
        while (status_code == NOT_READY && attempts < 10) begin
            register_access(TOP, IDENTITY, 1'b0, 32'd0, status_code, data);
            attempts++;
        end
        if (status_code != DONE || data[31:8] != 24'h444643)
            fail($sformatf("first ring access after the core reset: status %0d, data %h", status_code, data));
        else
            note($sformatf("first ring access after the core reset done after %0d attempts", attempts));
        for (int stream = 0; stream < STREAMS; stream++)
            if (input_history[stream][probe_edge % HISTORY] != 1'b1)
                fail($sformatf("probe word on %s at the first edge after the reset was not taken", stream_name(stream)));
        read_expect(4'd2, 8'h1f, 32'hffff_ffff, entry_before & 32'h07ff_ffff);
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h1);
        read_expect(TOP, DESKEW_ENABLE, 32'hfff, 32'h0);
        read_expect(TOP, STALL_ENABLE, 32'hfff, 32'h0);
        for (int tile = 0; tile < TILES; tile++) begin
            read_expect(tile[3:0], TILE_STATUS, 32'hffff_00f3, 32'h0);
            read_expect(tile[3:0], SCHEDULE_LAST, 32'h1f, 32'd31);
            read_expect(tile[3:0], SCHEDULE_CONTROL, 32'h31f, 32'h200);
        end

        // Restart the workload from its fill, with the probe words first in every stream
        start_workload();
        core_wait(200);
        check_full_rate_outputs(core_edge - 100, core_edge, "after the core reset");
        register_write(TOP, RUN_CONTROL, 32'd0);
        core_wait(20);
        slots = phase_count[0];
        note($sformatf("workload after the reset stopped after %0d slots", slots));
        drain_and_check(slots);
        foreign_percent = 0;
        check_clean_status("after the core reset");
        results_across_reset();

        // Meet a write with a core reset at each core cycle after it enters the node
        applied_count = 0;
        refused_count = 0;
        for (int delay = 0; delay < 14; delay++) begin
            logic [31:0] written;
            written = 32'h0100_0000 + delay;
            ring_issue(ring_word(1'b1, 0, 4'd6, 8'h1d, written), handle);
            pending_late_decision[handle] = 1'b1;
            while (pending_state[handle] == REQUEST_QUEUED) @(posedge ring_clk);
            @(negedge clk);
            repeat (delay) @(negedge clk);
            rst_n = 1'b0;
            core_fall = core_edge;
            core_rise = NEVER;
            clear_top_shadows();
            ring_await(handle, 100, answered);
            status_code = pending_response[handle][51:48];
            pending_state[handle] = REQUEST_FREE;
            #25;
            core_reset_release();
            await_core_ready();
            register_read(4'd6, 8'h1d, data);
            if (!answered) fail($sformatf("write met by a core reset %0d cycles after entering the node was never answered", delay));
            else if (status_code == DONE && data != written)
                fail($sformatf("write met by a core reset %0d cycles in was answered DONE and not applied", delay));
            else if (status_code == NOT_READY && data == written)
                fail($sformatf("write met by a core reset %0d cycles in was answered NOT_READY and still applied", delay));
            else if (status_code != DONE && status_code != NOT_READY)
                fail($sformatf("write met by a core reset %0d cycles in was answered with status %0d", delay, status_code));
            if (status_code == DONE) applied_count++;
            if (status_code == NOT_READY) refused_count++;
        end
        note($sformatf("writes met by a core reset: %0d done and applied, %0d not ready and not applied", applied_count, refused_count));
        core_reset_shortest();

        // Enable every deskew while the schedules are idle, which must show no shortfall
        register_write(TOP, DESKEW_ENABLE, 32'hfff);
        core_wait(4);
        read_expect(TOP, FREEZE_CAUSE, 32'h00ff_f000, 32'h0);
    endtask

    task automatic test_ring_reset();
        int handle;
        logic [31:0] data;
        logic [31:0] entry_before;
        logic [31:0] entry_during;
        logic [3:0] status_code;
        longint quiet_from;
        longint quiet_to;
        entry_before = 32'h0246_8ace;
        entry_during = 32'h0135_7bdf;
        configure_one_hop(1'b1);
        sources_all(SOURCE_RANDOM);
        foreign_percent = 30;
        register_write(TOP, RUN_CONTROL, 32'd1);
        register_write(4'd3, 8'h1e, entry_before);
        core_wait(100);
        quiet_from = core_edge;

        // Reset the ring node with a write in flight
        ring_issue(ring_word(1'b1, 0, 4'd3, 8'h1e, entry_during), handle);
        while (pending_state[handle] == REQUEST_QUEUED) @(posedge ring_clk);
        #0.05;
        ring_reset_assert();
        note("ring reset asserted with a write in flight");
        #30;
        ring_reset_release();
        note("ring reset released");

        // Offer words for other clusters at the last two reset edges, to be dropped
        while (ring_edge < ring_rise + 2) @(posedge ring_clk);
        #0.05;
        foreign_force_word = ring_word(1'b0, 3, 4'd1, 8'h21, 32'h1111_1111);
        foreign_force = 1'b1;
        ring_wait_edges(1);
        foreign_force_word = ring_word(1'b0, 5, 4'd2, 8'h22, 32'h2222_2222);
        foreign_force = 1'b1;

        // Access the ring in the first cycle after its reset ends
        ring_wait_edges(1);
        register_access(TOP, IDENTITY, 1'b0, 32'd0, status_code, data);
        if (status_code != DONE || data[31:8] != 24'h444643)
            fail($sformatf("first ring access after the ring reset: status %0d, data %h", status_code, data));
        if (pending_state[handle] != REQUEST_DROPPED)
            fail($sformatf("request in flight at the ring reset was answered with %h", pending_response[handle]));
        pending_state[handle] = REQUEST_FREE;
        register_read(4'd3, 8'h1e, data);
        if (data != (entry_before & 32'h07ff_ffff) && data != (entry_during & 32'h07ff_ffff))
            fail($sformatf("route entry written across the ring reset reads %h", data));
        note($sformatf("write in flight was %s", data == (entry_during & 32'h07ff_ffff) ? "applied once" : "dropped"));
        quiet_to = core_edge;
        check_full_rate_outputs(quiet_from, quiet_to, "across the ring reset");
        check_full_rate_inputs(quiet_from, quiet_to, "across the ring reset");
        register_write(TOP, STALL_ENABLE, 32'hfff);
        read_expect(TOP, STALL_ENABLE, 32'hfff, 32'hfff);
        foreign_percent = 0;
        check_clean_status("after the ring reset");
    endtask

    task automatic test_ring_access();
        logic [31:0] data;
        logic [31:0] pattern;
        logic [3:0] status_code;
        int handle_first;
        int handle_second;
        bit answered;
        int counts [STREAMS];
        longint first_edge;
        foreign_percent = 25;
        read_identity();

        // Park the schedule on an empty entry
        register_write(ALL_TILES, 8'h00, 32'd0);
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);

        // Top read-write registers
        note("top registers");
        register_write(TOP, RUN_CONTROL, 32'd1);
        read_expect(TOP, RUN_CONTROL, 32'h1, 32'h1);
        read_expect(TOP, STATUS, 32'h1, 32'h0);
        register_write(TOP, RUN_CONTROL, 32'd0);
        read_expect(TOP, RUN_CONTROL, 32'h1, 32'h0);
        register_write(TOP, DESKEW_ENABLE, 32'ha5c);
        read_expect(TOP, DESKEW_ENABLE, 32'hfff, 32'ha5c);
        register_write(TOP, DESKEW_ENABLE, 32'h0);
        read_expect(TOP, DESKEW_ENABLE, 32'hfff, 32'h0);
        register_write(TOP, STALL_ENABLE, 32'h3c6);
        read_expect(TOP, STALL_ENABLE, 32'hfff, 32'h3c6);

        // Read-only registers ignore writes
        register_write(TOP, IDENTITY, 32'h0);
        read_expect(TOP, IDENTITY, 32'hffff_ffff, 32'h4446_4300 + lanes);
        register_write(TOP, STATUS, 32'hffff_ffff);
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h1);

        // Addresses the top does not have
        register_write(TOP, 8'h06, 32'hdead_beef);
        read_expect(TOP, 8'h06, 32'hffff_ffff, 32'h0);
        read_expect(TOP, 8'h0f, 32'hffff_ffff, 32'h0);
        read_expect(TOP, 8'h1c, 32'hffff_ffff, 32'h0);
        read_expect(TOP, 8'hff, 32'hffff_ffff, 32'h0);

        // Enabled boundary stalls show in FREEZE_CAUSE, disabled ones do not
        register_write(TOP, STALL_ENABLE, 32'h00f);
        stall_in_request[0] = 1'b1;
        stall_in_request[2] = 1'b1;
        stall_in_request[5] = 1'b1;
        core_wait(4);
        read_expect(TOP, FREEZE_CAUSE, 32'hffff_ffff, 32'h005);
        stall_in_request[0] = 1'b0;
        stall_in_request[2] = 1'b0;
        stall_in_request[5] = 1'b0;

        // Fill deskew buffers while frozen and read their levels
        note("deskew levels and stall outputs");
        for (int stream = 0; stream < STREAMS; stream++) begin
            counts[stream] = stream == 3 ? 13 : (stream == 11 ? 16 : (stream == 10 ? 12 : stream + 1));
            source_mode[stream] = SOURCE_RANDOM;
            source_budget[stream] = counts[stream];
        end
        first_edge = core_edge + 1;
        core_wait(30);
        for (int stream = 0; stream < STREAMS; stream++)
            if (source_budget[stream] != 0) fail($sformatf("the bench could not send %0d words into %s", counts[stream], stream_name(stream)));
        for (int stream = 0; stream < STREAMS; stream++) begin
            for (longint edge_number = first_edge; edge_number < first_edge + 20; edge_number++) begin
                bit expected;
                expected = counts[stream] >= SKEW_HIGH && edge_number >= first_edge + SKEW_HIGH + 1;
                if (stall_out_history[stream][edge_number % HISTORY] != expected)
                    fail($sformatf("stall out of %s sampled %b at the %0dth edge of the fill, with %0d words sent from the first",
                                   stream_name(stream), !expected, edge_number - first_edge, counts[stream]));
            end
        end

        // Overrun east1 on purpose, since a receiver must take every word
        force_edge[11] = core_edge + 1;
        core_wait(4);
        for (int stream = 0; stream < STREAMS; stream++) begin
            read_expect(TOP, DESKEW_LEVEL + stream[7:0], 32'h1f, counts[stream]);
            if (stall_out[stream] !== (counts[stream] >= SKEW_HIGH))
                fail($sformatf("stall out of %s is %b with %0d words stored", stream_name(stream), stall_out[stream], counts[stream]));
        end
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h0800_0005);

        // Overrun every other buffer too, then clear the sticky bits with a core reset
        for (int stream = 0; stream < STREAMS; stream++) begin
            source_ignores_stall[stream] = 1'b1;
            source_budget[stream] = SKEW_DEPTH + 1 - counts[stream];
        end
        core_wait(30);
        for (int stream = 0; stream < STREAMS; stream++) begin
            source_ignores_stall[stream] = 1'b0;
            source_mode[stream] = SOURCE_OFF;
            read_expect(TOP, DESKEW_LEVEL + stream[7:0], 32'h1f, SKEW_DEPTH);
        end
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h0fff_0005);
        core_reset_assert();
        #30;
        core_reset_release();
        await_core_ready();
        read_expect(TOP, STATUS, 32'hffff_ffff, 32'h1);
        for (int stream = 0; stream < STREAMS; stream++) read_expect(TOP, DESKEW_LEVEL + stream[7:0], 32'h1f, 32'h0);

        // Tile registers on every tile
        note("tile registers");
        for (int tile = 0; tile < TILES; tile++) begin
            pattern = {$urandom};
            register_write(tile[3:0], 8'h01 + tile[7:0], pattern);
            read_expect(tile[3:0], 8'h01 + tile[7:0], 32'hffff_ffff, pattern & 32'h07ff_ffff);
            register_write(tile[3:0], SCHEDULE_LAST, 32'd3 + tile);
            read_expect(tile[3:0], SCHEDULE_LAST, 32'h1f, 32'd3 + tile);
            read_expect(tile[3:0], TILE_STATUS, 32'hffff_ffff, 32'h0);
            read_expect(tile[3:0], 8'h40, 32'hffff_ffff, 32'h0);
        end

        // Broadcast write and read-back from every tile
        pattern = {$urandom};
        register_write(ALL_TILES, 8'h09, pattern);
        for (int tile = 0; tile < TILES; tile++) read_expect(tile[3:0], 8'h09, 32'hffff_ffff, pattern & 32'h07ff_ffff);

        // Targets that do not exist
        note("bad targets");
        register_access(ALL_TILES, 8'h09, 1'b0, 32'd0, status_code, data);
        if (status_code != BAD_TARGET) fail($sformatf("broadcast read answered %0d, expected BAD_TARGET", status_code));
        for (int target = 9; target < 15; target++) begin
            register_access(target[3:0], 8'h00, target[0], 32'h1234_5678, status_code, data);
            if (status_code != BAD_TARGET) fail($sformatf("access to target %0d answered %0d, expected BAD_TARGET", target, status_code));
        end

        // A second request while the first is open
        note("busy");
        register_write(TOP, STALL_ENABLE, 32'h00f);
        ring_issue(ring_word(1'b0, 0, 4'd5, TILE_STATUS, 32'd0), handle_first);
        while (pending_state[handle_first] == REQUEST_QUEUED) @(posedge ring_clk);
        ring_issue(ring_word(1'b1, 0, TOP, STALL_ENABLE, 32'h5a5), handle_second);
        ring_await(handle_second, 100, answered);
        if (!answered || pending_response[handle_second][51:48] != BUSY)
            fail($sformatf("second open request answered %h, expected BUSY", pending_response[handle_second]));
        ring_await(handle_first, 300, answered);
        if (!answered || pending_response[handle_first][51:48] != DONE)
            fail($sformatf("first request answered %h after a BUSY, expected DONE", pending_response[handle_first]));
        pending_state[handle_first] = REQUEST_FREE;
        pending_state[handle_second] = REQUEST_FREE;
        ring_wait_edges(REQUEST_GAP);
        read_expect(TOP, STALL_ENABLE, 32'hfff, 32'h00f);

        // A response with hops 0 passes and is not taken as a request
        note("ring words for other clusters");
        @(posedge ring_clk);
        #0.05;
        foreign_force_word = {1'b1, 1'b1, 6'd0, TOP, DONE, RUN_CONTROL, 8'd0, 32'd1};
        foreign_force = 1'b1;
        ring_wait_edges(4);
        read_expect(TOP, RUN_CONTROL, 32'h1, 32'h0);

        // A response waits while every slot is taken
        ring_issue(ring_word(1'b0, 0, TOP, IDENTITY, 32'd0), handle_first);
        while (pending_state[handle_first] == REQUEST_QUEUED) @(posedge ring_clk);
        foreign_percent = 100;
        ring_wait_edges(40);
        if (pending_state[handle_first] != REQUEST_SENT) fail("a response left while every ring slot was taken");
        foreign_percent = 25;
        ring_await(handle_first, 100, answered);
        if (!answered || pending_response[handle_first][31:0] != 32'h4446_4300 + lanes)
            fail($sformatf("response after a full ring reads %h", pending_response[handle_first]));
        pending_state[handle_first] = REQUEST_FREE;
        ring_wait_edges(40);
        note($sformatf("%0d ring words for other clusters passed, %0d responses checked", foreign_passed, responses_seen));
        if (foreign_passed < 100) fail("too few ring words passed through");
        foreign_percent = 0;
    endtask

    task automatic test_model();
        int handle;
        int stream;
        int waited;
        int expected_total;
        int missing;
        string config_file;
        string input_file;
        string expect_file;
        config_file = "tests/cases/model_config.mem";
        input_file = "tests/cases/model_input.mem";
        expect_file = "tests/cases/model_expect.mem";
        handle = $fopen(config_file, "r");
        if (handle == 0) begin
            fail($sformatf("reference model case %s is missing", config_file));
            return;
        end
        $fclose(handle);
        handle = $fopen(input_file, "r");
        if (handle == 0) begin
            fail($sformatf("reference model case %s is missing", input_file));
            return;
        end
        $fclose(handle);
        handle = $fopen(expect_file, "r");
        if (handle == 0) begin
            fail($sformatf("reference model case %s is missing", expect_file));
            return;
        end
        $fclose(handle);

        // Read the case, with every unused line marked as the end
        for (int line = 0; line < CONFIG_LINES; line++) config_lines[line] = '1;
        for (int line = 0; line < CASE_LINES; line++) begin
            input_lines[line] = '1;
            expect_lines[line] = '1;
        end
        $readmemh(config_file, config_lines);
        $readmemh(input_file, input_lines);
        $readmemh(expect_file, expect_lines);

        // Sort input and expected words by stream
        routes_clear();
        for (int line = 0; line < CASE_LINES && input_lines[line] !== '1; line++) begin
            stream = int'(input_lines[line][71:64]);
            if (stream >= STREAMS) begin
                fail($sformatf("input line %0d names stream %0d", line, stream));
            end else begin
                list_words[stream][list_tail[stream]] = input_lines[line][63:0];
                list_tail[stream]++;
            end
        end
        expected_total = 0;
        for (int line = 0; line < CASE_LINES && expect_lines[line] !== '1; line++) begin
            stream = int'(expect_lines[line][71:64]);
            if (stream >= STREAMS) begin
                fail($sformatf("expected line %0d names stream %0d", line, stream));
            end else begin
                expect_push(stream, expect_lines[line][63:0]);
                expected_total++;
            end
        end
        for (stream = 0; stream < STREAMS; stream++) begin
            expect_strict[stream] = 1'b0;
            source_mode[stream] = SOURCE_LIST;
        end
        note($sformatf("model case: %0d expected words", expected_total));

        // Apply the configuration writes in order, the last of which starts the run
        for (int line = 0; line < CONFIG_LINES && config_lines[line] !== '1; line++)
            register_write(config_lines[line][59:56], config_lines[line][55:48], config_lines[line][31:0]);
        note("configuration applied");

        waited = 0;
        missing = 1;
        while (missing != 0 && waited < 20000) begin
            core_wait(50);
            waited += 50;
            missing = 0;
            for (stream = 0; stream < STREAMS; stream++) missing += expect_left(stream);
        end
        for (stream = 0; stream < STREAMS; stream++) begin
            if (expect_left(stream) != 0)
                fail($sformatf("%0d expected words never came out on %s", expect_left(stream), stream_name(stream)));
            if (extra_words[stream] != 0)
                note($sformatf("%0d words on %s after the expected ones", extra_words[stream], stream_name(stream)));
        end
        note($sformatf("model case compared after %0d cycles", waited));
    endtask

    // Word with no zero byte, so that every lane has a product
    function automatic logic [63:0] lane_word();
        logic [63:0] word;
        word = {$urandom, $urandom};
        for (int index = 0; index < 8; index++)
            if (word[8 * index +: 8] == 8'd0) word[8 * index +: 8] = 8'h5a;
        return word;
    endfunction

    // Load weight groups 1 to 3 into tile r0 c0 and read result indices 0 to 15 out of its north edge
    // Groups beyond the lane count must be ignored, and indices from LANES/2 on must give zero words.
    task automatic test_lanes();
        logic [63:0] weights [3];
        logic [63:0] activations [LANES_ACTIVATIONS];
        logic [63:0] expected [16];
        logic [63:0] word;
        logic [31:0] entry;
        logic [31:0] status;
        int sums [24];
        int weight;
        int received;
        int seen;
        int waited;

        // Pick the words and work out every lane's sum
        for (int group = 0; group < 3; group++) weights[group] = lane_word();
        for (int index = 0; index < LANES_ACTIVATIONS; index++) activations[index] = lane_word();
        for (int lane = 0; lane < lanes; lane++) begin
            weight = int'($signed(weights[lane / 8][8 * (lane % 8) +: 8]));
            sums[lane] = 0;
            for (int index = 0; index < LANES_ACTIVATIONS; index++)
                sums[lane] += int'($signed(activations[index][8 * (lane % 8) +: 8])) * weight;
        end
        for (int index = 0; index < 16; index++)
            expected[index] = 2 * index + 1 < lanes ? {sums[2 * index + 1], sums[2 * index]} : 64'd0;

        // Park the other tiles on an empty entry
        note("writing the route table of tile r0 c0");
        register_write(ALL_TILES, 8'h00, 32'd0);
        register_write(ALL_TILES, SCHEDULE_LAST, 32'd0);

        // Write tile r0 c0's table, with a quiet tail so that the next pass's first pop stops the cluster by shortfall
        for (int slot = 0; slot <= LANES_LAST_SLOT; slot++) begin
            entry = 32'd0;
            if (slot < 3)
                entry = route_entry(NONE, NONE, NONE, NONE, NONE, POP_NORTH, slot + 1, 0, 0, 0);
            else if (slot < 3 + LANES_ACTIVATIONS)
                entry = route_entry(NONE, NONE, NONE, NONE, FROM_NORTH, POP_NORTH, 0, 1, 0, 0);
            else if (slot == LANES_DRAIN_SLOT)
                entry = route_entry(NONE, NONE, NONE, NONE, NONE, 0, 0, 0, 1, 0);
            else if (slot >= LANES_READ_SLOT && slot < LANES_READ_SLOT + 16)
                entry = route_entry(FROM_RESULT, NONE, NONE, NONE, NONE, 0, 0, 0, 0, slot - LANES_READ_SLOT);
            register_write(4'd0, slot[7:0], entry);
        end
        register_write(4'd0, SCHEDULE_LAST, LANES_LAST_SLOT);
        register_write(TOP, DESKEW_ENABLE, 32'h001);

        // Start, then feed the weights and activations into north0
        routes_clear();
        expect_clear_all();
        expect_strict[0] = 1'b0;
        seen = output_count[0];
        register_write(ALL_TILES, SCHEDULE_CONTROL, 32'd1);
        register_write(TOP, RUN_CONTROL, 32'd1);
        for (int group = 0; group < 3; group++) list_words[0][group] = weights[group];
        for (int index = 0; index < LANES_ACTIVATIONS; index++) list_words[0][3 + index] = activations[index];
        list_head[0] = 0;
        list_tail[0] = 3 + LANES_ACTIVATIONS;
        source_mode[0] = SOURCE_LIST;
        note($sformatf("weights %h %h %h loaded as groups 1 to 3", weights[0], weights[1], weights[2]));

        // Compare each result word as it leaves
        received = 0;
        waited = 0;
        while (received < 16 && waited < 400) begin
            core_wait(1);
            waited++;
            if (output_count[0] != seen) begin
                seen = output_count[0];
                word = last_word[0];
                if (word !== expected[received])
                    fail($sformatf("result index %0d reads %h, expected %h", received, word, expected[received]));
                received++;
            end
        end
        if (received != 16) fail($sformatf("north0 sent %0d of the 16 result words", received));
        note($sformatf("%0d result words compared, %0d of them from lanes", received, lanes / 2));

        // The next pass's first pop finds no word, so the cluster stays frozen and sends nothing more
        core_wait(40);
        if (output_count[0] != seen) fail($sformatf("north0 sent %0d words after the results", output_count[0] - seen));
        register_read(TOP, STATUS, status);
        if (status[0] != 1'b1) fail($sformatf("STATUS reads %h, the cluster did not freeze after the pass", status));
        read_expect(TOP, FREEZE_CAUSE, 32'h0000_1000, 32'h0000_1000);
        check_clean_status("after the lane count run");
        expect_strict[0] = 1'b1;
    endtask

    // Sequence

    initial begin : watchdog
        #30000;
        fail("watchdog expired");
        finish_bench();
    end

    initial begin : run_sequence
        #0.2;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_rise = core_edge;
        ring_rise = ring_edge;
        core_judge_from = 4;
        ring_judge_from = 3;
        wait_resets_done();
        note($sformatf("out of reset, clock period %0.3f ns", period_ns));
        if (test_name != "ring_access" && test_name != "model") read_identity();

        // Pick the run with if, because Icarus compares a string against case items as a plain vector
        if (test_name == "workload") test_workload();
        else if (test_name == "idle") test_idle();
        else if (test_name == "edge_stall") test_edge_stall();
        else if (test_name == "tile_overfill") test_tile_overfill();
        else if (test_name == "hop_latency") test_hop_latency();
        else if (test_name == "startup") test_startup();
        else if (test_name == "loopback") test_loopback();
        else if (test_name == "sparse") test_sparse();
        else if (test_name == "core_reset") test_core_reset();
        else if (test_name == "ring_reset") test_ring_reset();
        else if (test_name == "ring_access") test_ring_access();
        else if (test_name == "model") test_model();
        else if (test_name == "lanes") test_lanes();
        else fail($sformatf("unknown test %s", test_name));
        core_wait(5);
        finish_bench();
    end

endmodule
