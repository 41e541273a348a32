// Takes the two samples of each cycle from the read streams, feeds the side
// pairs to the heads of the delay lines, and forms the error of each main
// sample against the target less the cancellation that the slices' filter
// products add up to. The filter products are reduced to a sum and a carry
// vector in one stage and added in the next. The error pair is registered
// once for the slicer and once more for every pair of slices.
module atic_aligner #(
    parameter TAPS = 10
) (
    input                            clk,
    input                            rst,

    // Read streams from capture
    input  [63:0]                    main_word,
    input  [31:0]                    decision_word,
    input  [127:0]                   upper_window,
    input  [127:0]                   lower_window,
    input  [3:0]                     main_position,
    input  [2:0]                     upper_position,
    input  [2:0]                     lower_position,
    input                            main_valid,
    input                            main_last,

    // Target
    input  [7:0]                     g0,
    input  [7:0]                     g1,
    input  [7:0]                     g2,

    // Delay-line heads and filter products
    output [15:0]                    upper_pair,
    output [15:0]                    lower_pair,
    input  [TAPS*72-1:0]             filter_products,

    // Error broadcast, one copy for each pair of slices
    output [((TAPS+1)/2)*20-1:0]     error_broadcast,
    output [(TAPS+1)/2-1:0]          broadcast_valid,
    output [(TAPS+1)/2-1:0]          broadcast_first,
    output                           broadcast_last,

    // Error and decisions to the slicer
    output [19:0]                    error_pair,
    output [1:0]                     error_decisions,
    output                           error_valid,
    output                           error_last
);

    localparam BROADCASTS = (TAPS + 1) / 2;

    // Stage flags: select, target, first sum, second sum, error, broadcast
    reg select_valid;
    reg select_first;
    reg select_last;
    reg target_valid;
    reg target_first;
    reg target_last;
    reg partial_valid;
    reg partial_first;
    reg partial_last;
    reg sum_valid;
    reg sum_first;
    reg sum_last;
    reg error_valid_stage;
    reg error_first_stage;
    reg error_last_stage;
    reg [BROADCASTS-1:0] broadcast_valid_stage;
    reg [BROADCASTS-1:0] broadcast_first_stage;
    reg broadcast_last_stage;

    // Sample select
    reg [15:0] upper_head;
    reg [15:0] lower_head;
    reg [15:0] main_pair;
    reg [1:0]  decision_pair;
    reg [1:0]  decision_previous;

    always @(posedge clk) begin
        upper_head <= upper_window[8*upper_position +: 16];
        lower_head <= lower_window[8*lower_position +: 16];
        main_pair <= main_word[16*main_position[1:0] +: 16];
        decision_pair <= decision_word[2*main_position +: 2];
        decision_previous <= select_valid ? decision_pair : 2'b00;
    end

    assign upper_pair = upper_head;
    assign lower_pair = lower_head;

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
            target_valid <= 1'b0;
            target_first <= 1'b0;
            target_last <= 1'b0;
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last <= 1'b0;
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            error_valid_stage <= 1'b0;
            error_first_stage <= 1'b0;
            error_last_stage <= 1'b0;
            broadcast_valid_stage <= {BROADCASTS{1'b0}};
            broadcast_first_stage <= {BROADCASTS{1'b0}};
            broadcast_last_stage <= 1'b0;
        end else begin
            select_valid <= main_valid;
            select_first <= main_valid & ~select_valid;
            select_last <= main_last;
            target_valid <= select_valid;
            target_first <= select_first;
            target_last <= select_last;
            partial_valid <= target_valid;
            partial_first <= target_first;
            partial_last <= target_last;
            sum_valid <= partial_valid;
            sum_first <= partial_first;
            sum_last <= partial_last;
            error_valid_stage <= sum_valid;
            error_first_stage <= sum_first;
            error_last_stage <= sum_last;
            broadcast_valid_stage <= {BROADCASTS{error_valid_stage}};
            broadcast_first_stage <= {BROADCASTS{error_first_stage}};
            broadcast_last_stage <= error_last_stage;
        end
    end

    // Target and main sample less target
    wire signed [8:0] g0_value = {g0[7], g0};
    wire signed [8:0] g1_value = {g1[7], g1};
    wire signed [8:0] g2_value = {g2[7], g2};

    // Decision 1 means +1 and 0 means -1; a[2n-1] and a[2n-2] are held in
    // decision_previous, which starts every pass at -1, -1.
    wire signed [8:0] target0_g0 = decision_pair[0] ? g0_value : -g0_value;
    wire signed [8:0] target0_g1 = decision_previous[1] ? g1_value : -g1_value;
    wire signed [8:0] target0_g2 = decision_previous[0] ? g2_value : -g2_value;
    wire signed [8:0] target1_g0 = decision_pair[1] ? g0_value : -g0_value;
    wire signed [8:0] target1_g1 = decision_pair[0] ? g1_value : -g1_value;
    wire signed [8:0] target1_g2 = decision_previous[1] ? g2_value : -g2_value;

    wire signed [10:0] sample0 = {{3{main_pair[7]}}, main_pair[7:0]};
    wire signed [10:0] sample1 = {{3{main_pair[15]}}, main_pair[15:8]};

    wire signed [10:0] residual0_next = sample0 - {{2{target0_g0[8]}}, target0_g0} - {{2{target0_g1[8]}}, target0_g1} - {{2{target0_g2[8]}}, target0_g2};
    wire signed [10:0] residual1_next = sample1 - {{2{target1_g0[8]}}, target1_g0} - {{2{target1_g1[8]}}, target1_g1} - {{2{target1_g2[8]}}, target1_g2};

    reg signed [10:0] target_residual0;
    reg signed [10:0] target_residual1;
    reg [1:0]         target_decisions;
    reg signed [10:0] partial_residual0;
    reg signed [10:0] partial_residual1;
    reg [1:0]         partial_decisions;
    reg signed [10:0] sum_residual0;
    reg signed [10:0] sum_residual1;
    reg [1:0]         sum_decisions;

    always @(posedge clk) begin
        target_residual0 <= residual0_next;
        target_residual1 <= residual1_next;
        target_decisions <= decision_pair;
        partial_residual0 <= target_residual0;
        partial_residual1 <= target_residual1;
        partial_decisions <= target_decisions;
        sum_residual0 <= partial_residual0;
        sum_residual1 <= partial_residual1;
        sum_decisions <= partial_decisions;
    end

    // First filter sum: the 2 TAPS products of each sample are reduced to a
    // sum and a carry vector by rows of full adders, with no carry propagated.
    // Step k takes the three oldest vectors and appends their sum and carry,
    // so the last step leaves the final pair (seven adders deep at 12 taps).
    // Products go in with their sign bit inverted instead of sign-extended,
    // which adds 2^17 each, and the second sum takes that back.
    localparam PRODUCTS = 2 * TAPS;
    localparam VECTORS = 3 * PRODUCTS - 4;
    localparam SUM_BITS = 22;

    // Bit 0 of the carry vector is always zero, and bit 0 of the sum cannot
    // carry into the cancellation, so neither is returned or stored.
    function [2*SUM_BITS-3:0] carry_save;
        input [PRODUCTS*18-1:0] products;
        reg   [VECTORS*SUM_BITS-1:0] vectors;
        reg   [SUM_BITS-1:0] a;
        reg   [SUM_BITS-1:0] b;
        reg   [SUM_BITS-1:0] c;
        integer i;
        integer k;
        begin
            vectors = {VECTORS*SUM_BITS{1'b0}};
            for (i = 0; i < PRODUCTS; i = i + 1) begin
                vectors[i*SUM_BITS +: SUM_BITS] = {{SUM_BITS-18{1'b0}}, ~products[i*18+17], products[i*18 +: 17]};
            end
            for (k = 0; k < PRODUCTS - 2; k = k + 1) begin
                a = vectors[(3*k)*SUM_BITS +: SUM_BITS];
                b = vectors[(3*k+1)*SUM_BITS +: SUM_BITS];
                c = vectors[(3*k+2)*SUM_BITS +: SUM_BITS];
                vectors[(PRODUCTS+2*k)*SUM_BITS +: SUM_BITS] = a ^ b ^ c;
                vectors[(PRODUCTS+2*k+1)*SUM_BITS +: SUM_BITS] = ((a & b) | (a & c) | (b & c)) << 1;
            end
            carry_save = {vectors[(VECTORS-1)*SUM_BITS+1 +: SUM_BITS-1], vectors[(VECTORS-2)*SUM_BITS+1 +: SUM_BITS-1]};
        end
    endfunction

    // Products of each sample, upper and lower of slice j side by side
    wire [PRODUCTS*18-1:0] products0;
    wire [PRODUCTS*18-1:0] products1;

    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : slice_products
            assign products0[j*36 +: 36] = filter_products[j*72 +: 36];
            assign products1[j*36 +: 36] = filter_products[j*72+36 +: 36];
        end
    endgenerate

    wire [2*SUM_BITS-3:0] reduced0 = carry_save(products0);
    wire [2*SUM_BITS-3:0] reduced1 = carry_save(products1);

    reg [SUM_BITS-1:1] partial_sum0;
    reg [SUM_BITS-1:1] partial_carry0;
    reg [SUM_BITS-1:1] partial_sum1;
    reg [SUM_BITS-1:1] partial_carry1;

    always @(posedge clk) begin
        partial_sum0 <= reduced0[SUM_BITS-2:0];
        partial_carry0 <= reduced0[2*SUM_BITS-3:SUM_BITS-1];
        partial_sum1 <= reduced1[SUM_BITS-2:0];
        partial_carry1 <= reduced1[2*SUM_BITS-3:SUM_BITS-1];
    end

    // Second filter sum, with the rounding constant of the cancellation less
    // the 2^17 of every product. The total stays within 22 bits for up to 15
    // taps.
    localparam integer OFFSET = 256 - PRODUCTS * (1 << 17);
    localparam [SUM_BITS-1:0] BIAS = OFFSET[SUM_BITS-1:0];

    wire [SUM_BITS-1:0] total0 = {partial_sum0, 1'b0} + {partial_carry0, 1'b0} + BIAS;
    wire [SUM_BITS-1:0] total1 = {partial_sum1, 1'b0} + {partial_carry1, 1'b0} + BIAS;

    // Cancellation, the rounded sum shifted right by 9
    reg signed [13:0] cancellation0;
    reg signed [13:0] cancellation1;

    always @(posedge clk) begin
        cancellation0 <= {total0[SUM_BITS-1], total0[SUM_BITS-1:9]};
        cancellation1 <= {total1[SUM_BITS-1], total1[SUM_BITS-1:9]};
    end

    // Error with saturation
    wire signed [14:0] difference0 = {{4{sum_residual0[10]}}, sum_residual0} - {cancellation0[13], cancellation0};
    wire signed [14:0] difference1 = {{4{sum_residual1[10]}}, sum_residual1} - {cancellation1[13], cancellation1};

    wire in_range0 = (difference0[14:9] == 6'b000000) | (difference0[14:9] == 6'b111111);
    wire in_range1 = (difference1[14:9] == 6'b000000) | (difference1[14:9] == 6'b111111);

    wire [9:0] limit0 = difference0[14] ? 10'h200 : 10'h1ff;
    wire [9:0] limit1 = difference1[14] ? 10'h200 : 10'h1ff;

    reg [9:0] error0;
    reg [9:0] error1;
    reg [1:0] error_decision_stage;

    always @(posedge clk) begin
        error0 <= in_range0 ? difference0[9:0] : limit0;
        error1 <= in_range1 ? difference1[9:0] : limit1;
        error_decision_stage <= sum_decisions;
    end

    assign error_pair = {error1, error0};
    assign error_decisions = error_decision_stage;
    assign error_valid = error_valid_stage;
    assign error_last = error_last_stage;

    // Broadcast copies, each placed by its pair of slices
    reg [BROADCASTS*20-1:0] broadcast_stage;

    always @(posedge clk) begin
        broadcast_stage <= {BROADCASTS{error1, error0}};
    end

    assign error_broadcast = broadcast_stage;
    assign broadcast_valid = broadcast_valid_stage;
    assign broadcast_first = broadcast_first_stage;
    assign broadcast_last = broadcast_last_stage;

endmodule
