// Aligner and correlator array of release 2.0 (before) against release 2.1 (after): the error
// while error_valid, the broadcast copies and the correlations in fit passes, the flags always.
module datapath_miter (
    input          rst,
    input  [63:0]  main_word,
    input  [31:0]  decision_word,
    input  [127:0] upper_window,
    input  [127:0] lower_window,
    input  [3:0]   main_position,
    input  [2:0]   upper_position_before,
    input  [2:0]   upper_position_after,
    input  [2:0]   lower_position_before,
    input  [2:0]   lower_position_after,
    input          stream_reading,
    input          main_valid,
    input          main_last,
    input          fit_pass,
    input  [7:0]   g0,
    input  [7:0]   g1,
    input  [7:0]   g2,
    input  [119:0] taps_upper,
    input  [119:0] taps_lower
);
    localparam TAPS = 12;
    localparam HALF = TAPS / 2;
    localparam STAGES = HALF + 5;

    // Time: clk toggles in every step, and inputs change only while it is low
    (* gclk *) reg step;
    reg clk = 1'b0;
    wire [639:0] inputs = {rst, main_word, decision_word, upper_window, lower_window, main_position,
                           upper_position_before, upper_position_after, lower_position_before, lower_position_after,
                           stream_reading, main_valid, main_last, fit_pass, g0, g1, g2, taps_upper, taps_lower};
    reg  [639:0] inputs_q;
    reg          started = 1'b0;
    always @(posedge step) begin
        clk <= !clk;
        inputs_q <= inputs;
        started <= started | clk;
    end
    initial assume (rst);
    always @* if (clk) assume (inputs == inputs_q);

// The read words and windows are shared, since the capture miter proves them equal in every
// cycle; the side positions are equal only while the streams are read.
`define SHARED(copy) \
    .copy``_rst (rst), .copy``_main_word (main_word), .copy``_decision_word (decision_word), \
    .copy``_upper_window (upper_window), .copy``_lower_window (lower_window), \
    .copy``_main_position (main_position), .copy``_upper_position (upper_position_``copy), \
    .copy``_lower_position (lower_position_``copy), .copy``_stream_reading (stream_reading), \
    .copy``_main_valid (main_valid), .copy``_main_last (main_last), .copy``_fit_pass (fit_pass), \
    .copy``_g0 (g0), .copy``_g1 (g1), .copy``_g2 (g2), .copy``_taps_upper (taps_upper), .copy``_taps_lower (taps_lower)

`define SLICES(copy, name) {copy``_slice_11__u_slice_``name, copy``_slice_10__u_slice_``name, \
    copy``_slice_9__u_slice_``name, copy``_slice_8__u_slice_``name, copy``_slice_7__u_slice_``name, \
    copy``_slice_6__u_slice_``name, copy``_slice_5__u_slice_``name, copy``_slice_4__u_slice_``name, \
    copy``_slice_3__u_slice_``name, copy``_slice_2__u_slice_``name, copy``_slice_1__u_slice_``name, \
    copy``_slice_0__u_slice_``name}

`define SLICE_PORTS(copy, j) \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_product0 (copy``_slice_``j``__u_slice_upper_product0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_product1 (copy``_slice_``j``__u_slice_upper_product1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_product0 (copy``_slice_``j``__u_slice_lower_product0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_product1 (copy``_slice_``j``__u_slice_lower_product1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_correlation0 (copy``_slice_``j``__u_slice_upper_correlation0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_correlation1 (copy``_slice_``j``__u_slice_upper_correlation1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_correlation0 (copy``_slice_``j``__u_slice_lower_correlation0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_correlation1 (copy``_slice_``j``__u_slice_lower_correlation1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_sum (copy``_slice_``j``__u_slice_upper_sum), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_sum (copy``_slice_``j``__u_slice_lower_sum), \
    .copy``_u_correlator_array_slice_``j``__u_slice_product_valid (copy``_slice_``j``__u_slice_product_valid), \
    .copy``_u_correlator_array_slice_``j``__u_slice_product_first (copy``_slice_``j``__u_slice_product_first), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_sample0 (copy``_slice_``j``__u_slice_upper_sample0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_sample1 (copy``_slice_``j``__u_slice_upper_sample1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_sample0 (copy``_slice_``j``__u_slice_lower_sample0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_sample1 (copy``_slice_``j``__u_slice_lower_sample1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_delayed0 (copy``_slice_``j``__u_slice_upper_delayed0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_upper_delayed1 (copy``_slice_``j``__u_slice_upper_delayed1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_delayed0 (copy``_slice_``j``__u_slice_lower_delayed0), \
    .copy``_u_correlator_array_slice_``j``__u_slice_lower_delayed1 (copy``_slice_``j``__u_slice_lower_delayed1), \
    .copy``_u_correlator_array_slice_``j``__u_slice_error_pair (copy``_slice_``j``__u_slice_error_pair)

`define SLICE_WIRES(copy, j) \
    wire [17:0] copy``_slice_``j``__u_slice_upper_product0, copy``_slice_``j``__u_slice_upper_product1; \
    wire [17:0] copy``_slice_``j``__u_slice_lower_product0, copy``_slice_``j``__u_slice_lower_product1; \
    wire [17:0] copy``_slice_``j``__u_slice_upper_correlation0, copy``_slice_``j``__u_slice_upper_correlation1; \
    wire [17:0] copy``_slice_``j``__u_slice_lower_correlation0, copy``_slice_``j``__u_slice_lower_correlation1; \
    wire [31:0] copy``_slice_``j``__u_slice_upper_sum, copy``_slice_``j``__u_slice_lower_sum; \
    wire        copy``_slice_``j``__u_slice_product_valid, copy``_slice_``j``__u_slice_product_first; \
    wire [7:0]  copy``_slice_``j``__u_slice_upper_sample0, copy``_slice_``j``__u_slice_upper_sample1; \
    wire [7:0]  copy``_slice_``j``__u_slice_lower_sample0, copy``_slice_``j``__u_slice_lower_sample1; \
    wire [7:0]  copy``_slice_``j``__u_slice_upper_delayed0, copy``_slice_``j``__u_slice_upper_delayed1; \
    wire [7:0]  copy``_slice_``j``__u_slice_lower_delayed0, copy``_slice_``j``__u_slice_lower_delayed1; \
    wire [19:0] copy``_slice_``j``__u_slice_error_pair;

`define GATE_WIRES(j) \
    wire after_slice_``j``__u_slice_u_filter_gate_u_cell_iq, after_slice_``j``__u_slice_u_correlation_gate_u_cell_iq; \
    wire after_slice_``j``__u_slice_u_sum_gate_u_cell_iq;

`define GATE_PORTS(j) \
    .after_u_correlator_array_slice_``j``__u_slice_u_filter_gate_u_cell_iq (after_slice_``j``__u_slice_u_filter_gate_u_cell_iq), \
    .after_u_correlator_array_slice_``j``__u_slice_u_correlation_gate_u_cell_iq (after_slice_``j``__u_slice_u_correlation_gate_u_cell_iq), \
    .after_u_correlator_array_slice_``j``__u_slice_u_sum_gate_u_cell_iq (after_slice_``j``__u_slice_u_sum_gate_u_cell_iq)

`define COPY_WIRES(copy) \
    wire [19:0]  copy``_error_pair; \
    wire [1:0]   copy``_error_decisions; \
    wire         copy``_error_valid, copy``_error_last, copy``_broadcast_last, copy``_correlation_done; \
    wire [119:0] copy``_error_broadcast; \
    wire [5:0]   copy``_broadcast_valid, copy``_broadcast_first; \
    wire [383:0] copy``_correlation_upper, copy``_correlation_lower; \
    wire [15:0]  copy``_upper_head, copy``_lower_head, copy``_main_pair; \
    wire [1:0]   copy``_decision_pair, copy``_target_decisions, copy``_partial_decisions, copy``_sum_decisions; \
    wire [1:0]   copy``_error_decision_stage; \
    wire [10:0]  copy``_target_residual0, copy``_target_residual1, copy``_partial_residual0, copy``_partial_residual1; \
    wire [10:0]  copy``_sum_residual0, copy``_sum_residual1; \
    wire [20:0]  copy``_partial_sum0, copy``_partial_sum1, copy``_partial_carry0, copy``_partial_carry1; \
    wire [13:0]  copy``_cancellation0, copy``_cancellation1; \
    wire [9:0]   copy``_error0, copy``_error1; \
    wire [119:0] copy``_broadcast_stage; \
    wire [175:0] copy``_upper_line, copy``_lower_line; \
    wire [863:0] copy``_filter_products; \
    `SLICE_WIRES(copy, 0) `SLICE_WIRES(copy, 1) `SLICE_WIRES(copy, 2) `SLICE_WIRES(copy, 3) \
    `SLICE_WIRES(copy, 4) `SLICE_WIRES(copy, 5) `SLICE_WIRES(copy, 6) `SLICE_WIRES(copy, 7) \
    `SLICE_WIRES(copy, 8) `SLICE_WIRES(copy, 9) `SLICE_WIRES(copy, 10) `SLICE_WIRES(copy, 11)

`define COPY_PORTS(copy) \
    .copy``_error_pair (copy``_error_pair), .copy``_error_decisions (copy``_error_decisions), \
    .copy``_error_valid (copy``_error_valid), .copy``_error_last (copy``_error_last), \
    .copy``_error_broadcast (copy``_error_broadcast), .copy``_broadcast_valid (copy``_broadcast_valid), \
    .copy``_broadcast_first (copy``_broadcast_first), .copy``_broadcast_last (copy``_broadcast_last), \
    .copy``_correlation_upper (copy``_correlation_upper), .copy``_correlation_lower (copy``_correlation_lower), \
    .copy``_correlation_done (copy``_correlation_done), \
    .copy``_u_aligner_upper_head (copy``_upper_head), .copy``_u_aligner_lower_head (copy``_lower_head), \
    .copy``_u_aligner_main_pair (copy``_main_pair), .copy``_u_aligner_decision_pair (copy``_decision_pair), \
    .copy``_u_aligner_target_residual0 (copy``_target_residual0), .copy``_u_aligner_target_residual1 (copy``_target_residual1), \
    .copy``_u_aligner_target_decisions (copy``_target_decisions), \
    .copy``_u_aligner_partial_residual0 (copy``_partial_residual0), .copy``_u_aligner_partial_residual1 (copy``_partial_residual1), \
    .copy``_u_aligner_partial_decisions (copy``_partial_decisions), \
    .copy``_u_aligner_partial_sum0 (copy``_partial_sum0), .copy``_u_aligner_partial_sum1 (copy``_partial_sum1), \
    .copy``_u_aligner_partial_carry0 (copy``_partial_carry0), .copy``_u_aligner_partial_carry1 (copy``_partial_carry1), \
    .copy``_u_aligner_sum_residual0 (copy``_sum_residual0), .copy``_u_aligner_sum_residual1 (copy``_sum_residual1), \
    .copy``_u_aligner_sum_decisions (copy``_sum_decisions), \
    .copy``_u_aligner_cancellation0 (copy``_cancellation0), .copy``_u_aligner_cancellation1 (copy``_cancellation1), \
    .copy``_u_aligner_error0 (copy``_error0), .copy``_u_aligner_error1 (copy``_error1), \
    .copy``_u_aligner_error_decision_stage (copy``_error_decision_stage), \
    .copy``_u_aligner_broadcast_stage (copy``_broadcast_stage), \
    .copy``_u_correlator_array_upper_line (copy``_upper_line), .copy``_u_correlator_array_lower_line (copy``_lower_line), \
    .copy``_u_aligner_filter_products (copy``_filter_products), \
    `SLICE_PORTS(copy, 0), `SLICE_PORTS(copy, 1), `SLICE_PORTS(copy, 2), `SLICE_PORTS(copy, 3), \
    `SLICE_PORTS(copy, 4), `SLICE_PORTS(copy, 5), `SLICE_PORTS(copy, 6), `SLICE_PORTS(copy, 7), \
    `SLICE_PORTS(copy, 8), `SLICE_PORTS(copy, 9), `SLICE_PORTS(copy, 10), `SLICE_PORTS(copy, 11)

    `COPY_WIRES(before)
    `COPY_WIRES(after)
    wire select_valid, select_first, select_last, target_valid, target_first, target_last;
    wire partial_valid, partial_first, partial_last, sum_valid, sum_first, sum_last;
    wire error_valid_stage, error_first_stage, error_last_stage, broadcast_last_stage;
    wire [5:0] broadcast_valid_stage, broadcast_first_stage;
    wire line_run, last_product, last_sum, partial_gate, sum_gate, error_gate;
    `GATE_WIRES(0) `GATE_WIRES(1) `GATE_WIRES(2) `GATE_WIRES(3) `GATE_WIRES(4) `GATE_WIRES(5)
    `GATE_WIRES(6) `GATE_WIRES(7) `GATE_WIRES(8) `GATE_WIRES(9) `GATE_WIRES(10) `GATE_WIRES(11)

    datapath_pair u_pair (
`ifdef OUTPUTS_ONLY
        .check (1'b0),
`else
        .check (started),
`endif
        .clk (clk),
        `SHARED(before),
        `SHARED(after),
        `COPY_PORTS(before),
        `COPY_PORTS(after),
        .after_u_aligner_select_valid (select_valid), .after_u_aligner_select_first (select_first),
        .after_u_aligner_select_last (select_last), .after_u_aligner_target_valid (target_valid),
        .after_u_aligner_target_first (target_first), .after_u_aligner_target_last (target_last),
        .after_u_aligner_partial_valid (partial_valid), .after_u_aligner_partial_first (partial_first),
        .after_u_aligner_partial_last (partial_last), .after_u_aligner_sum_valid (sum_valid),
        .after_u_aligner_sum_first (sum_first), .after_u_aligner_sum_last (sum_last),
        .after_u_aligner_error_valid_stage (error_valid_stage), .after_u_aligner_error_first_stage (error_first_stage),
        .after_u_aligner_error_last_stage (error_last_stage),
        .after_u_aligner_broadcast_valid_stage (broadcast_valid_stage),
        .after_u_aligner_broadcast_first_stage (broadcast_first_stage),
        .after_u_aligner_broadcast_last_stage (broadcast_last_stage),
        .after_u_aligner_line_run (line_run),
        .after_u_correlator_array_last_product (last_product), .after_u_correlator_array_last_sum (last_sum),
        .after_u_aligner_u_partial_gate_u_cell_iq (partial_gate),
        .after_u_aligner_u_sum_gate_u_cell_iq (sum_gate),
        .after_u_aligner_u_error_gate_u_cell_iq (error_gate),
        `GATE_PORTS(0), `GATE_PORTS(1), `GATE_PORTS(2), `GATE_PORTS(3), `GATE_PORTS(4), `GATE_PORTS(5),
        `GATE_PORTS(6), `GATE_PORTS(7), `GATE_PORTS(8), `GATE_PORTS(9), `GATE_PORTS(10), `GATE_PORTS(11)
    );

    wire [11:0] product_valid = `SLICES(after, product_valid);
    wire [11:0] product_first = `SLICES(after, product_first);

    // Environment monitors: reading runs, quiet spells, the previous fit_pass
    reg [3:0] reading_run;
    reg [3:0] quiet;
    reg       fit_previous;
    reg       reset_previous;
    always @(posedge clk) begin
        reset_previous <= rst;
        fit_previous <= fit_pass;
        if (rst || !stream_reading) reading_run <= 4'd0;
        else if (reading_run != HALF + 4) reading_run <= reading_run + 4'd1;
        if (rst) quiet <= 4'd9;
        else if (stream_reading) quiet <= 4'd0;
        else if (quiet != 4'd9) quiet <= quiet + 4'd1;
    end
    wire [3:0] run_now = !stream_reading ? 4'd0 : (reading_run == HALF + 4) ? reading_run : reading_run + 4'd1;

    // Assumptions: the capture miter's facts, and fit_pass changing only after nine cycles without
    // reading. The sequencer changes pass_kind only when it accepts a calibration and at pass_done,
    // ten cycles after the last main_valid of a pass.
    always @* begin
        if (main_valid) assume (stream_reading && run_now >= HALF + 4);
        if (main_last) assume (main_valid);
        if (reset_previous) assume (!stream_reading);
        if (started && fit_pass != fit_previous) assume (quiet == 4'd9);
        if (stream_reading) begin
            assume (upper_position_before == upper_position_after);
            assume (lower_position_before == lower_position_after);
        end
    end

    // Line ages that hold the same pair in both copies: age 0 is the head, age a + 1 is line stage a
    reg [STAGES:0] same_age = {(STAGES+1){1'b0}};
    always @(posedge clk) same_age <= {line_run ? same_age[STAGES-1:0] : {STAGES{1'b0}}, stream_reading};

    // Sums that hold the same value in both copies
    reg sums_same = 1'b0;
    always @(posedge clk) begin
        if (rst) sums_same <= 1'b0;
        else if (product_valid[0]) sums_same <= fit_pass & (product_first[0] | sums_same);
    end

    integer a;
    always @* begin
        if (started) begin
            // Outputs
            assert (after_error_valid == before_error_valid);
            assert (after_error_last == before_error_last);
            assert (after_broadcast_valid == before_broadcast_valid);
            assert (after_broadcast_first == before_broadcast_first);
            assert (after_broadcast_last == before_broadcast_last);
            assert (after_correlation_done == before_correlation_done);
            if (after_error_valid) begin
                assert (after_error_pair == before_error_pair);
                assert (after_error_decisions == before_error_decisions);
            end
            for (a = 0; a < 6; a = a + 1)
                if (after_broadcast_valid[a] && fit_pass)
                    assert (after_error_broadcast[a*20 +: 20] == before_error_broadcast[a*20 +: 20]);
            if (after_correlation_done && fit_pass) begin
                assert (after_correlation_upper == before_correlation_upper);
                assert (after_correlation_lower == before_correlation_lower);
            end

`ifndef OUTPUTS_ONLY
            // Monitors
            assert (reading_run <= HALF + 4 && quiet <= 4'd9);
            for (a = 0; a <= HALF + 3; a = a + 1)
                if (reading_run > a) assert (same_age[a]);

            // Line pairs
            if (same_age[0]) begin
                assert (after_upper_head == before_upper_head);
                assert (after_lower_head == before_lower_head);
            end
            for (a = 0; a < STAGES; a = a + 1)
                if (same_age[a+1]) begin
                    assert (after_upper_line[a*16 +: 16] == before_upper_line[a*16 +: 16]);
                    assert (after_lower_line[a*16 +: 16] == before_lower_line[a*16 +: 16]);
                end

            // Stage flags
            assert (broadcast_valid_stage == {6{broadcast_valid_stage[0]}});
            assert (broadcast_first_stage == {6{broadcast_first_stage[0]}});
            assert (product_valid == {12{product_valid[0]}});
            assert (product_first == {12{product_first[0]}});
            if (select_last) assert (select_valid);
            if (target_last) assert (target_valid);
            if (partial_last) assert (partial_valid);
            if (sum_last) assert (sum_valid);
            if (error_last_stage) assert (error_valid_stage);
            if (broadcast_last_stage) assert (broadcast_valid_stage[0]);
            if (last_product) assert (product_valid[0]);
            if (select_valid && !select_first) assert (target_valid);
            if (target_valid && !target_first) assert (partial_valid);
            if (partial_valid && !partial_first) assert (sum_valid);
            if (sum_valid && !sum_first) assert (error_valid_stage);
            if (error_valid_stage && !error_first_stage) assert (broadcast_valid_stage[0]);
            if (broadcast_valid_stage[0] && !broadcast_first_stage[0]) assert (product_valid[0]);
            if (select_valid || target_valid || partial_valid || sum_valid || error_valid_stage) assert (line_run);
            if (select_valid) assert (quiet == 0 && &same_age[HALF:0]);
            if (target_valid) assert (quiet <= 1 && &same_age[HALF+1:1]);
            if (partial_valid) assert (quiet <= 2 && &same_age[HALF+2:2]);
            if (sum_valid) assert (quiet <= 3 && &same_age[HALF+3:3]);
            if (error_valid_stage) assert (quiet <= 4 && &same_age[HALF+4:4]);
            if (broadcast_valid_stage[0]) assert (quiet <= 5 && &same_age[HALF+5:5]);
            if (product_valid[0] || last_product) assert (quiet <= 6);
            if (last_sum) assert (quiet <= 7);

            // Data of each stage while its flag is set
            if (select_valid) begin
                assert (after_main_pair == before_main_pair);
                assert (after_decision_pair == before_decision_pair);
            end
            if (target_valid) begin
                assert (after_target_residual0 == before_target_residual0);
                assert (after_target_residual1 == before_target_residual1);
                assert (after_target_decisions == before_target_decisions);
            end
            if (target_valid) begin
                assert (after_upper_product0 == before_upper_product0);
                assert (after_upper_product1 == before_upper_product1);
                assert (after_lower_product0 == before_lower_product0);
                assert (after_lower_product1 == before_lower_product1);
            end
            if (product_valid[0] && fit_pass) begin
                assert (after_upper_correlation0 == before_upper_correlation0);
                assert (after_upper_correlation1 == before_upper_correlation1);
                assert (after_lower_correlation0 == before_lower_correlation0);
                assert (after_lower_correlation1 == before_lower_correlation1);
            end
            if (partial_valid) begin
                assert (after_partial_residual0 == before_partial_residual0);
                assert (after_partial_residual1 == before_partial_residual1);
                assert (after_partial_decisions == before_partial_decisions);
                assert (after_partial_sum0 == before_partial_sum0);
                assert (after_partial_sum1 == before_partial_sum1);
                assert (after_partial_carry0 == before_partial_carry0);
                assert (after_partial_carry1 == before_partial_carry1);
            end
            if (sum_valid) begin
                assert (after_sum_residual0 == before_sum_residual0);
                assert (after_sum_residual1 == before_sum_residual1);
                assert (after_sum_decisions == before_sum_decisions);
                assert (after_cancellation0 == before_cancellation0);
                assert (after_cancellation1 == before_cancellation1);
            end
            if (error_valid_stage) begin
                assert (after_error0 == before_error0);
                assert (after_error1 == before_error1);
                assert (after_error_decision_stage == before_error_decision_stage);
            end
            if (broadcast_valid_stage[0] && fit_pass) assert (after_broadcast_stage == before_broadcast_stage);
            if (sums_same) begin
                assert (after_upper_sum == before_upper_sum);
                assert (after_lower_sum == before_lower_sum);
            end
            if (product_valid[0] && !product_first[0] && fit_pass) assert (sums_same);
            if (last_sum && fit_pass) assert (sums_same);
`endif
        end
    end

    // Congruence of the arithmetic registers. Where both copies clock such a register at the same
    // edge with equal operands, they load equal values, since its expression is the same in both
    // copies (the expression check proves it). The operands and the before copy's load are taken in the
    // step before the rising edge, and the after copy's edge is read at its clock gate latch.
    wire [95:0]  before_upper_sample0 = `SLICES(before, upper_sample0), after_upper_sample0 = `SLICES(after, upper_sample0);
    wire [95:0]  before_upper_sample1 = `SLICES(before, upper_sample1), after_upper_sample1 = `SLICES(after, upper_sample1);
    wire [95:0]  before_lower_sample0 = `SLICES(before, lower_sample0), after_lower_sample0 = `SLICES(after, lower_sample0);
    wire [95:0]  before_lower_sample1 = `SLICES(before, lower_sample1), after_lower_sample1 = `SLICES(after, lower_sample1);
    wire [95:0]  before_upper_delayed0 = `SLICES(before, upper_delayed0), after_upper_delayed0 = `SLICES(after, upper_delayed0);
    wire [95:0]  before_upper_delayed1 = `SLICES(before, upper_delayed1), after_upper_delayed1 = `SLICES(after, upper_delayed1);
    wire [95:0]  before_lower_delayed0 = `SLICES(before, lower_delayed0), after_lower_delayed0 = `SLICES(after, lower_delayed0);
    wire [95:0]  before_lower_delayed1 = `SLICES(before, lower_delayed1), after_lower_delayed1 = `SLICES(after, lower_delayed1);
    wire [239:0] before_error_operand = `SLICES(before, error_pair), after_error_operand = `SLICES(after, error_pair);
    wire [215:0] before_upper_product0 = `SLICES(before, upper_product0), after_upper_product0 = `SLICES(after, upper_product0);
    wire [215:0] before_upper_product1 = `SLICES(before, upper_product1), after_upper_product1 = `SLICES(after, upper_product1);
    wire [215:0] before_lower_product0 = `SLICES(before, lower_product0), after_lower_product0 = `SLICES(after, lower_product0);
    wire [215:0] before_lower_product1 = `SLICES(before, lower_product1), after_lower_product1 = `SLICES(after, lower_product1);
    wire [215:0] before_upper_correlation0 = `SLICES(before, upper_correlation0), after_upper_correlation0 = `SLICES(after, upper_correlation0);
    wire [215:0] before_upper_correlation1 = `SLICES(before, upper_correlation1), after_upper_correlation1 = `SLICES(after, upper_correlation1);
    wire [215:0] before_lower_correlation0 = `SLICES(before, lower_correlation0), after_lower_correlation0 = `SLICES(after, lower_correlation0);
    wire [215:0] before_lower_correlation1 = `SLICES(before, lower_correlation1), after_lower_correlation1 = `SLICES(after, lower_correlation1);
    wire [383:0] before_upper_sum = `SLICES(before, upper_sum), after_upper_sum = `SLICES(after, upper_sum);
    wire [383:0] before_lower_sum = `SLICES(before, lower_sum), after_lower_sum = `SLICES(after, lower_sum);
    wire [11:0]  before_product_valid = `SLICES(before, product_valid);
    wire [11:0]  before_product_first = `SLICES(before, product_first);
    wire [11:0]  filter_gates = `SLICES(after, u_filter_gate_u_cell_iq);
    wire [11:0]  correlation_gates = `SLICES(after, u_correlation_gate_u_cell_iq);
    wire [11:0]  sum_gates = `SLICES(after, u_sum_gate_u_cell_iq);

    reg  [11:0]  filter_operands;
    reg  [11:0]  correlation_operands;
    reg  [11:0]  sum_operands;
    reg  [11:0]  sum_loads;
    reg          partial_operands;
    reg          cancellation_operands;
    reg          error_operands;
    integer j;
    always @(posedge step) begin
        for (j = 0; j < TAPS; j = j + 1) begin
            filter_operands[j] <= before_upper_sample0[j*8 +: 8] == after_upper_sample0[j*8 +: 8]
                                  && before_upper_sample1[j*8 +: 8] == after_upper_sample1[j*8 +: 8]
                                  && before_lower_sample0[j*8 +: 8] == after_lower_sample0[j*8 +: 8]
                                  && before_lower_sample1[j*8 +: 8] == after_lower_sample1[j*8 +: 8];
            correlation_operands[j] <= before_upper_delayed0[j*8 +: 8] == after_upper_delayed0[j*8 +: 8]
                                       && before_upper_delayed1[j*8 +: 8] == after_upper_delayed1[j*8 +: 8]
                                       && before_lower_delayed0[j*8 +: 8] == after_lower_delayed0[j*8 +: 8]
                                       && before_lower_delayed1[j*8 +: 8] == after_lower_delayed1[j*8 +: 8]
                                       && before_error_operand[j*20 +: 20] == after_error_operand[j*20 +: 20];
            sum_operands[j] <= before_product_first[j] == product_first[j]
                               && (product_first[j] || (before_upper_sum[j*32 +: 32] == after_upper_sum[j*32 +: 32]
                                                        && before_lower_sum[j*32 +: 32] == after_lower_sum[j*32 +: 32]))
                               && before_upper_correlation0[j*18 +: 18] == after_upper_correlation0[j*18 +: 18]
                               && before_upper_correlation1[j*18 +: 18] == after_upper_correlation1[j*18 +: 18]
                               && before_lower_correlation0[j*18 +: 18] == after_lower_correlation0[j*18 +: 18]
                               && before_lower_correlation1[j*18 +: 18] == after_lower_correlation1[j*18 +: 18];
        end
        sum_loads <= before_product_valid;
        partial_operands <= before_filter_products == after_filter_products;
        cancellation_operands <= before_partial_sum0 == after_partial_sum0 && before_partial_sum1 == after_partial_sum1
                                 && before_partial_carry0 == after_partial_carry0
                                 && before_partial_carry1 == after_partial_carry1;
        error_operands <= before_sum_residual0 == after_sum_residual0 && before_sum_residual1 == after_sum_residual1
                          && before_cancellation0 == after_cancellation0 && before_cancellation1 == after_cancellation1;
    end

    always @* begin
        if (started && clk) begin
            for (j = 0; j < TAPS; j = j + 1) begin
                if (filter_gates[j] && filter_operands[j]) begin
                    assume (before_upper_product0[j*18 +: 18] == after_upper_product0[j*18 +: 18]);
                    assume (before_upper_product1[j*18 +: 18] == after_upper_product1[j*18 +: 18]);
                    assume (before_lower_product0[j*18 +: 18] == after_lower_product0[j*18 +: 18]);
                    assume (before_lower_product1[j*18 +: 18] == after_lower_product1[j*18 +: 18]);
                end
                if (correlation_gates[j] && correlation_operands[j]) begin
                    assume (before_upper_correlation0[j*18 +: 18] == after_upper_correlation0[j*18 +: 18]);
                    assume (before_upper_correlation1[j*18 +: 18] == after_upper_correlation1[j*18 +: 18]);
                    assume (before_lower_correlation0[j*18 +: 18] == after_lower_correlation0[j*18 +: 18]);
                    assume (before_lower_correlation1[j*18 +: 18] == after_lower_correlation1[j*18 +: 18]);
                end
                if (sum_gates[j] && sum_loads[j] && sum_operands[j]) begin
                    assume (before_upper_sum[j*32 +: 32] == after_upper_sum[j*32 +: 32]);
                    assume (before_lower_sum[j*32 +: 32] == after_lower_sum[j*32 +: 32]);
                end
            end
            if (partial_gate && partial_operands) begin
                assume (before_partial_sum0 == after_partial_sum0);
                assume (before_partial_sum1 == after_partial_sum1);
                assume (before_partial_carry0 == after_partial_carry0);
                assume (before_partial_carry1 == after_partial_carry1);
            end
            if (sum_gate && cancellation_operands) begin
                assume (before_cancellation0 == after_cancellation0);
                assume (before_cancellation1 == after_cancellation1);
            end
            if (error_gate && error_operands) begin
                assume (before_error0 == after_error0);
                assume (before_error1 == after_error1);
            end
        end
    end
endmodule
