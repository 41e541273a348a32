// Tap table of release 2.0 (before) against release 2.1 (after): every output equal in every
// cycle. The pair module asserts every register of both copies equal as well, and the read
// assertions that gate_reads.py adds to it compare the read and stored words where they are read.
module tap_table_miter (
    input          rst,
    input  [7:0]   lookup_index,
    input          lookup_valid,
    input          commit_start,
    input  [255:0] commit_word,
    input          table_read_start,
    input          table_write_start,
    input          table_clear_start,
    input  [7:0]   table_index,
    input  [255:0] table_window,
    input          window_parity,
    input          cal_busy,
    input  [7:0]   cal_index,
    input          cal_read_start
);
    // Time: clk toggles in every step, and inputs change only while it is low
    (* gclk *) reg step;
    reg clk = 1'b0;
    wire [552:0] inputs = {rst, lookup_index, lookup_valid, commit_start, commit_word, table_read_start,
                           table_write_start, table_clear_start, table_index, table_window, window_parity,
                           cal_busy, cal_index, cal_read_start};
    reg  [552:0] inputs_q;
    reg          started = 1'b0;
    reg  [1:0]   edges = 2'd0;
    always @(posedge step) begin
        clk <= !clk;
        inputs_q <= inputs;
`ifdef FAULT_SEARCH
        started <= started | (clk & edges == 2'd2);
`else
        started <= started | clk;
`endif
    end
    initial assume (rst);
    always @* if (clk) assume (inputs == inputs_q);

    // A fault search holds the first three cycles in reset and compares from the fourth, so that its
    // trace shows the fault in operation rather than in what the copies hold from power-up
`ifdef FAULT_SEARCH
    always @(posedge step) if (clk && edges != 2'd3) edges <= edges + 2'd1;
    always @* if (!started) assume (rst);
`endif

    // The stored word has no reset, so the search also starts with no read issued, as a reset leaves it
    wire issued_lookup, issued_axi, issued_calibration;
`ifdef FAULT_SEARCH
    initial assume (!issued_lookup && !issued_axi && !issued_calibration);
`endif

`define SHARED(copy) \
    .copy``_rst (rst), .copy``_lookup_index (lookup_index), .copy``_lookup_valid (lookup_valid), \
    .copy``_commit_start (commit_start), .copy``_commit_word (commit_word), \
    .copy``_table_read_start (table_read_start), .copy``_table_write_start (table_write_start), \
    .copy``_table_clear_start (table_clear_start), .copy``_table_index (table_index), \
    .copy``_table_window (table_window), .copy``_window_parity (window_parity), .copy``_cal_busy (cal_busy), \
    .copy``_cal_index (cal_index), .copy``_cal_read_start (cal_read_start)

`define OUTPUTS(copy) \
    .copy``_lookup_word (copy``_lookup_word), .copy``_lookup_word_valid (copy``_lookup_word_valid), \
    .copy``_commit_done (copy``_commit_done), .copy``_commit_written (copy``_commit_written), \
    .copy``_table_done (copy``_table_done), .copy``_table_read_valid (copy``_table_read_valid), \
    .copy``_read_word (copy``_read_word), .copy``_cal_read_done (copy``_cal_read_done), \
    .copy``_stored_word (copy``_stored_word), .copy``_cal_cancelled (copy``_cal_cancelled), \
    .copy``_parity_fail (copy``_parity_fail), .copy``_parity_fail_kind (copy``_parity_fail_kind), \
    .copy``_parity_fail_index (copy``_parity_fail_index)

`define OUTPUT_WIRES(copy) \
    wire [255:0] copy``_lookup_word, copy``_read_word, copy``_stored_word; \
    wire         copy``_lookup_word_valid, copy``_commit_done, copy``_commit_written, copy``_table_done; \
    wire         copy``_table_read_valid, copy``_cal_read_done, copy``_cal_cancelled, copy``_parity_fail; \
    wire [1:0]   copy``_parity_fail_kind; \
    wire [7:0]   copy``_parity_fail_index;

    `OUTPUT_WIRES(before)
    `OUTPUT_WIRES(after)

    tap_table_pair u_pair (
        .check (started),
        .clk (clk),
        `SHARED(before),
        `SHARED(after),
        `OUTPUTS(before),
        `OUTPUTS(after),
        .after_lookup_read_valid (issued_lookup), .after_axi_read_issued (issued_axi),
        .after_cal_read_issued (issued_calibration)
    );

`ifndef FAULT_SEARCH
    always @* begin
        if (started) begin
            assert (after_lookup_word == before_lookup_word);
            assert (after_lookup_word_valid == before_lookup_word_valid);
            assert (after_commit_done == before_commit_done);
            assert (after_commit_written == before_commit_written);
            assert (after_table_done == before_table_done);
            assert (after_table_read_valid == before_table_read_valid);
            assert (after_read_word == before_read_word);
            assert (after_cal_read_done == before_cal_read_done);
            assert (after_stored_word == before_stored_word);
            assert (after_cal_cancelled == before_cal_cancelled);
            assert (after_parity_fail == before_parity_fail);
            assert (after_parity_fail_kind == before_parity_fail_kind);
            assert (after_parity_fail_index == before_parity_fail_index);
        end
    end
`endif
endmodule
