// Side delay lines and one tap slice per tap index. Each line shifts one
// pair of samples a cycle behind the head pair that the aligner selects, and
// reaches back far enough that the correlators see the samples that an error
// belongs to when that error arrives, ERROR_LATENCY cycles after the filter
// products were taken.
module atic_correlator_array #(
    parameter TAPS = 10
) (
    input                            clk,
    input                            rst,

    input  [15:0]                    upper_pair,
    input  [15:0]                    lower_pair,
    input  [TAPS*10-1:0]             taps_upper,
    input  [TAPS*10-1:0]             taps_lower,

    input  [((TAPS+1)/2)*20-1:0]     error_broadcast,
    input  [(TAPS+1)/2-1:0]          broadcast_valid,
    input  [(TAPS+1)/2-1:0]          broadcast_first,
    input                            broadcast_last,

    output [TAPS*72-1:0]             filter_products,
    output [TAPS*32-1:0]             correlation_upper,
    output [TAPS*32-1:0]             correlation_lower,
    output                           correlation_done
);

    localparam HALF = TAPS / 2;

    // Cycles from the filter products to the broadcast error: products,
    // two sum stages, error, broadcast
    localparam ERROR_LATENCY = 5;

    localparam STAGES = HALF + ERROR_LATENCY;

    // Delay lines, one pair a stage; age 0 is the aligner's head register
    reg  [STAGES*16-1:0]     upper_line;
    reg  [STAGES*16-1:0]     lower_line;

    always @(posedge clk) begin
        upper_line <= {upper_line[(STAGES-1)*16-1:0], upper_pair};
        lower_line <= {lower_line[(STAGES-1)*16-1:0], lower_pair};
    end

    // With an even TAPS the later head sample is only used once it has shifted
    /* verilator lint_off UNUSEDSIGNAL */
    wire [(STAGES+1)*16-1:0] upper_samples = {upper_line, upper_pair};
    wire [(STAGES+1)*16-1:0] lower_samples = {lower_line, lower_pair};
    /* verilator lint_on UNUSEDSIGNAL */

    // Slices
    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : slice
            // Sample m of the line (m = j for the first sample of a cycle)
            // lies at age HALF - m/2, in the lower byte when m is even.
            localparam FILTER0 = (HALF - j / 2) * 16 + (j % 2) * 8;
            localparam FILTER1 = (HALF - (j + 1) / 2) * 16 + ((j + 1) % 2) * 8;
            localparam DELAYED0 = FILTER0 + ERROR_LATENCY * 16;
            localparam DELAYED1 = FILTER1 + ERROR_LATENCY * 16;

            atic_tap_slice u_slice (
                .clk               (clk),
                .rst               (rst),
                .upper_tap         (taps_upper[j*10 +: 10]),
                .lower_tap         (taps_lower[j*10 +: 10]),
                .upper_sample0     (upper_samples[FILTER0 +: 8]),
                .upper_sample1     (upper_samples[FILTER1 +: 8]),
                .lower_sample0     (lower_samples[FILTER0 +: 8]),
                .lower_sample1     (lower_samples[FILTER1 +: 8]),
                .upper_delayed0    (upper_samples[DELAYED0 +: 8]),
                .upper_delayed1    (upper_samples[DELAYED1 +: 8]),
                .lower_delayed0    (lower_samples[DELAYED0 +: 8]),
                .lower_delayed1    (lower_samples[DELAYED1 +: 8]),
                .error_pair        (error_broadcast[(j/2)*20 +: 20]),
                .error_valid       (broadcast_valid[j/2]),
                .error_first       (broadcast_first[j/2]),
                .filter_products   (filter_products[j*72 +: 72]),
                .correlation_upper (correlation_upper[j*32 +: 32]),
                .correlation_lower (correlation_lower[j*32 +: 32])
            );
        end
    endgenerate

    // End of the last accumulate
    reg last_product;
    reg last_sum;

    always @(posedge clk) begin
        if (rst) begin
            last_product <= 1'b0;
            last_sum <= 1'b0;
        end else begin
            last_product <= broadcast_last;
            last_sum <= last_product;
        end
    end

    assign correlation_done = last_sum;

endmodule
