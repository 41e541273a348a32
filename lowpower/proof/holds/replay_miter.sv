// Replay unit of release 2.0 (before) against release 2.1 (after): the held counts, the outcome
// and the candidate word in every cycle, and the pass count where it is taken.
module replay_miter (
    input          rst,
    input          pass_start,
    input  [1:0]   pass_kind,
    input  [5:0]   offset_upper,
    input  [5:0]   offset_lower,
    input  [7:0]   g0,
    input  [19:0]  error_pair_before,
    input  [19:0]  error_pair_after,
    input  [1:0]   error_decisions_before,
    input  [1:0]   error_decisions_after,
    input          error_valid,
    input          error_last,
    input  [119:0] taps_upper,
    input  [119:0] taps_lower
);
    (* gclk *) reg step;
    reg clk = 1'b0;
    wire [311:0] inputs = {rst, pass_start, pass_kind, offset_upper, offset_lower, g0, error_pair_before,
                           error_pair_after, error_decisions_before, error_decisions_after, error_valid,
                           error_last, taps_upper, taps_lower};
    reg  [311:0] inputs_q;
    reg          started = 1'b0;
    always @(posedge step) begin
        clk <= !clk;
        inputs_q <= inputs;
        started <= started | clk;
    end
    initial assume (rst);
    always @* if (clk) assume (inputs == inputs_q);

    wire fit_pass = pass_kind[0];

    // A pass is open from pass_start to its last error; the count is taken two cycles later
    reg       open = 1'b0;
    reg       error_seen;
    reg       last_seen;
    reg       last_counted;
    reg       kind_held;
    reg [1:0] kind_previous;
    always @(posedge clk) begin
        open <= !rst && (pass_start || (open && !(error_valid && error_last)));
        error_seen <= !rst && error_valid;
        last_seen <= !rst && error_valid && error_last;
        last_counted <= !rst && last_seen;
        kind_held <= open || last_seen;
        kind_previous <= pass_kind;
    end

    // The errors of a pass lie within it, the kind is stable from pass_start to the count, and
    // the errors are the same whenever error_valid is set
    always @* begin
        assume (pass_kind != 2'd3);
        if (error_valid) assume (open);
        if (started && kind_held) assume (pass_kind == kind_previous);
        if (error_valid) begin
            assume (error_pair_before == error_pair_after);
            assume (error_decisions_before == error_decisions_after);
        end
    end

`define SHARED(copy) \
    .copy``_rst (rst), .copy``_pass_start (pass_start), .copy``_pass_kind (pass_kind), \
    .copy``_offset_upper (offset_upper), .copy``_offset_lower (offset_lower), .copy``_g0 (g0), \
    .copy``_error_pair (error_pair_``copy), .copy``_error_decisions (error_decisions_``copy), \
    .copy``_error_valid (error_valid), .copy``_error_last (error_last), \
    .copy``_taps_upper (taps_upper), .copy``_taps_lower (taps_lower)

    wire [13:0]  before_pass_count, after_pass_count, before_base_count, after_base_count;
    wire [13:0]  before_replay_count, after_replay_count;
    wire         before_better, after_better;
    wire [255:0] before_candidate_word, after_candidate_word;
    wire         slice_valid, slice_last, count_done;
    wire [1:0]   before_disagreements, after_disagreements;

    replay_pair u_pair (
`ifdef OUTPUTS_ONLY
        .check (1'b0),
`else
        .check (started),
`endif
        .clk (clk),
        `SHARED(before),
        `SHARED(after),
        .after_fit_pass (fit_pass),
        .before_pass_count (before_pass_count), .after_pass_count (after_pass_count),
        .before_base_count (before_base_count), .after_base_count (after_base_count),
        .before_replay_count (before_replay_count), .after_replay_count (after_replay_count),
        .before_better (before_better), .after_better (after_better),
        .before_candidate_word (before_candidate_word), .after_candidate_word (after_candidate_word),
        .before_disagreements (before_disagreements), .after_disagreements (after_disagreements),
        .after_slice_valid (slice_valid), .after_slice_last (slice_last), .after_count_done (count_done)
    );

    // Counts that are the same in both copies
    reg count_same = 1'b0;
    always @(posedge clk) begin
        if (rst || pass_start) count_same <= 1'b1;
        else if (slice_valid && fit_pass) count_same <= 1'b0;
    end

    always @* begin
        if (started) begin
            assert (after_base_count == before_base_count);
            assert (after_replay_count == before_replay_count);
            assert (after_better == before_better);
            assert (after_candidate_word == before_candidate_word);
            if (count_done && !fit_pass) assert (after_pass_count == before_pass_count);

`ifndef OUTPUTS_ONLY
            assert (slice_valid == error_seen);
            assert (slice_last == (error_seen && last_seen) || !slice_valid);
            assert (count_done == last_counted);
            if (slice_valid) assert (after_disagreements == before_disagreements);
            if (count_same) assert (after_pass_count == before_pass_count);
            if ((open || last_seen || last_counted) && !fit_pass) assert (count_same);
`endif
        end
    end
endmodule
