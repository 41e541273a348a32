// Stores one window of each stream in its capture macros and streams the
// stored windows back during a pass. Writes pack four cycles of samples into
// a 64-bit word and sixteen cycles of decisions into a 32-bit word, with the
// decisions taken det_latency cycles after their main samples. Reads follow
// one cycle counter from pass_start: main and decision words arrive just
// before the cycle that needs them, and each side stream keeps a two-word
// window that moves on whenever its sample position wraps.
module atic_capture #(
    parameter TAPS = 10
) (
    input          clk,
    input          rst,
    input          scan_en,

    // West pins
    input  [7:0]   fe_sample0,
    input  [7:0]   fe_sample1,
    input  [1:0]   fe_track,
    input          fe_sync,
    input          fe_valid,
    input  [1:0]   det_decision,
    input          det_valid,

    // Capture control
    input  [2:0]   arm,
    input  [6:0]   det_latency,
    output [2:0]   armed,
    output [2:0]   complete,
    output         capture_done,
    output         decision_missing,

    // Pass read streams
    input          pass_start,
    input  [5:0]   offset_upper,
    input  [5:0]   offset_lower,
    output [63:0]  main_word,
    output [31:0]  decision_word,
    output [127:0] upper_window,
    output [127:0] lower_window,
    output [3:0]   main_position,
    output [2:0]   upper_position,
    output [2:0]   lower_position,
    output         main_valid,
    output         main_last
);

    localparam HALF = TAPS / 2;
    localparam integer MAIN_START = -3 - HALF;

    // Port registers
    reg [7:0] sample0_in;
    reg [7:0] sample1_in;
    reg [1:0] track_in;
    reg       sync_in;
    reg       valid_in;
    reg [1:0] decision_in;
    reg       decision_valid_in;

    always @(posedge clk) begin
        sample0_in <= fe_sample0;
        sample1_in <= fe_sample1;
        track_in <= fe_track;
        sync_in <= fe_sync;
        decision_in <= det_decision;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_in <= 1'b0;
            decision_valid_in <= 1'b0;
        end else begin
            valid_in <= fe_valid;
            decision_valid_in <= det_valid;
        end
    end

    // Sample windows, one per stream; the stream index is its track tag
    wire         main_store;
    wire         decision_final;
    wire [2:0]   waiting;
    wire [2:0]   active;
    wire [2:0]   done;
    wire [191:0] write_data;
    wire [29:0]  write_word;
    wire [2:0]   write_pending;
    wire [2:0]   finishing;

    genvar stream;
    generate
        for (stream = 0; stream < 3; stream = stream + 1) begin : window
            reg        stream_waiting;
            reg        stream_capturing;
            reg        stream_active;
            reg        stream_complete;
            reg [11:0] cycle;
            reg [63:0] pack;
            reg [9:0]  word;
            reg        pending;
            reg        last;

            wire track_match = valid_in & (track_in == stream);
            wire opens = stream_waiting & track_match & sync_in;
            wire stores = opens | (stream_capturing & track_match);

            // Main completes with its last decision word, a side with its last sample word
            wire finishes = (stream == 0) ? decision_final : pending & last;

            always @(posedge clk) begin
                if (rst) begin
                    stream_waiting <= 1'b0;
                    stream_capturing <= 1'b0;
                    stream_active <= 1'b0;
                    stream_complete <= 1'b0;
                    cycle <= 12'd0;
                    pending <= 1'b0;
                    last <= 1'b0;
                end else if (arm[stream]) begin
                    stream_waiting <= 1'b1;
                    stream_capturing <= 1'b0;
                    stream_active <= 1'b0;
                    stream_complete <= 1'b0;
                    cycle <= 12'd0;
                    pending <= 1'b0;
                    last <= 1'b0;
                end else begin
                    if (opens) begin
                        stream_waiting <= 1'b0;
                        stream_active <= 1'b1;
                    end
                    if (stores) begin
                        cycle <= cycle + 12'd1;
                    end
                    stream_capturing <= (opens | stream_capturing) & ~(stores & (cycle == 12'd4095));
                    pending <= stores & (cycle[1:0] == 2'd3);
                    last <= stores & (cycle == 12'd4095);
                    if (finishes) begin
                        stream_active <= 1'b0;
                        stream_complete <= 1'b1;
                    end
                end
            end

            // Earlier cycles move down, so cycle 4w + i ends in bits 16i+15:16i
            always @(posedge clk) begin
                if (stores) begin
                    pack <= {sample1_in, sample0_in, pack[63:16]};
                    word <= cycle[11:2];
                end
            end

            if (stream == 0) begin : main_strobe
                assign main_store = stores;
            end
            assign waiting[stream] = stream_waiting;
            assign active[stream] = stream_active;
            assign done[stream] = stream_complete;
            assign write_data[stream*64 +: 64] = pack;
            assign write_word[stream*10 +: 10] = word;
            assign write_pending[stream] = pending;
            assign finishing[stream] = finishes;
        end
    endgenerate

    // Decisions, det_latency cycles after the main store strobe
    reg  [126:0] strobe_delay;
    wire [127:0] strobes = {strobe_delay, main_store};
    wire         decision_store = strobes[det_latency];

    reg  [11:0]  decision_cycle;
    reg  [31:0]  decision_pack;
    reg  [7:0]   decision_write_word;
    reg          decision_pending;
    reg          decision_last;
    reg          missing;

    always @(posedge clk) begin
        if (rst | arm[0]) begin
            strobe_delay <= 127'd0;
            decision_cycle <= 12'd0;
            decision_pending <= 1'b0;
            decision_last <= 1'b0;
        end else begin
            strobe_delay <= strobes[126:0];
            if (decision_store) begin
                decision_cycle <= decision_cycle + 12'd1;
            end
            decision_pending <= decision_store & (decision_cycle[3:0] == 4'd15);
            decision_last <= decision_store & (decision_cycle == 12'd4095);
        end
    end

    always @(posedge clk) begin
        if (decision_store) begin
            decision_pack <= {decision_in, decision_pack[31:2]};
            decision_write_word <= decision_cycle[11:4];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            missing <= 1'b0;
        end else begin
            missing <= decision_store & ~decision_valid_in & ~arm[0];
        end
    end

    assign decision_missing = missing;

    assign decision_final = decision_pending & decision_last;

    // Completion
    reg completed;

    always @(posedge clk) begin
        if (rst) begin
            completed <= 1'b0;
        end else begin
            completed <= |(finishing & ~arm);
        end
    end

    assign armed = waiting | active;
    assign complete = done;
    assign capture_done = completed;

    // Pass sequence: main cycle n runs from -3 - HALF at the first cycle after
    // pass_start, so that the side streams lead the main stream by HALF cycles.
    reg               reading;
    reg               prefetch;
    reg signed [13:0] main_cycle;

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            prefetch <= 1'b0;
            main_cycle <= 14'sd0;
        end else begin
            prefetch <= pass_start;
            if (pass_start) begin
                reading <= 1'b1;
                main_cycle <= MAIN_START[13:0];
            end else if (reading) begin
                reading <= main_cycle != 14'sd4095;
                main_cycle <= main_cycle + 14'sd1;
            end
        end
    end

    assign main_valid = reading & ~main_cycle[13];
    assign main_last = reading & (main_cycle == 14'sd4095);
    assign main_position = main_cycle[3:0];

    // Main and decision reads: word w is read when n = 4w - 3 (16w - 3 for
    // decisions) and is in its output register from n = 4w on.
    wire from_start = main_cycle >= -14'sd3;

    reg [10:0] main_read_word;
    reg        main_read;
    reg [8:0]  decision_read_word;
    reg        decision_read;

    always @(posedge clk) begin
        if (rst) begin
            main_read_word <= 11'd0;
            main_read <= 1'b0;
            decision_read_word <= 9'd0;
            decision_read <= 1'b0;
        end else begin
            main_read <= reading & from_start & (main_cycle[1:0] == 2'b01) & ~main_read_word[10];
            decision_read <= reading & from_start & (main_cycle[3:0] == 4'b1101) & ~decision_read_word[8];
            if (pass_start) begin
                main_read_word <= 11'd0;
                decision_read_word <= 9'd0;
            end else begin
                if (main_read) begin
                    main_read_word <= main_read_word + 11'd1;
                end
                if (decision_read) begin
                    decision_read_word <= decision_read_word + 9'd1;
                end
            end
        end
    end

    // Side reads: words W0 and W0 + 1 are fetched first, then the next word
    // two cycles before each wrap of the sample position. Words outside the
    // window are not read and return zero.
    wire signed [6:0] upper_base = {offset_upper[5], offset_upper} - HALF[6:0];
    wire signed [6:0] lower_base = {offset_lower[5], offset_lower} - HALF[6:0];

    reg signed [11:0] upper_read_word;
    reg signed [11:0] lower_read_word;
    reg               upper_read;
    reg               lower_read;
    reg [2:0]         upper_sample;
    reg [2:0]         lower_sample;

    always @(posedge clk) begin
        if (rst) begin
            upper_read_word <= 12'sd0;
            lower_read_word <= 12'sd0;
            upper_read <= 1'b0;
            lower_read <= 1'b0;
            upper_sample <= 3'd0;
            lower_sample <= 3'd0;
        end else if (pass_start) begin
            upper_read_word <= {{8{upper_base[6]}}, upper_base[6:3]};
            lower_read_word <= {{8{lower_base[6]}}, lower_base[6:3]};
            upper_read <= 1'b1;
            lower_read <= 1'b1;
            upper_sample <= upper_base[2:0] + 3'd2;
            lower_sample <= lower_base[2:0] + 3'd2;
        end else begin
            upper_read <= reading & (prefetch | (upper_sample[2:1] == 2'b01));
            lower_read <= reading & (prefetch | (lower_sample[2:1] == 2'b01));
            if (upper_read) begin
                upper_read_word <= upper_read_word + 12'sd1;
            end
            if (lower_read) begin
                lower_read_word <= lower_read_word + 12'sd1;
            end
            upper_sample <= upper_sample + 3'd2;
            lower_sample <= lower_sample + 3'd2;
        end
    end

    assign upper_position = upper_sample;
    assign lower_position = lower_sample;

    // Macro enables: a pending write wins, though a pass never meets a capture
    wire upper_in_window = upper_read_word[11:10] == 2'b00;
    wire lower_in_window = lower_read_word[11:10] == 2'b00;

    wire [3:0] main_read_enable = main_read ? (4'b0001 << main_read_word[9:8]) : 4'b0000;
    wire [3:0] upper_read_enable = (upper_read & upper_in_window) ? (4'b0001 << upper_read_word[9:8]) : 4'b0000;
    wire [3:0] lower_read_enable = (lower_read & lower_in_window) ? (4'b0001 << lower_read_word[9:8]) : 4'b0000;

    wire [3:0] main_write_enable = write_pending[0] ? (4'b0001 << write_word[8 +: 2]) : 4'b0000;
    wire [3:0] upper_write_enable = write_pending[1] ? (4'b0001 << write_word[18 +: 2]) : 4'b0000;
    wire [3:0] lower_write_enable = write_pending[2] ? (4'b0001 << write_word[28 +: 2]) : 4'b0000;

    wire [3:0] main_enable = main_write_enable | main_read_enable;
    wire [3:0] upper_enable = upper_write_enable | upper_read_enable;
    wire [3:0] lower_enable = lower_write_enable | lower_read_enable;
    wire       decision_enable = decision_pending | decision_read;

    wire [7:0] main_address = write_pending[0] ? write_word[0 +: 8] : main_read_word[7:0];
    wire [7:0] upper_address = write_pending[1] ? write_word[10 +: 8] : upper_read_word[7:0];
    wire [7:0] lower_address = write_pending[2] ? write_word[20 +: 8] : lower_read_word[7:0];
    wire [7:0] decision_address = decision_pending ? decision_write_word : decision_read_word[7:0];

    // Capture macros
    wire [63:0] main_data_0;
    wire [63:0] main_data_1;
    wire [63:0] main_data_2;
    wire [63:0] main_data_3;
    wire [63:0] upper_data_0;
    wire [63:0] upper_data_1;
    wire [63:0] upper_data_2;
    wire [63:0] upper_data_3;
    wire [63:0] lower_data_0;
    wire [63:0] lower_data_1;
    wire [63:0] lower_data_2;
    wire [63:0] lower_data_3;
    wire [31:0] decision_data;

    atic_sram_256x64 u_ram_main_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (main_enable[0]),
        .write_enable (write_pending[0]),
        .address      (main_address),
        .write_data   (write_data[0 +: 64]),
        .read_data    (main_data_0)
    );

    atic_sram_256x64 u_ram_main_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (main_enable[1]),
        .write_enable (write_pending[0]),
        .address      (main_address),
        .write_data   (write_data[0 +: 64]),
        .read_data    (main_data_1)
    );

    atic_sram_256x64 u_ram_main_2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (main_enable[2]),
        .write_enable (write_pending[0]),
        .address      (main_address),
        .write_data   (write_data[0 +: 64]),
        .read_data    (main_data_2)
    );

    atic_sram_256x64 u_ram_main_3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (main_enable[3]),
        .write_enable (write_pending[0]),
        .address      (main_address),
        .write_data   (write_data[0 +: 64]),
        .read_data    (main_data_3)
    );

    atic_sram_256x64 u_ram_upper_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (upper_enable[0]),
        .write_enable (write_pending[1]),
        .address      (upper_address),
        .write_data   (write_data[64 +: 64]),
        .read_data    (upper_data_0)
    );

    atic_sram_256x64 u_ram_upper_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (upper_enable[1]),
        .write_enable (write_pending[1]),
        .address      (upper_address),
        .write_data   (write_data[64 +: 64]),
        .read_data    (upper_data_1)
    );

    atic_sram_256x64 u_ram_upper_2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (upper_enable[2]),
        .write_enable (write_pending[1]),
        .address      (upper_address),
        .write_data   (write_data[64 +: 64]),
        .read_data    (upper_data_2)
    );

    atic_sram_256x64 u_ram_upper_3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (upper_enable[3]),
        .write_enable (write_pending[1]),
        .address      (upper_address),
        .write_data   (write_data[64 +: 64]),
        .read_data    (upper_data_3)
    );

    atic_sram_256x64 u_ram_lower_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (lower_enable[0]),
        .write_enable (write_pending[2]),
        .address      (lower_address),
        .write_data   (write_data[128 +: 64]),
        .read_data    (lower_data_0)
    );

    atic_sram_256x64 u_ram_lower_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (lower_enable[1]),
        .write_enable (write_pending[2]),
        .address      (lower_address),
        .write_data   (write_data[128 +: 64]),
        .read_data    (lower_data_1)
    );

    atic_sram_256x64 u_ram_lower_2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (lower_enable[2]),
        .write_enable (write_pending[2]),
        .address      (lower_address),
        .write_data   (write_data[128 +: 64]),
        .read_data    (lower_data_2)
    );

    atic_sram_256x64 u_ram_lower_3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (lower_enable[3]),
        .write_enable (write_pending[2]),
        .address      (lower_address),
        .write_data   (write_data[128 +: 64]),
        .read_data    (lower_data_3)
    );

    atic_sram_256x32 u_ram_decision (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (decision_enable),
        .write_enable (decision_pending),
        .address      (decision_address),
        .write_data   (decision_pack),
        .read_data    (decision_data)
    );

    // Read registers beside each macro group. The macro output is taken only
    // in the cycle after its read; an unread word (outside the window) is zero.
    reg [3:0]  main_select;
    reg [3:0]  upper_select;
    reg [3:0]  lower_select;
    reg        main_return;
    reg        upper_return;
    reg        lower_return;
    reg        decision_return;

    always @(posedge clk) begin
        main_select <= main_read_enable;
        upper_select <= upper_read_enable;
        lower_select <= lower_read_enable;
    end

    always @(posedge clk) begin
        if (rst) begin
            main_return <= 1'b0;
            upper_return <= 1'b0;
            lower_return <= 1'b0;
            decision_return <= 1'b0;
        end else begin
            main_return <= main_read;
            upper_return <= upper_read;
            lower_return <= lower_read;
            decision_return <= decision_read;
        end
    end

    wire [63:0] main_read_data = (main_data_0 & {64{main_select[0]}}) | (main_data_1 & {64{main_select[1]}}) | (main_data_2 & {64{main_select[2]}}) | (main_data_3 & {64{main_select[3]}});
    wire [63:0] upper_read_data = (upper_data_0 & {64{upper_select[0]}}) | (upper_data_1 & {64{upper_select[1]}}) | (upper_data_2 & {64{upper_select[2]}}) | (upper_data_3 & {64{upper_select[3]}});
    wire [63:0] lower_read_data = (lower_data_0 & {64{lower_select[0]}}) | (lower_data_1 & {64{lower_select[1]}}) | (lower_data_2 & {64{lower_select[2]}}) | (lower_data_3 & {64{lower_select[3]}});

    reg [63:0] main_register;
    reg [31:0] decision_register;
    reg [63:0] upper_high;
    reg [63:0] upper_low;
    reg [63:0] lower_high;
    reg [63:0] lower_low;

    always @(posedge clk) begin
        if (main_return) begin
            main_register <= main_read_data;
        end
        if (decision_return) begin
            decision_register <= decision_data;
        end
        if (upper_return) begin
            upper_high <= upper_read_data;
            upper_low <= upper_high;
        end
        if (lower_return) begin
            lower_high <= lower_read_data;
            lower_low <= lower_high;
        end
    end

    assign main_word = main_register;
    assign decision_word = decision_register;
    assign upper_window = {upper_high, upper_low};
    assign lower_window = {lower_high, lower_low};

endmodule
