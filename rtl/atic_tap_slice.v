module atic_tap_slice (
    input         clk,
    input         rst,

    input  [9:0]  upper_tap,
    input  [9:0]  lower_tap,

    // Delay-line samples for the filter
    input  [7:0]  upper_sample0,
    input  [7:0]  upper_sample1,
    input  [7:0]  lower_sample0,
    input  [7:0]  lower_sample1,

    // Delay-line samples that meet the error
    input  [7:0]  upper_delayed0,
    input  [7:0]  upper_delayed1,
    input  [7:0]  lower_delayed0,
    input  [7:0]  lower_delayed1,

    input  [19:0] error_pair,
    input         error_valid,
    input         error_first,

    output [71:0] filter_products,
    output [31:0] correlation_upper,
    output [31:0] correlation_lower
);

endmodule
