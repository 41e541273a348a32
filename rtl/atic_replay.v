// Slices the error of every sample, counts the samples where the slicer
// disagrees with the stored decision, and keeps the counts of the baseline
// and replay passes. It also assembles the candidate tap word from the
// current taps and the offsets of the last pass.
module atic_replay #(
    parameter TAPS = 10
) (
    input                 clk,
    input                 rst,

    input                 pass_start,
    input  [1:0]          pass_kind,
    input  [5:0]          offset_upper,
    input  [5:0]          offset_lower,
    input  [7:0]          g0,

    input  [19:0]         error_pair,
    input  [1:0]          error_decisions,
    input                 error_valid,
    input                 error_last,

    input  [TAPS*10-1:0]  taps_upper,
    input  [TAPS*10-1:0]  taps_lower,

    output [13:0]         pass_count,
    output [13:0]         base_count,
    output [13:0]         replay_count,
    output                better,
    output [255:0]        candidate_word
);

    localparam FIRST_SLOT = 6 - TAPS / 2;
    localparam [1:0] PASS_BASELINE = 2'd0;
    localparam [1:0] PASS_REPLAY = 2'd2;

    // Slicer: z = e + g0 a decides +1 when z >= 0
    wire signed [10:0] g0_value = {{3{g0[7]}}, g0};
    wire signed [10:0] error0 = {error_pair[9], error_pair[9:0]};
    wire signed [10:0] error1 = {error_pair[19], error_pair[19:10]};
    wire signed [10:0] threshold0 = error_decisions[0] ? -g0_value : g0_value;
    wire signed [10:0] threshold1 = error_decisions[1] ? -g0_value : g0_value;
    wire negative0 = error0 < threshold0;
    wire negative1 = error1 < threshold1;

    // A disagreement is a non-negative z against a = -1, or a negative z against a = +1
    wire disagree0 = negative0 == error_decisions[0];
    wire disagree1 = negative1 == error_decisions[1];

    reg [1:0] disagreements;
    reg       slice_valid;
    reg       slice_last;

    always @(posedge clk) begin
        if (rst) begin
            disagreements <= 2'b00;
            slice_valid <= 1'b0;
            slice_last <= 1'b0;
        end else begin
            disagreements <= {disagree1, disagree0};
            slice_valid <= error_valid;
            slice_last <= error_last;
        end
    end

    // Count of the pass
    reg [13:0] count;
    reg        count_done;

    always @(posedge clk) begin
        if (rst) begin
            count <= 14'd0;
            count_done <= 1'b0;
        end else begin
            count_done <= slice_valid & slice_last;
            if (pass_start) begin
                count <= 14'd0;
            end else if (slice_valid) begin
                count <= count + {13'd0, disagreements[0]} + {13'd0, disagreements[1]};
            end
        end
    end

    assign pass_count = count;

    // Counts of the baseline and replay passes
    reg [13:0] base_value;
    reg [13:0] replay_value;

    always @(posedge clk) begin
        if (rst) begin
            base_value <= 14'd0;
            replay_value <= 14'd0;
        end else if (count_done) begin
            if (pass_kind == PASS_BASELINE) begin
                base_value <= count;
            end
            if (pass_kind == PASS_REPLAY) begin
                replay_value <= count;
            end
        end
    end

    assign base_count = base_value;
    assign replay_count = replay_value;
    assign better = replay_value < base_value;

    // Offsets of the last pass
    reg [5:0] pass_offset_upper;
    reg [5:0] pass_offset_lower;

    always @(posedge clk) begin
        if (rst) begin
            pass_offset_upper <= 6'd0;
            pass_offset_lower <= 6'd0;
        end else if (pass_start) begin
            pass_offset_upper <= offset_upper;
            pass_offset_lower <= offset_lower;
        end
    end

    // Candidate word: tap slots, offsets, valid bit, spares zero
    wire [119:0] upper_slots;
    wire [119:0] lower_slots;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : word_slot
            if (slot >= FIRST_SLOT && slot < FIRST_SLOT + TAPS) begin : used
                assign upper_slots[slot*10 +: 10] = taps_upper[(slot-FIRST_SLOT)*10 +: 10];
                assign lower_slots[slot*10 +: 10] = taps_lower[(slot-FIRST_SLOT)*10 +: 10];
            end else begin : unused
                assign upper_slots[slot*10 +: 10] = 10'd0;
                assign lower_slots[slot*10 +: 10] = 10'd0;
            end
        end
    endgenerate

    assign candidate_word = {3'b000, 1'b1, pass_offset_lower, pass_offset_upper, lower_slots, upper_slots};

endmodule
