// Aligner and correlator array of one copy, wired as the top level wires them. HOLDS selects
// release 2.1's ports.
module pass_datapath #(
    parameter TAPS = 12
) (
    input                         clk,
    input                         rst,
    input  [63:0]                 main_word,
    input  [31:0]                 decision_word,
    input  [127:0]                upper_window,
    input  [127:0]                lower_window,
    input  [3:0]                  main_position,
    input  [2:0]                  upper_position,
    input  [2:0]                  lower_position,
    input                         stream_reading,
    input                         main_valid,
    input                         main_last,
    input                         fit_pass,
    input  [7:0]                  g0,
    input  [7:0]                  g1,
    input  [7:0]                  g2,
    input  [TAPS*10-1:0]          taps_upper,
    input  [TAPS*10-1:0]          taps_lower,
    output [19:0]                 error_pair,
    output [1:0]                  error_decisions,
    output                        error_valid,
    output                        error_last,
    output [((TAPS+1)/2)*20-1:0]  error_broadcast,
    output [(TAPS+1)/2-1:0]       broadcast_valid,
    output [(TAPS+1)/2-1:0]       broadcast_first,
    output                        broadcast_last,
    output [TAPS*32-1:0]          correlation_upper,
    output [TAPS*32-1:0]          correlation_lower,
    output                        correlation_done
);
    wire [15:0]        upper_pair;
    wire [15:0]        lower_pair;
    wire [TAPS*72-1:0] filter_products;
`ifdef HOLDS
    wire               line_shift;
    wire               filter_load;
`endif

    atic_aligner #(
        .TAPS (TAPS)
    ) u_aligner (
        .clk             (clk),
        .rst             (rst),
`ifdef HOLDS
        .scan_en         (1'b0),
        .stream_reading  (stream_reading),
        .fit_pass        (fit_pass),
        .line_shift      (line_shift),
        .filter_load     (filter_load),
`endif
        .main_word       (main_word),
        .decision_word   (decision_word),
        .upper_window    (upper_window),
        .lower_window    (lower_window),
        .main_position   (main_position),
        .upper_position  (upper_position),
        .lower_position  (lower_position),
        .main_valid      (main_valid),
        .main_last       (main_last),
        .g0              (g0),
        .g1              (g1),
        .g2              (g2),
        .upper_pair      (upper_pair),
        .lower_pair      (lower_pair),
        .filter_products (filter_products),
        .error_broadcast (error_broadcast),
        .broadcast_valid (broadcast_valid),
        .broadcast_first (broadcast_first),
        .broadcast_last  (broadcast_last),
        .error_pair      (error_pair),
        .error_decisions (error_decisions),
        .error_valid     (error_valid),
        .error_last      (error_last)
    );

    atic_correlator_array #(
        .TAPS (TAPS)
    ) u_correlator_array (
        .clk               (clk),
        .rst               (rst),
`ifdef HOLDS
        .scan_en           (1'b0),
        .line_shift        (line_shift),
        .filter_load       (filter_load),
        .fit_pass          (fit_pass),
`endif
        .upper_pair        (upper_pair),
        .lower_pair        (lower_pair),
        .taps_upper        (taps_upper),
        .taps_lower        (taps_lower),
        .error_broadcast   (error_broadcast),
        .broadcast_valid   (broadcast_valid),
        .broadcast_first   (broadcast_first),
        .broadcast_last    (broadcast_last),
        .filter_products   (filter_products),
        .correlation_upper (correlation_upper),
        .correlation_lower (correlation_lower),
        .correlation_done  (correlation_done)
    );
endmodule
