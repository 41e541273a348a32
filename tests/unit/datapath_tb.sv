// Datapath cluster testbench: captures three windows through the west ports,
// then runs calibrations the way the sequencer does and compares every pass
// with a reference computed here from the arithmetic of the specification.
`timescale 1ns/1ps

module datapath_tb;

    parameter TAPS = 10;
    parameter SEED = 1;

    localparam HALF = TAPS / 2;
    localparam FIRST_SLOT = 6 - HALF;
    localparam PASS_CYCLES = 4109 + HALF;
    localparam DET_LATENCY = (SEED % 2) ? 127 : 0;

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
    reg  [6:0]  det_latency = DET_LATENCY;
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

    // Bookkeeping
    integer errors = 0;
    integer cycle = 0;
    integer capture_done_pulses = 0;
    integer missing_pulses = 0;

    // The testbench drives and checks at the falling edge, where cycle is the
    // number of the cycle that the rising edge has just begun
    integer rise_cycle [0:2] = '{-1, -1, -1};
    reg [2:0] complete_before = 3'b000;

    always @(posedge clk) cycle = cycle + 1;

    always @(negedge clk) begin
        if (capture_done) capture_done_pulses = capture_done_pulses + 1;
        if (decision_missing) missing_pulses = missing_pulses + 1;
        for (int s = 0; s < 3; s = s + 1) begin
            if (complete[s] && rise_cycle[s] < 0) rise_cycle[s] = cycle;
            if (armed[s] && complete[s]) fail($sformatf("stream %0d armed and complete", s));
        end
        if (capture_done && !(|(complete & ~complete_before))) fail("capture_done without a completion");
        complete_before = complete;
    end

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, what);
    endtask

    // Port history, one entry per cycle, and the arm cycle of each stream
    localparam HISTORY = 40000;
    reg [7:0] history_sample0 [0:HISTORY-1];
    reg [7:0] history_sample1 [0:HISTORY-1];
    reg [1:0] history_track [0:HISTORY-1];
    reg       history_sync [0:HISTORY-1];
    reg       history_valid [0:HISTORY-1];
    reg [1:0] history_decision [0:HISTORY-1];
    reg       history_decision_valid [0:HISTORY-1];
    integer   arm_cycle [0:2];

    // Reference windows
    integer main_sample [0:8191];
    integer upper_sample [0:8191];
    integer lower_sample [0:8191];
    integer decision [0:8191];
    integer expected_missing;
    integer complete_cycle [0:2];

    // Window of a stream from the history: arm at cycle t lets port cycle t open it
    task automatic build_window(input integer stream);
        integer p;
        integer n;
        integer open;
        n = 0;
        open = 0;
        for (p = arm_cycle[stream]; p < HISTORY && n < 4096; p = p + 1) begin
            if (history_valid[p] && history_track[p] == stream && (open || history_sync[p])) begin
                open = 1;
                if (stream == 0) begin
                    main_sample[2*n] = $signed(history_sample0[p]);
                    main_sample[2*n+1] = $signed(history_sample1[p]);
                    decision[2*n] = history_decision[p + DET_LATENCY][0];
                    decision[2*n+1] = history_decision[p + DET_LATENCY][1];
                    if (!history_decision_valid[p + DET_LATENCY]) expected_missing = expected_missing + 1;
                    complete_cycle[0] = p + DET_LATENCY + 3;
                end else if (stream == 1) begin
                    upper_sample[2*n] = $signed(history_sample0[p]);
                    upper_sample[2*n+1] = $signed(history_sample1[p]);
                    complete_cycle[1] = p + 3;
                end else begin
                    lower_sample[2*n] = $signed(history_sample0[p]);
                    lower_sample[2*n+1] = $signed(history_sample1[p]);
                    complete_cycle[2] = p + 3;
                end
                n = n + 1;
            end
        end
        if (n != 4096) fail($sformatf("stream %0d never completes in the history", stream));
    endtask

    // Reference pass
    integer tap_u [0:TAPS-1];
    integer tap_l [0:TAPS-1];
    longint sum_u [0:TAPS-1];
    longint sum_l [0:TAPS-1];
    integer reference_count;

    function automatic integer side(input integer which, input integer index);
        if (index < 0 || index > 8191) return 0;
        return which ? lower_sample[index] : upper_sample[index];
    endfunction

    function automatic integer level(input integer k);
        if (k < 0) return -1;
        return decision[k] ? 1 : -1;
    endfunction

    function automatic integer sat10(input longint value);
        if (value > 511) return 511;
        if (value < -512) return -512;
        return int'(value);
    endfunction

    task automatic reference_pass(input integer ou, input integer ol, input integer c0,
                                  input integer c1, input integer c2);
        integer k;
        integer j;
        longint filter;
        integer cancel;
        integer target;
        integer e;
        integer z;
        reference_count = 0;
        for (j = 0; j < TAPS; j = j + 1) begin
            sum_u[j] = 0;
            sum_l[j] = 0;
        end
        for (k = 0; k < 8192; k = k + 1) begin
            filter = 0;
            for (j = 0; j < TAPS; j = j + 1) begin
                filter = filter + tap_u[j] * side(0, k + ou + j - HALF) + tap_l[j] * side(1, k + ol + j - HALF);
            end
            cancel = int'((filter + 256) >>> 9);
            target = c0 * level(k) + c1 * level(k - 1) + c2 * level(k - 2);
            e = sat10(main_sample[k] - target - cancel);
            z = e + c0 * level(k);
            if ((z >= 0) != (decision[k] == 1)) reference_count = reference_count + 1;
            for (j = 0; j < TAPS; j = j + 1) begin
                sum_u[j] = sum_u[j] + e * side(0, k + ou + j - HALF);
                sum_l[j] = sum_l[j] + e * side(1, k + ol + j - HALF);
            end
        end
    endtask

    function automatic longint round_step(input longint value, input integer m);
        if (m == 0) return value;
        return (value + (longint'(1) << (m - 1))) >>> m;
    endfunction

    task automatic reference_update(input integer m);
        integer j;
        for (j = 0; j < TAPS; j = j + 1) begin
            if (sum_u[j] > 64'sd2147483647 || sum_u[j] < -64'sd2147483648) fail("correlation past 32 bits");
            tap_u[j] = sat10(tap_u[j] + round_step(sum_u[j], m));
            tap_l[j] = sat10(tap_l[j] + round_step(sum_l[j], m));
        end
    endtask

    // Checks against the design
    task automatic check_taps(input string when);
        integer j;
        for (j = 0; j < TAPS; j = j + 1) begin
            if ($signed(taps_upper[j*10 +: 10]) != tap_u[j]) fail($sformatf("%s: upper tap %0d is %0d, expected %0d", when, j, $signed(taps_upper[j*10 +: 10]), tap_u[j]));
            if ($signed(taps_lower[j*10 +: 10]) != tap_l[j]) fail($sformatf("%s: lower tap %0d is %0d, expected %0d", when, j, $signed(taps_lower[j*10 +: 10]), tap_l[j]));
        end
    endtask

    task automatic check_correlations(input string when);
        integer j;
        for (j = 0; j < TAPS; j = j + 1) begin
            if ($signed(correlation_upper[j*32 +: 32]) != sum_u[j]) fail($sformatf("%s: upper correlation %0d is %0d, expected %0d", when, j, $signed(correlation_upper[j*32 +: 32]), sum_u[j]));
            if ($signed(correlation_lower[j*32 +: 32]) != sum_l[j]) fail($sformatf("%s: lower correlation %0d is %0d, expected %0d", when, j, $signed(correlation_lower[j*32 +: 32]), sum_l[j]));
        end
    endtask

    // One pass the way the sequencer runs it; returns after pass_done
    task automatic run_pass(input integer kind, input integer ou, input integer ol, input integer m,
                            input string name);
        integer start;
        integer gap;
        reference_pass(ou, ol, $signed(g0), $signed(g1), $signed(g2));
        gap = $urandom_range(0, 2);
        repeat (gap) @(negedge clk);
        pass_kind <= kind[1:0];
        offset_upper <= ou[5:0];
        offset_lower <= ol[5:0];
        pass_start <= 1'b1;
        start = cycle;
        @(negedge clk);
        pass_start <= 1'b0;
        while (!pass_done) begin
            @(negedge clk);
            if (correlation_done) check_correlations(name);
        end
        if (cycle - start != PASS_CYCLES) fail($sformatf("%s: pass_done after %0d cycles, expected %0d", name, cycle - start, PASS_CYCLES));
        if (pass_count != reference_count) fail($sformatf("%s: count %0d, expected %0d", name, pass_count, reference_count));
        if (kind == 1) reference_update(m);
        check_taps(name);
        $display("%s: count %0d, ou %0d, ol %0d, m %0d", name, reference_count, ou, ol, m);
    endtask

    // Taps from a tap word, or zero
    task automatic load_taps(input reg [255:0] word, input reg zero);
        integer j;
        stored_word <= word;
        taps_load_zero <= zero;
        taps_load <= 1'b1;
        @(negedge clk);
        taps_load <= 1'b0;
        for (j = 0; j < TAPS; j = j + 1) begin
            tap_u[j] = zero ? 0 : $signed(word[(j+FIRST_SLOT)*10 +: 10]);
            tap_l[j] = zero ? 0 : $signed(word[120+(j+FIRST_SLOT)*10 +: 10]);
        end
    endtask

    // One calibration: baseline with the stored word, fit passes, replay
    task automatic calibrate(input reg [255:0] word, input integer fits, input reg from_stored,
                             input integer ou, input integer ol, input integer m,
                             input reg [7:0] c0, input reg [7:0] c1, input reg [7:0] c2);
        integer pass;
        integer base_ou;
        integer base_ol;
        integer base;
        integer replay;
        integer j;
        reg [255:0] expected;
        g0 <= c0;
        g1 <= c1;
        g2 <= c2;
        step_shift <= m[4:0];
        @(negedge clk);
        base_ou = word[252] ? $signed(word[245:240]) : 0;
        base_ol = word[252] ? $signed(word[251:246]) : 0;
        load_taps(word, !word[252]);
        run_pass(0, base_ou, base_ol, m, "baseline");
        base = reference_count;
        if (base_count != base) fail("base_count");
        load_taps(word, !(word[252] && from_stored));
        for (pass = 1; pass <= fits; pass = pass + 1) begin
            run_pass(1, ou, ol, m, $sformatf("fit %0d", pass));
        end
        run_pass(2, ou, ol, m, "replay");
        replay = reference_count;
        if (base_count != base) fail("base_count after replay");
        if (replay_count != replay) fail("replay_count");
        if (better != (replay < base)) fail("better");
        expected = 256'd0;
        for (j = 0; j < TAPS; j = j + 1) begin
            expected[(j+FIRST_SLOT)*10 +: 10] = tap_u[j][9:0];
            expected[120+(j+FIRST_SLOT)*10 +: 10] = tap_l[j][9:0];
        end
        expected[245:240] = ou[5:0];
        expected[251:246] = ol[5:0];
        expected[252] = 1'b1;
        if (candidate_word != expected) fail($sformatf("candidate word %h, expected %h", candidate_word, expected));
    endtask

    function automatic reg [255:0] random_word(input integer ou, input integer ol, input integer spread);
        reg [255:0] word;
        integer slot;
        integer value;
        word = 256'd0;
        for (slot = 0; slot < 12; slot = slot + 1) begin
            value = $urandom_range(0, 2 * spread) - spread;
            word[slot*10 +: 10] = value[9:0];
            value = $urandom_range(0, 2 * spread) - spread;
            word[120+slot*10 +: 10] = value[9:0];
        end
        word[245:240] = ou[5:0];
        word[251:246] = ol[5:0];
        word[252] = 1'b1;
        return word;
    endfunction

    // Main samples of a channel with known taps, so that a fit converges:
    // y = target + interference from both sides + a little noise
    integer true_u [0:TAPS-1];
    integer true_l [0:TAPS-1];
    localparam TRUE_OU = 3;
    localparam TRUE_OL = -5;
    localparam TRUE_G0 = 24;
    localparam TRUE_G1 = 12;
    localparam TRUE_G2 = -6;

    task automatic build_channel();
        integer p;
        integer n;
        integer k;
        integer j;
        integer open;
        integer value;
        integer samples [0:1];
        longint interference;
        for (j = 0; j < TAPS; j = j + 1) begin
            true_u[j] = $urandom_range(0, 200) - 100;
            true_l[j] = $urandom_range(0, 200) - 100;
        end
        n = 0;
        open = 0;
        for (p = arm_cycle[0]; p < HISTORY && n < 4096; p = p + 1) begin
            if (history_valid[p] && history_track[p] == 0 && (open || history_sync[p])) begin
                open = 1;
                decision[2*n] = history_decision[p + DET_LATENCY][0];
                decision[2*n+1] = history_decision[p + DET_LATENCY][1];
                for (int i = 0; i < 2; i = i + 1) begin
                    k = 2 * n + i;
                    interference = 0;
                    for (j = 0; j < TAPS; j = j + 1) begin
                        interference = interference + true_u[j] * side(0, k + TRUE_OU + j - HALF) + true_l[j] * side(1, k + TRUE_OL + j - HALF);
                    end
                    value = TRUE_G0 * level(k) + TRUE_G1 * level(k - 1) + TRUE_G2 * level(k - 2) + int'(interference >>> 9) + $urandom_range(0, 4) - 2;
                    if (value > 127) value = 127;
                    if (value < -128) value = -128;
                    samples[i] = value;
                end
                history_sample0[p] = samples[0][7:0];
                history_sample1[p] = samples[1][7:0];
                n = n + 1;
            end
        end
    endtask

    // Port traffic: tags mixed, gaps, stray syncs and a few missing decisions
    localparam ARM_CYCLE = 12;
    localparam REARM_CYCLE = ARM_CYCLE + 300;
    integer t;
    integer stream;
    integer structured;
    reg [255:0] fitted;

    initial begin
        void'($urandom(SEED));
        structured = SEED % 2 == 0;
        expected_missing = 0;
        arm_cycle[0] = REARM_CYCLE;
        arm_cycle[1] = ARM_CYCLE;
        arm_cycle[2] = ARM_CYCLE;
        for (t = 0; t < HISTORY; t = t + 1) begin
            history_valid[t] = t >= ARM_CYCLE && $urandom_range(0, 9) != 0;
            history_track[t] = $urandom_range(0, 3);
            history_sync[t] = $urandom_range(0, 40) == 0;
            history_decision[t] = $urandom;
            history_decision_valid[t] = t < REARM_CYCLE + DET_LATENCY + 10 || $urandom_range(0, 200) != 0;
            history_sample0[t] = structured ? $urandom_range(0, 127) - 64 : $urandom;
            history_sample1[t] = structured ? $urandom_range(0, 127) - 64 : $urandom;
        end
        if (structured) begin
            build_window(1);
            build_window(2);
            build_channel();
        end

        repeat (4) @(negedge clk);
        rst <= 1'b0;
        repeat (3) @(negedge clk);
        if (armed != 3'b000 || complete != 3'b000) fail("state after reset");

        while (cycle < ARM_CYCLE) @(negedge clk);
        for (t = cycle; t < HISTORY - 200; t = t + 1) begin
            // The main stream is armed again after a short while
            arm <= (t == ARM_CYCLE) ? 3'b111 : (t == REARM_CYCLE) ? 3'b001 : 3'b000;
            fe_valid <= history_valid[t];
            fe_track <= history_track[t];
            fe_sync <= history_sync[t];
            fe_sample0 <= history_sample0[t];
            fe_sample1 <= history_sample1[t];
            det_decision <= history_decision[t];
            det_valid <= history_decision_valid[t];
            @(negedge clk);
            if (t > REARM_CYCLE && complete == 3'b111) break;
            if (t > ARM_CYCLE && (armed | complete) != 3'b111) fail("a stream is neither armed nor complete");
        end
        fe_valid <= 1'b0;
        arm <= 3'b000;
        for (stream = 0; stream < 3; stream = stream + 1) build_window(stream);
        repeat (5) @(negedge clk);
        for (t = 0; t < 3; t = t + 1) begin
            if (rise_cycle[t] != complete_cycle[t]) fail($sformatf("stream %0d complete from cycle %0d, expected %0d", t, rise_cycle[t], complete_cycle[t]));
        end
        if (armed != 3'b000) fail("armed after completion");
        if (missing_pulses != expected_missing) fail($sformatf("%0d missing decisions reported, expected %0d", missing_pulses, expected_missing));
        if (capture_done_pulses < 1 || capture_done_pulses > 3) fail("capture_done pulses");
        $display("capture complete at cycle %0d, %0d missing decisions, %0d capture_done pulses", cycle, missing_pulses, capture_done_pulses);

        // Calibrations with random targets, offsets and steps, including the extremes
        calibrate(random_word($urandom_range(0, 63) - 32, $urandom_range(0, 63) - 32, 60), 3, 1'b1,
                  $urandom_range(0, 63) - 32, $urandom_range(0, 63) - 32, 16, $urandom, $urandom, $urandom);
        calibrate(random_word(-32, 31, 511), 2, 1'b0, 31, -32, 0, $urandom, $urandom, $urandom);
        calibrate(256'd0, 1, 1'b1, -32, 31, 31, $urandom, $urandom, 8'h80);
        calibrate(random_word(5, -7, 200), 2, 1'b1, 0, 0, 12, 8'h80, 8'h7f, $urandom);

        // Baseline passes over every upper offset, with the lower offset mirrored
        if (!structured) begin
            for (t = -32; t < 32; t = t + 1) begin
                load_taps(random_word(t, -1 - t, 511), 1'b0);
                run_pass(0, t, -1 - t, 0, $sformatf("offset %0d", t));
            end
        end

        // On the channel: a fit from zero beats the empty word, and an
        // unchanged empty replay does not beat the fitted word
        if (structured) begin
            calibrate(256'd0, 4, 1'b0, TRUE_OU, TRUE_OL, 15, TRUE_G0, TRUE_G1, TRUE_G2);
            if (!better || replay_count * 4 > base_count) fail($sformatf("fit from zero: base %0d, replay %0d", base_count, replay_count));
            fitted = candidate_word;
            calibrate(fitted, 1, 1'b0, TRUE_OU, TRUE_OL, 31, TRUE_G0, TRUE_G1, TRUE_G2);
            if (better) fail($sformatf("empty replay: base %0d, replay %0d", base_count, replay_count));
        end

        if (errors == 0) $display("datapath_tb TAPS=%0d SEED=%0d: 1 passed, 0 failed", TAPS, SEED);
        else $display("datapath_tb TAPS=%0d SEED=%0d: 0 passed, 1 failed (%0d errors)", TAPS, SEED, errors);
        $finish;
    end

    initial begin
        #400000;
        $display("datapath_tb: watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
