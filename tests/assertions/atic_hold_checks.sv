// Data holds of the correlation sums and the delay lines, bound into atic
module atic_hold_checks #(
    parameter TAPS = 12
) (
    input                           clk,
    input                           rst,
    input                           pass_start,
    input                           pass_done,
    input                           fit_pass,
    input                           stream_reading,
    input                           error_valid,
    input                           error_last,
    input [(TAPS/2+5)*16-1:0]       upper_line,
    input [(TAPS/2+5)*16-1:0]       lower_line
);

    // Slice sums, reached through the hierarchy of the atic that holds this checker
    wire [TAPS*32-1:0] upper_sums;
    wire [TAPS*32-1:0] lower_sums;

    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : slice
            assign upper_sums[j*32 +: 32] = u_correlator_array.slice[j].u_slice.upper_sum;
            assign lower_sums[j*32 +: 32] = u_correlator_array.slice[j].u_slice.lower_sum;
        end
    endgenerate

    // Values in the middle of the cycle before, and what the edge that ended it allowed
    bit                       started = 1'b0;
    bit                       broadcast_seen = 1'b0;
    bit                       product_seen = 1'b0;
    bit                       sums_load = 1'b0;
    bit                       pass_open = 1'b0;
    bit                       line_window = 1'b0;
    bit                       lines_shift = 1'b0;
    bit [TAPS*32-1:0]         upper_sums_previous;
    bit [TAPS*32-1:0]         lower_sums_previous;
    bit [(TAPS/2+5)*16-1:0]   upper_line_previous;
    bit [(TAPS/2+5)*16-1:0]   lower_line_previous;

    integer i;
    always @(negedge clk) begin
        if (started) begin
            for (i = 0; i < TAPS; i = i + 1) begin
                sums_hold: assert (sums_load || (upper_sums[i*32 +: 32] == upper_sums_previous[i*32 +: 32]
                                                 && lower_sums[i*32 +: 32] == lower_sums_previous[i*32 +: 32]))
                    else $error("sums_hold: slice %0d sums %h %h loaded without a product of a fit pass (were %h %h)", i,
                                upper_sums[i*32 +: 32], lower_sums[i*32 +: 32],
                                upper_sums_previous[i*32 +: 32], lower_sums_previous[i*32 +: 32]);
            end
            lines_hold: assert (lines_shift || (upper_line == upper_line_previous && lower_line == lower_line_previous))
                else $error("lines_hold: delay lines shifted outside the window from the first head to the last error");
        end

        // Sums: the correlator products are valid two cycles after the error
        sums_load = product_seen && fit_pass;
        product_seen = !rst && broadcast_seen;
        broadcast_seen = !rst && error_valid;

        // Lines: a pass's first head loads at the end of its first reading cycle, and its last
        // error meets its samples in the cycle after error_last, when the line must stand still
        lines_shift = line_window;
        line_window = !rst && ((stream_reading && (pass_start || pass_open)) || (line_window && !(error_valid && error_last)));
        pass_open = !rst && (pass_start || (pass_open && !pass_done));

        upper_sums_previous = upper_sums;
        lower_sums_previous = lower_sums;
        upper_line_previous = upper_line;
        lower_line_previous = lower_line;
        started = started || rst;
    end

endmodule
