// Tap update of release 2.0 (before) against release 2.1 (after): taps and pass_done equal in
// every cycle, given the correlations that the datapath miter proves equal.
module tap_update_miter (
    input          rst,
    input          taps_load,
    input          taps_load_zero,
    input  [255:0] stored_word,
    input  [1:0]   pass_kind,
    input  [4:0]   step_shift,
    input  [383:0] correlation_upper_before,
    input  [383:0] correlation_upper_after,
    input  [383:0] correlation_lower_before,
    input  [383:0] correlation_lower_after,
    input          correlation_done
);
    (* gclk *) reg step;
    reg clk = 1'b0;
    wire [1806:0] inputs = {rst, taps_load, taps_load_zero, stored_word, pass_kind, step_shift,
                            correlation_upper_before, correlation_upper_after, correlation_lower_before,
                            correlation_lower_after, correlation_done};
    reg  [1806:0] inputs_q;
    reg           started = 1'b0;
    always @(posedge step) begin
        clk <= !clk;
        inputs_q <= inputs;
        started <= started | clk;
    end
    initial assume (rst);
    always @* if (clk) assume (inputs == inputs_q);

    wire fit_pass = pass_kind[0];

    // Pass kind never 3, and stable from correlation_done to the step (it changes two cycles
    // later, at pass_done); the correlations are the same at correlation_done in fit passes
    reg       done_previous;
    reg [1:0] kind_previous;
    always @(posedge clk) begin
        done_previous <= correlation_done;
        kind_previous <= pass_kind;
    end
    always @* begin
        assume (pass_kind != 2'd3);
        if (started && done_previous) assume (pass_kind == kind_previous);
        if (correlation_done && fit_pass) begin
            assume (correlation_upper_before == correlation_upper_after);
            assume (correlation_lower_before == correlation_lower_after);
        end
    end

`define SHARED(copy) \
    .copy``_rst (rst), .copy``_taps_load (taps_load), .copy``_taps_load_zero (taps_load_zero), \
    .copy``_stored_word (stored_word), .copy``_pass_kind (pass_kind), .copy``_step_shift (step_shift), \
    .copy``_correlation_upper (correlation_upper_``copy), .copy``_correlation_lower (correlation_lower_``copy), \
    .copy``_correlation_done (correlation_done)

`define STEP(j) .before_tap_``j``__step (before_step[j*13 +: 13]), .after_tap_``j``__step (after_step[j*13 +: 13])

    wire [119:0] before_taps_upper, after_taps_upper, before_taps_lower, after_taps_lower;
    wire         before_pass_done, after_pass_done, step_shifted;
    wire [311:0] before_step, after_step;

    tap_update_pair u_pair (
`ifdef OUTPUTS_ONLY
        .check (1'b0),
`else
        .check (started),
`endif
        .clk (clk),
        `SHARED(before),
        `SHARED(after),
        .after_fit_pass (fit_pass),
        .before_taps_upper (before_taps_upper), .after_taps_upper (after_taps_upper),
        .before_taps_lower (before_taps_lower), .after_taps_lower (after_taps_lower),
        .before_pass_done (before_pass_done), .after_pass_done (after_pass_done),
        .after_step_shifted (step_shifted),
        `STEP(0), `STEP(1), `STEP(2), `STEP(3), `STEP(4), `STEP(5), `STEP(6), `STEP(7), `STEP(8), `STEP(9),
        `STEP(10), `STEP(11), `STEP(12), `STEP(13), `STEP(14), `STEP(15), `STEP(16), `STEP(17), `STEP(18),
        `STEP(19), `STEP(20), `STEP(21), `STEP(22), `STEP(23)
    );

    always @* begin
        if (started) begin
            assert (after_taps_upper == before_taps_upper);
            assert (after_taps_lower == before_taps_lower);
            assert (after_pass_done == before_pass_done);
`ifndef OUTPUTS_ONLY
            if (step_shifted && pass_kind == 2'd1) assert (after_step == before_step);
`endif
        end
    end
endmodule
