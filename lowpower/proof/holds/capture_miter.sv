// Capture unit of release 2.0 (before) against release 2.1 (after): every output equal in every
// cycle, the side read positions while the streams are read, and the facts that the datapath
// miter assumes.
module capture_miter (
    input         rst,
    input  [7:0]  fe_sample0,
    input  [7:0]  fe_sample1,
    input  [1:0]  fe_track,
    input         fe_sync,
    input         fe_valid,
    input  [1:0]  det_decision,
    input         det_valid,
    input  [2:0]  arm,
    input  [6:0]  det_latency,
    input         pass_start,
    input  [5:0]  offset_upper,
    input  [5:0]  offset_lower
);
    localparam TAPS = 12;
    localparam HALF = TAPS / 2;

    // Time: clk toggles in every step, and inputs change only while it is low
    (* gclk *) reg step;
    reg clk = 1'b0;
    wire [61:0] inputs = {rst, fe_sample0, fe_sample1, fe_track, fe_sync, fe_valid, det_decision, det_valid,
                          arm, det_latency, pass_start, offset_upper, offset_lower};
    reg  [61:0] inputs_q;
    reg         started = 1'b0;
    always @(posedge step) begin
        clk <= !clk;
        inputs_q <= inputs;
        started <= started | clk;
    end
    initial assume (rst);
    always @* if (clk) assume (inputs == inputs_q);

`define SHARED(copy) \
    .copy``_rst (rst), .copy``_fe_sample0 (fe_sample0), .copy``_fe_sample1 (fe_sample1), \
    .copy``_fe_track (fe_track), .copy``_fe_sync (fe_sync), .copy``_fe_valid (fe_valid), \
    .copy``_det_decision (det_decision), .copy``_det_valid (det_valid), .copy``_arm (arm), \
    .copy``_det_latency (det_latency), .copy``_pass_start (pass_start), \
    .copy``_offset_upper (offset_upper), .copy``_offset_lower (offset_lower)

    wire [2:0]   before_armed, after_armed, before_complete, after_complete;
    wire         before_capture_done, after_capture_done, before_decision_missing, after_decision_missing;
    wire [63:0]  before_main_word, after_main_word;
    wire [31:0]  before_decision_word, after_decision_word;
    wire [127:0] before_upper_window, after_upper_window, before_lower_window, after_lower_window;
    wire [3:0]   before_main_position, after_main_position;
    wire [2:0]   before_upper_position, after_upper_position, before_lower_position, after_lower_position;
    wire         before_main_valid, after_main_valid, before_main_last, after_main_last;
    wire         before_reading, after_reading, after_stream_reading;
    wire [13:0]  after_main_cycle;
    wire [126:0] after_strobe_delay;
    wire         after_strobe_busy;

    capture_pair u_pair (
`ifdef OUTPUTS_ONLY
        .check (1'b0),
`else
        .check (started),
`endif
        .clk (clk),
        `SHARED(before),
        `SHARED(after),
        .before_armed (before_armed), .after_armed (after_armed),
        .before_complete (before_complete), .after_complete (after_complete),
        .before_capture_done (before_capture_done), .after_capture_done (after_capture_done),
        .before_decision_missing (before_decision_missing), .after_decision_missing (after_decision_missing),
        .before_main_word (before_main_word), .after_main_word (after_main_word),
        .before_decision_word (before_decision_word), .after_decision_word (after_decision_word),
        .before_upper_window (before_upper_window), .after_upper_window (after_upper_window),
        .before_lower_window (before_lower_window), .after_lower_window (after_lower_window),
        .before_main_position (before_main_position), .after_main_position (after_main_position),
        .before_upper_position (before_upper_position), .after_upper_position (after_upper_position),
        .before_lower_position (before_lower_position), .after_lower_position (after_lower_position),
        .before_main_valid (before_main_valid), .after_main_valid (after_main_valid),
        .before_main_last (before_main_last), .after_main_last (after_main_last),
        .before_reading (before_reading), .after_reading (after_reading),
        .after_stream_reading (after_stream_reading),
        .after_main_cycle (after_main_cycle),
        .after_strobe_delay (after_strobe_delay),
        .after_strobe_busy (after_strobe_busy)
    );

    // Consecutive cycles of reading up to the last one, to HALF + 4
    reg [3:0] reading_run;
    reg       reset_previous;
    always @(posedge clk) begin
        reset_previous <= rst;
        if (rst || !after_stream_reading) reading_run <= 4'd0;
        else if (reading_run != HALF + 4) reading_run <= reading_run + 4'd1;
    end
    wire signed [15:0] main_cycle = $signed(after_main_cycle);
    wire [3:0] run_now = !after_stream_reading ? 4'd0 : (reading_run == HALF + 4) ? reading_run : reading_run + 4'd1;

    always @* begin
        if (started) begin
            // Outputs
            assert (after_stream_reading == before_reading);
            assert (after_armed == before_armed);
            assert (after_complete == before_complete);
            assert (after_capture_done == before_capture_done);
            assert (after_decision_missing == before_decision_missing);
            assert (after_main_word == before_main_word);
            assert (after_decision_word == before_decision_word);
            assert (after_upper_window == before_upper_window);
            assert (after_lower_window == before_lower_window);
            assert (after_main_position == before_main_position);
            assert (after_main_valid == before_main_valid);
            assert (after_main_last == before_main_last);
            if (after_stream_reading) begin
                assert (after_upper_position == before_upper_position);
                assert (after_lower_position == before_lower_position);
            end

            // Facts that the filter and correlator miter assumes
            if (after_main_valid) assert (after_stream_reading && run_now >= HALF + 4);
            if (after_main_last) assert (after_main_valid);
            if (reset_previous) assert (!after_stream_reading);

`ifndef OUTPUTS_ONLY
            // Invariants
            if (after_stream_reading) begin
                assert (main_cycle >= -HALF - 3 && main_cycle <= 4095);
                assert (run_now >= HALF + 4 || main_cycle + HALF + 4 <= $signed({12'd0, run_now}));
            end
            assert (after_strobe_busy == |after_strobe_delay);
            assert (reading_run <= HALF + 4);
`endif
        end
    end
endmodule
