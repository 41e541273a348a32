// Release 3.0's tap table unit against release 2.1's, with macro models that keep the word at one
// tracked index: every output equal in every step
module table_contents_miter (
    input         clk,
    input         rst,
    input         scan_en,
    input [7:0]   lookup_index,
    input         lookup_valid,
    input         commit_start,
    input [255:0] commit_word,
    input         table_read_start,
    input         table_write_start,
    input         table_clear_start,
    input [7:0]   table_index,
    input [255:0] table_window,
    input         window_parity,
    input         cal_busy,
    input [7:0]   cal_index,
    input         cal_read_start,
    input [255:0] other_word
);
    // One tracked index and its first word, the same in both copies
    (* anyconst *) reg [7:0]   tracked_address;
    (* anyconst *) reg [255:0] initial_word;

    (* gclk *) reg step;

    // Inputs hold at a rising edge of clk
    reg clk_q = 1'b1;
    wire [545:0] inputs = {rst, scan_en, lookup_index, lookup_valid, commit_start, commit_word, table_read_start,
                           table_write_start, table_clear_start, table_index, table_window, window_parity,
                           cal_busy, cal_index, cal_read_start};
    reg  [545:0] inputs_q;
    always @(posedge step) begin
        clk_q <= clk;
        inputs_q <= inputs;
    end
    wire rise = clk & ~clk_q;
    initial assume (!clk);
    always @* if (rise) assume (inputs == inputs_q);

`define TABLE_UNIT(copy) \
    wire [255:0] copy``_lookup_word, copy``_read_word, copy``_stored_word; \
    wire         copy``_lookup_word_valid, copy``_commit_done, copy``_commit_written, copy``_table_done; \
    wire         copy``_table_read_valid, copy``_cal_read_done, copy``_cal_cancelled, copy``_parity_fail; \
    wire [1:0]   copy``_parity_fail_kind; \
    wire [7:0]   copy``_parity_fail_index; \
    copy``_atic_tap_table u_``copy ( \
        .clk (clk), .rst (rst), .scan_en (scan_en), \
        .lookup_index (lookup_index), .lookup_valid (lookup_valid), \
        .lookup_word (copy``_lookup_word), .lookup_word_valid (copy``_lookup_word_valid), \
        .commit_start (commit_start), .commit_word (commit_word), \
        .commit_done (copy``_commit_done), .commit_written (copy``_commit_written), \
        .table_read_start (table_read_start), .table_write_start (table_write_start), \
        .table_clear_start (table_clear_start), .table_index (table_index), .table_window (table_window), \
        .window_parity (window_parity), .table_done (copy``_table_done), \
        .table_read_valid (copy``_table_read_valid), .read_word (copy``_read_word), \
        .cal_busy (cal_busy), .cal_index (cal_index), .cal_read_start (cal_read_start), \
        .cal_read_done (copy``_cal_read_done), .stored_word (copy``_stored_word), \
        .cal_cancelled (copy``_cal_cancelled), .parity_fail (copy``_parity_fail), \
        .parity_fail_kind (copy``_parity_fail_kind), .parity_fail_index (copy``_parity_fail_index), \
        .tracked_address (tracked_address), .initial_word (initial_word), .other_word (other_word) \
    );

    `TABLE_UNIT(one_macro)
    `TABLE_UNIT(two_macros)

    always @* begin
        assert (one_macro_lookup_word == two_macros_lookup_word);
        assert (one_macro_lookup_word_valid == two_macros_lookup_word_valid);
        assert (one_macro_commit_done == two_macros_commit_done);
        assert (one_macro_commit_written == two_macros_commit_written);
        assert (one_macro_table_done == two_macros_table_done);
        assert (one_macro_table_read_valid == two_macros_table_read_valid);
        assert (one_macro_read_word == two_macros_read_word);
        assert (one_macro_cal_read_done == two_macros_cal_read_done);
        assert (one_macro_stored_word == two_macros_stored_word);
        assert (one_macro_cal_cancelled == two_macros_cal_cancelled);
        assert (one_macro_parity_fail == two_macros_parity_fail);
        assert (one_macro_parity_fail_kind == two_macros_parity_fail_kind);
        assert (one_macro_parity_fail_index == two_macros_parity_fail_index);
    end
endmodule
