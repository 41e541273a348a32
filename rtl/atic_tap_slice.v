// One tap index j for both side tracks. The slice multiplies its two taps
// with the filter samples of both samples of a cycle and returns the four
// products, and it accumulates the correlation of the broadcast error with
// the delayed side samples that belong to it.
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

    // Filter products
    reg signed [17:0] upper_product0;
    reg signed [17:0] upper_product1;
    reg signed [17:0] lower_product0;
    reg signed [17:0] lower_product1;

    always @(posedge clk) begin
        upper_product0 <= $signed(upper_tap) * $signed(upper_sample0);
        upper_product1 <= $signed(upper_tap) * $signed(upper_sample1);
        lower_product0 <= $signed(lower_tap) * $signed(lower_sample0);
        lower_product1 <= $signed(lower_tap) * $signed(lower_sample1);
    end

    assign filter_products = {lower_product1, upper_product1, lower_product0, upper_product0};

    // Correlator products
    wire signed [9:0] error0 = error_pair[9:0];
    wire signed [9:0] error1 = error_pair[19:10];

    reg signed [17:0] upper_correlation0;
    reg signed [17:0] upper_correlation1;
    reg signed [17:0] lower_correlation0;
    reg signed [17:0] lower_correlation1;
    reg               product_valid;
    reg               product_first;

    always @(posedge clk) begin
        upper_correlation0 <= error0 * $signed(upper_delayed0);
        upper_correlation1 <= error1 * $signed(upper_delayed1);
        lower_correlation0 <= error0 * $signed(lower_delayed0);
        lower_correlation1 <= error1 * $signed(lower_delayed1);
    end

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_valid <= error_valid;
            product_first <= error_first;
        end
    end

    // Accumulate
    wire signed [31:0] upper_term0 = {{14{upper_correlation0[17]}}, upper_correlation0};
    wire signed [31:0] upper_term1 = {{14{upper_correlation1[17]}}, upper_correlation1};
    wire signed [31:0] lower_term0 = {{14{lower_correlation0[17]}}, lower_correlation0};
    wire signed [31:0] lower_term1 = {{14{lower_correlation1[17]}}, lower_correlation1};

    reg signed [31:0] upper_sum;
    reg signed [31:0] lower_sum;

    wire signed [31:0] upper_base = product_first ? 32'sd0 : upper_sum;
    wire signed [31:0] lower_base = product_first ? 32'sd0 : lower_sum;

    always @(posedge clk) begin
        if (product_valid) begin
            upper_sum <= upper_base + upper_term0 + upper_term1;
            lower_sum <= lower_base + lower_term0 + lower_term1;
        end
    end

    assign correlation_upper = upper_sum;
    assign correlation_lower = lower_sum;

endmodule
