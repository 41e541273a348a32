// Tap table: two 256x128 macros used as one single-port 256-bit memory.
// Every cycle the port goes to the highest request of lookup read, commit
// write, table clear, AXI table access and calibration read. A lookup always
// takes the port one edge after its index is registered, so its latency is a
// fixed four cycles, and the other requests hold a pending flag until served.
// Every write stores even parity in bit 255, and every read is checked.
module atic_tap_table (
    input          clk,
    input          rst,
    input          scan_en,

    // Lookup port
    input  [7:0]   lookup_index,
    input          lookup_valid,
    output [255:0] lookup_word,
    output         lookup_word_valid,

    // Commit of a calibration
    input          commit_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [255:0] commit_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output         commit_done,
    output         commit_written,

    // AXI table commands
    input          table_read_start,
    input          table_write_start,
    input          table_clear_start,
    input  [7:0]   table_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [255:0] table_window,
    /* verilator lint_on UNUSEDSIGNAL */
    input          window_parity,
    output         table_done,
    output         table_read_valid,
    output [255:0] read_word,

    // Calibration read and cancel
    input          cal_busy,
    input  [7:0]   cal_index,
    input          cal_read_start,
    output         cal_read_done,
    output [255:0] stored_word,
    output         cal_cancelled,

    // Parity check of every read
    output         parity_fail,
    output [1:0]   parity_fail_kind,
    output [7:0]   parity_fail_index
);

    reg  [7:0]   lookup_index_q;
    reg          lookup_index_valid;
    reg          lookup_read_valid;
    reg          lookup_data_valid;
    reg  [255:0] lookup_word_q;
    reg          lookup_word_valid_q;

    reg          commit_pending;
    reg          clear_active;
    reg  [7:0]   clear_address;
    reg          axi_read_pending;
    reg          axi_write_pending;
    reg          cal_read_pending;

    reg          axi_read_issued;
    reg          cal_read_issued;
    reg  [255:0] read_word_q;
    reg  [255:0] stored_word_q;
    reg          commit_done_q;
    reg          commit_written_q;
    reg          table_done_q;
    reg          table_read_valid_q;
    reg          cal_read_done_q;
    reg          cal_cancelled_q;

    reg          commit_parity;
    reg  [7:0]   read_index;
    reg  [1:0]   check_kind;
    reg  [7:0]   check_index;
    reg  [15:0]  partial_parity;
    reg  [1:0]   partial_kind;
    reg  [7:0]   partial_index;
    reg          parity_fail_q;
    reg  [1:0]   parity_fail_kind_q;
    reg  [7:0]   parity_fail_index_q;
    integer      group;

    // Lookup index register beside the east pins
    always @(posedge clk) begin
        lookup_index_q <= lookup_index;
    end

    always @(posedge clk) begin
        if (rst) begin
            lookup_index_valid <= 1'b0;
        end else begin
            lookup_index_valid <= lookup_valid;
        end
    end

    // Requests, a start pulse counting as pending
    wire commit_request = commit_start | commit_pending;
    wire clear_request = table_clear_start | clear_active;
    wire axi_read_request = table_read_start | axi_read_pending;
    wire axi_write_request = table_write_start | axi_write_pending;
    wire cal_read_request = cal_read_start | cal_read_pending;

    // Port priority
    wire lookup_grant = lookup_index_valid;
    wire commit_grant = commit_request & ~lookup_grant;
    wire clear_grant = clear_request & ~lookup_grant & ~commit_request;
    wire axi_turn = ~lookup_grant & ~commit_request & ~clear_request;
    wire axi_read_grant = axi_read_request & axi_turn;
    wire axi_write_grant = axi_write_request & axi_turn;
    wire cal_read_grant = cal_read_request & axi_turn & ~axi_read_request & ~axi_write_request;
    wire clear_last = clear_grant & (&clear_address);

    // A cancelled commit still takes its slot but leaves the macros idle
    wire commit_write = commit_grant & ~cal_cancelled_q;

    // Macro pins
    wire         write_access = commit_write | clear_grant | axi_write_grant;
    wire         read_access = lookup_grant | axi_read_grant | cal_read_grant;
    wire         ram_enable = (write_access | read_access) & ~rst;
    wire         ram_write = write_access;
    wire         use_cal_index = commit_request | cal_read_grant;
    wire [7:0]   ram_address = lookup_grant ? lookup_index_q :
                               use_cal_index ? cal_index :
                               clear_request ? clear_address :
                               table_index;
    wire         use_window = ~commit_request & ~clear_request;
    wire [255:0] ram_write_data = ({256{commit_request}} & {commit_parity, commit_word[254:0]}) |
                                  ({256{use_window}} & {window_parity, table_window[254:0]});
    wire [255:0] ram_read_data;

    atic_sram_256x128 u_ram_table_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data[127:0]),
        .read_data    (ram_read_data[127:0])
    );

    atic_sram_256x128 u_ram_table_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data[255:128]),
        .read_data    (ram_read_data[255:128])
    );

    // The candidate does not change from its last update to the commit, so
    // its parity is taken every cycle and is current when the commit is granted.
    always @(posedge clk) begin
        commit_parity <= ^commit_word[254:0];
    end

    // Pending requests
    always @(posedge clk) begin
        if (rst) begin
            commit_pending <= 1'b0;
            clear_active <= 1'b0;
            clear_address <= 8'd0;
            axi_read_pending <= 1'b0;
            axi_write_pending <= 1'b0;
            cal_read_pending <= 1'b0;
        end else begin
            commit_pending <= commit_request & ~commit_grant;
            clear_active <= clear_request & ~clear_last;
            if (clear_grant) begin
                clear_address <= clear_address + 8'd1;
            end
            axi_read_pending <= axi_read_request & ~axi_read_grant;
            axi_write_pending <= axi_write_request & ~axi_write_grant;
            cal_read_pending <= cal_read_request & ~cal_read_grant;
        end
    end

    // Which read the macros answer after this edge
    always @(posedge clk) begin
        if (rst) begin
            lookup_read_valid <= 1'b0;
            axi_read_issued <= 1'b0;
            cal_read_issued <= 1'b0;
        end else begin
            lookup_read_valid <= lookup_grant;
            axi_read_issued <= axi_read_grant;
            cal_read_issued <= cal_read_grant;
        end
    end

    // Read register beside the macros, loaded only after a read edge.
    // Calibration reads load it too, for the parity check. Its lookup and
    // window loads take it only in the cycle after their own read.
    always @(posedge clk) begin
        if (lookup_read_valid | axi_read_issued | cal_read_issued) begin
            read_word_q <= ram_read_data;
        end
    end

    // Stored word of the calibrated index, held for both tap loads
    always @(posedge clk) begin
        if (cal_read_issued) begin
            stored_word_q <= ram_read_data;
        end
    end

    // Lookup output register beside the east pins
    always @(posedge clk) begin
        if (rst) begin
            lookup_data_valid <= 1'b0;
            lookup_word_valid_q <= 1'b0;
            lookup_word_q <= 256'd0;
        end else begin
            lookup_data_valid <= lookup_read_valid;
            lookup_word_valid_q <= lookup_data_valid;
            lookup_word_q <= {256{lookup_data_valid}} & read_word_q;
        end
    end

    // Completions
    always @(posedge clk) begin
        if (rst) begin
            commit_done_q <= 1'b0;
            commit_written_q <= 1'b0;
            table_done_q <= 1'b0;
            table_read_valid_q <= 1'b0;
            cal_read_done_q <= 1'b0;
        end else begin
            commit_done_q <= commit_grant;
            if (commit_grant) begin
                commit_written_q <= ~cal_cancelled_q;
            end
            table_done_q <= axi_write_grant | clear_last | axi_read_issued;
            table_read_valid_q <= axi_read_issued;
            cal_read_done_q <= cal_read_issued;
        end
    end

    // Parity check: kind 1 lookup, 2 AXI read, 3 calibration read, 0 none
    always @(posedge clk) begin
        read_index <= ram_address;
    end

    always @(posedge clk) begin
        if (rst) begin
            check_kind <= 2'd0;
            partial_kind <= 2'd0;
            parity_fail_q <= 1'b0;
            parity_fail_kind_q <= 2'd0;
        end else begin
            check_kind <= {axi_read_issued | cal_read_issued, lookup_read_valid | cal_read_issued};
            partial_kind <= check_kind;
            parity_fail_q <= (partial_kind != 2'd0) & (^partial_parity);
            parity_fail_kind_q <= partial_kind;
        end
    end

    always @(posedge clk) begin
        check_index <= read_index;
        partial_index <= check_index;
        parity_fail_index_q <= partial_index;
    end

    // Partial parities west of the read register
    always @(posedge clk) begin
        for (group = 0; group < 16; group = group + 1) begin
            partial_parity[group] <= ^read_word_q[16*group +: 16];
        end
    end

    // An AXI write to the calibrated index before the commit cancels it
    always @(posedge clk) begin
        if (rst | ~cal_busy) begin
            cal_cancelled_q <= 1'b0;
        end else if (axi_write_grant & (table_index == cal_index)) begin
            cal_cancelled_q <= 1'b1;
        end
    end

    assign lookup_word = lookup_word_q;
    assign lookup_word_valid = lookup_word_valid_q;
    assign commit_done = commit_done_q;
    assign commit_written = commit_written_q;
    assign table_done = table_done_q;
    assign table_read_valid = table_read_valid_q;
    assign read_word = read_word_q;
    assign cal_read_done = cal_read_done_q;
    assign stored_word = stored_word_q;
    assign cal_cancelled = cal_cancelled_q;
    assign parity_fail = parity_fail_q;
    assign parity_fail_kind = parity_fail_kind_q;
    assign parity_fail_index = parity_fail_index_q;

endmodule
