// Datapath cluster against the cases of the reference model: each data set
// is captured through the west ports, its calibrations are run the way the
// sequencer runs them, and the counts and table words are compared.
`timescale 1ns/1ps

module datapath_cases_tb;

    parameter TAPS = 10;
    parameter CASE = "alpha";

    localparam HALF = TAPS / 2;
    localparam FIRST_SLOT = 6 - HALF;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst = 1'b1;
    reg  [7:0]  fe_sample0 = 8'd0;
    reg  [7:0]  fe_sample1 = 8'd0;
    reg  [1:0]  fe_track = 2'd3;
    reg         fe_sync = 1'b0;
    reg         fe_valid = 1'b0;
    reg  [1:0]  det_decision = 2'd0;
    reg         det_valid = 1'b0;
    reg  [2:0]  arm = 3'd0;
    reg  [6:0]  det_latency = 7'd0;
    reg         pass_start = 1'b0;
    reg  [1:0]  pass_kind = 2'd0;
    reg  [5:0]  offset_upper = 6'd0;
    reg  [5:0]  offset_lower = 6'd0;
    reg         taps_load = 1'b0;
    reg         taps_load_zero = 1'b0;
    reg  [255:0] stored_word = 256'd0;
    reg  [7:0]  g0 = 8'd0;
    reg  [7:0]  g1 = 8'd0;
    reg  [7:0]  g2 = 8'd0;
    reg  [4:0]  step_shift = 5'd0;

    wire [2:0]   armed;
    wire [2:0]   complete;
    wire         capture_done;
    wire         decision_missing;
    wire         pass_done;
    wire [13:0]  pass_count;
    wire [13:0]  base_count;
    wire [13:0]  replay_count;
    wire         better;
    wire [255:0] candidate_word;

    wire [63:0]  main_word;
    wire [31:0]  decision_word;
    wire [127:0] upper_window;
    wire [127:0] lower_window;
    wire [3:0]   main_position;
    wire [2:0]   upper_position;
    wire [2:0]   lower_position;
    wire         main_valid;
    wire         main_last;
    wire [15:0]  upper_pair;
    wire [15:0]  lower_pair;
    wire [TAPS*72-1:0] filter_products;
    wire [((TAPS+1)/2)*20-1:0] error_broadcast;
    wire [(TAPS+1)/2-1:0] broadcast_valid;
    wire [(TAPS+1)/2-1:0] broadcast_first;
    wire         broadcast_last;
    wire [19:0]  error_pair;
    wire [1:0]   error_decisions;
    wire         error_valid;
    wire         error_last;
    wire [TAPS*32-1:0] correlation_upper;
    wire [TAPS*32-1:0] correlation_lower;
    wire         correlation_done;
    wire [TAPS*10-1:0] taps_upper;
    wire [TAPS*10-1:0] taps_lower;

    atic_capture #(.TAPS(TAPS)) u_capture (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .fe_sample0 (fe_sample0), .fe_sample1 (fe_sample1), .fe_track (fe_track),
        .fe_sync (fe_sync), .fe_valid (fe_valid),
        .det_decision (det_decision), .det_valid (det_valid),
        .arm (arm), .det_latency (det_latency),
        .armed (armed), .complete (complete), .capture_done (capture_done),
        .decision_missing (decision_missing),
        .pass_start (pass_start), .offset_upper (offset_upper), .offset_lower (offset_lower),
        .main_word (main_word), .decision_word (decision_word),
        .upper_window (upper_window), .lower_window (lower_window),
        .main_position (main_position), .upper_position (upper_position),
        .lower_position (lower_position), .main_valid (main_valid), .main_last (main_last)
    );

    atic_aligner #(.TAPS(TAPS)) u_aligner (
        .clk (clk), .rst (rst),
        .main_word (main_word), .decision_word (decision_word),
        .upper_window (upper_window), .lower_window (lower_window),
        .main_position (main_position), .upper_position (upper_position),
        .lower_position (lower_position), .main_valid (main_valid), .main_last (main_last),
        .g0 (g0), .g1 (g1), .g2 (g2),
        .upper_pair (upper_pair), .lower_pair (lower_pair), .filter_products (filter_products),
        .error_broadcast (error_broadcast), .broadcast_valid (broadcast_valid),
        .broadcast_first (broadcast_first), .broadcast_last (broadcast_last),
        .error_pair (error_pair), .error_decisions (error_decisions),
        .error_valid (error_valid), .error_last (error_last)
    );

    atic_correlator_array #(.TAPS(TAPS)) u_correlator_array (
        .clk (clk), .rst (rst),
        .upper_pair (upper_pair), .lower_pair (lower_pair),
        .taps_upper (taps_upper), .taps_lower (taps_lower),
        .error_broadcast (error_broadcast), .broadcast_valid (broadcast_valid),
        .broadcast_first (broadcast_first), .broadcast_last (broadcast_last),
        .filter_products (filter_products),
        .correlation_upper (correlation_upper), .correlation_lower (correlation_lower),
        .correlation_done (correlation_done)
    );

    atic_tap_update #(.TAPS(TAPS)) u_tap_update (
        .clk (clk), .rst (rst),
        .taps_load (taps_load), .taps_load_zero (taps_load_zero), .stored_word (stored_word),
        .pass_kind (pass_kind), .step_shift (step_shift),
        .correlation_upper (correlation_upper), .correlation_lower (correlation_lower),
        .correlation_done (correlation_done),
        .taps_upper (taps_upper), .taps_lower (taps_lower), .pass_done (pass_done)
    );

    atic_replay #(.TAPS(TAPS)) u_replay (
        .clk (clk), .rst (rst),
        .pass_start (pass_start), .pass_kind (pass_kind),
        .offset_upper (offset_upper), .offset_lower (offset_lower), .g0 (g0),
        .error_pair (error_pair), .error_decisions (error_decisions),
        .error_valid (error_valid), .error_last (error_last),
        .taps_upper (taps_upper), .taps_lower (taps_lower),
        .pass_count (pass_count), .base_count (base_count), .replay_count (replay_count),
        .better (better), .candidate_word (candidate_word)
    );

    integer errors = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 20) $display("FAIL: %s", what);
    endtask

    reg [49:0]  window [0:4095];
    reg [255:0] calibration [0:63];
    reg [255:0] table_word [0:255];

    // One pass; the control units start it right after the last pass_done
    task automatic run_pass(input integer kind, input reg [5:0] ou, input reg [5:0] ol);
        pass_kind <= kind[1:0];
        offset_upper <= ou;
        offset_lower <= ol;
        pass_start <= 1'b1;
        @(negedge clk);
        pass_start <= 1'b0;
        while (!pass_done) @(negedge clk);
    endtask

    task automatic load_taps(input reg [255:0] word, input reg zero);
        stored_word <= word;
        taps_load_zero <= zero;
        taps_load <= 1'b1;
        @(negedge clk);
        taps_load <= 1'b0;
    endtask

    integer n;
    integer c;
    integer latency;
    integer count;
    reg [255:0] settings;
    reg [255:0] stored;
    reg [255:0] expected;
    reg [255:0] after;
    reg [31:0]  result;

    initial begin
        $readmemh({"tests/cases/", CASE, "_window.hex"}, window);
        $readmemh({"tests/cases/", CASE, "_cal.hex"}, calibration);
        latency = calibration[0][7:0];
        count = calibration[0][15:8];
        det_latency <= latency[6:0];
        for (n = 0; n < 256; n = n + 1) table_word[n] = 256'd0;

        repeat (4) @(negedge clk);
        rst <= 1'b0;
        repeat (3) @(negedge clk);

        // Capture: main, upper and lower cycles in turn, each window opening
        // on its first cycle; decisions follow their main cycle by the latency
        arm <= 3'b111;
        @(negedge clk);
        arm <= 3'b000;
        for (n = 0; n < 3 * 4096 + latency + 3; n = n + 1) begin
            fe_valid <= n < 3 * 4096;
            fe_track <= n % 3;
            fe_sync <= n < 3;
            fe_sample0 <= window[n / 3][16 * (n % 3) +: 8];
            fe_sample1 <= window[n / 3][16 * (n % 3) + 8 +: 8];
            det_valid <= 1'b1;
            det_decision <= (n >= latency && (n - latency) % 3 == 0) ? window[(n - latency) / 3][49:48] : 2'b00;
            @(negedge clk);
        end
        fe_valid <= 1'b0;
        repeat (3) @(negedge clk);
        if (complete != 3'b111) fail("capture incomplete");

        for (c = 0; c < count; c = c + 1) begin
            settings = calibration[1 + 12 * c];
            case (settings[65:64])
                2'd0: stored = 256'd0;
                2'd1: stored = calibration[2 + 12 * c];
                default: stored = table_word[settings[7:0]];
            endcase
            g0 <= settings[47:40];
            g1 <= settings[55:48];
            g2 <= settings[63:56];
            step_shift <= settings[20:16];

            load_taps(stored, !stored[252]);
            run_pass(0, stored[252] ? stored[245:240] : 6'd0, stored[252] ? stored[251:246] : 6'd0);
            load_taps(stored, !(stored[252] && settings[12]));
            for (n = 0; n < settings[11:8]; n = n + 1) run_pass(1, settings[29:24], settings[37:32]);
            run_pass(2, settings[29:24], settings[37:32]);

            after = better ? candidate_word : stored;
            table_word[settings[7:0]] = after;
            result = calibration[3 + 12 * c + TAPS - 8][31:0];
            expected = calibration[8 + 12 * c + TAPS - 8];
            if (base_count != result[13:0]) fail($sformatf("calibration %0d: baseline %0d, expected %0d", c, base_count, result[13:0]));
            if (replay_count != result[29:16]) fail($sformatf("calibration %0d: replay %0d, expected %0d", c, replay_count, result[29:16]));
            if (after != expected) fail($sformatf("calibration %0d: table word %h, expected %h", c, after, expected));
            $display("%s calibration %0d: baseline %0d, replay %0d, committed %0d", CASE, c, base_count, replay_count, better);
        end

        if (errors == 0) $display("datapath_cases_tb %s TAPS=%0d: 1 passed, 0 failed", CASE, TAPS);
        else $display("datapath_cases_tb %s TAPS=%0d: 0 passed, 1 failed (%0d errors)", CASE, TAPS, errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("datapath_cases_tb: watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
