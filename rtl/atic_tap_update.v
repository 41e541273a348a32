// Holds the taps of both sides and applies one block LMS step to all of them
// at the end of a fit pass. The first cycle shifts each correlation by the
// step with half-up rounding and clamps it, the second adds it to its tap
// with saturation. Every pass ends with pass_done two cycles after the last
// accumulate, whether or not the taps change.
module atic_tap_update #(
    parameter TAPS = 10
) (
    input                 clk,
    input                 rst,

    input                 taps_load,
    input                 taps_load_zero,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [255:0]        stored_word,
    /* verilator lint_on UNUSEDSIGNAL */

    input  [1:0]          pass_kind,
    input  [4:0]          step_shift,
    input  [TAPS*32-1:0]  correlation_upper,
    input  [TAPS*32-1:0]  correlation_lower,
    input                 correlation_done,

    output [TAPS*10-1:0]  taps_upper,
    output [TAPS*10-1:0]  taps_lower,
    output                pass_done
);

    // Tap j sits in word slot j + FIRST_SLOT
    localparam FIRST_SLOT = 6 - TAPS / 2;
    localparam [1:0] PASS_FIT = 2'd1;

    // Step sequence
    reg step_shifted;
    reg done;

    always @(posedge clk) begin
        if (rst) begin
            step_shifted <= 1'b0;
            done <= 1'b0;
        end else begin
            step_shifted <= correlation_done;
            done <= step_shifted;
        end
    end

    assign pass_done = done;

    wire apply = step_shifted & (pass_kind == PASS_FIT);

    // One lane per tap, upper side in lanes 0 to TAPS-1
    wire [2*TAPS*32-1:0] correlations = {correlation_lower, correlation_upper};
    wire [2*TAPS*10-1:0] stored_taps = {stored_word[120+FIRST_SLOT*10 +: TAPS*10], stored_word[FIRST_SLOT*10 +: TAPS*10]};
    wire [2*TAPS*10-1:0] taps;

    genvar lane;
    generate
        for (lane = 0; lane < 2 * TAPS; lane = lane + 1) begin : tap
            // Shift 2C right by m: one more right shift after adding 1 gives
            // (C + 2^(m-1)) >> m for m > 0, and C itself for m = 0.
            wire signed [32:0] doubled = {correlations[lane*32 +: 32], 1'b0};
            wire signed [32:0] shifted = doubled >>> step_shift;

            // Clamp to 13 bits; any step that large saturates the tap anyway
            wire in_range = (shifted[32:12] == 21'd0) | (shifted[32:12] == {21{1'b1}});
            wire [12:0] limit = shifted[32] ? 13'h1000 : 13'h0fff;

            reg signed [12:0] step;

            always @(posedge clk) begin
                step <= in_range ? shifted[12:0] : limit;
            end

            // Round and add to the tap; (s + 1) >> 1 is (s >> 1) plus the bit shifted out
            wire signed [12:0] rounded = {step[12], step[12:1]} + {12'd0, step[0]};

            reg signed [9:0] value;

            wire signed [13:0] sum = {{4{value[9]}}, value} + {rounded[12], rounded};
            wire sum_in_range = (sum[13:9] == 5'b00000) | (sum[13:9] == 5'b11111);
            wire [9:0] sum_limit = sum[13] ? 10'h200 : 10'h1ff;

            always @(posedge clk) begin
                if (rst) begin
                    value <= 10'sd0;
                end else if (taps_load) begin
                    value <= taps_load_zero ? 10'sd0 : stored_taps[lane*10 +: 10];
                end else if (apply) begin
                    value <= sum_in_range ? sum[9:0] : sum_limit;
                end
            end

            assign taps[lane*10 +: 10] = value;
        end
    endgenerate

    assign taps_upper = taps[TAPS*10-1:0];
    assign taps_lower = taps[2*TAPS*10-1:TAPS*10];

endmodule
