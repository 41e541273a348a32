// AXI clock gate, slave and register file of one copy, wired as the top level wires them, so
// that the request fields change only at axi_clk edges as they do in the block
module register_side #(
    parameter TAPS = 12
) (
    input          clk,
    input          rst,
    input          axi_clk_en,
    input          axi_reset_request,

    // AXI4-Lite
    input  [9:0]   s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [9:0]   s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output         irq,

    // Register file toward the core
    output [6:0]   command,
    input          arm_refused,
    input          cal_refused,
    input          table_refused,
    output [7:0]   cal_index,
    output [2:0]   fit_passes_minus1,
    output         from_stored,
    output [4:0]   step_shift,
    output [5:0]   offset_upper,
    output [5:0]   offset_lower,
    output [7:0]   g0,
    output [7:0]   g1,
    output [7:0]   g2,
    output [6:0]   det_latency,
    output [7:0]   table_index,
    output [255:0] table_window,
    output         window_parity,
    input          cal_busy,
    input          table_busy,
    input  [2:0]   armed,
    input  [2:0]   complete,
    input  [1:0]   outcome,
    input  [3:0]   pass_number,
    input  [13:0]  base_count,
    input  [13:0]  replay_count,
    input          pass_done,
    input          cal_done,
    input          capture_done,
    input          table_done,
    input          decision_missing,
    input          table_read_valid,
    input  [255:0] read_word,
    input          parity_fail,
    input  [1:0]   parity_fail_kind,
    input  [7:0]   parity_fail_index
);
    wire         axi_clk;
    wire         axi_rst;
    wire         core_reset_flag;
    wire         req_toggle;
    wire         req_write;
    wire [9:0]   req_address;
    wire [31:0]  req_wdata;
    wire [3:0]   req_wstrb;
    wire         ack_toggle;
    wire [31:0]  response_data;
    wire         interrupt_level;

    atic_clock_gate u_axi_clock_gate (
        .clk       (clk),
        .enable    (axi_clk_en),
        .scan_en   (1'b0),
        .gated_clk (axi_clk)
    );

    atic_axi_slave u_axi_slave (
        .axi_clk         (axi_clk),
        .rst             (axi_rst),
        .core_reset_flag (core_reset_flag),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .irq             (irq),
        .req_toggle      (req_toggle),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .ack_toggle      (ack_toggle),
        .response_data   (response_data),
        .interrupt_level (interrupt_level)
    );

    atic_registers #(
        .TAPS (TAPS)
    ) u_registers (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .axi_clk_en        (axi_clk_en),
        .axi_reset_request (axi_reset_request),
        .axi_rst           (axi_rst),
        .core_reset_flag   (core_reset_flag),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_address       (req_address),
        .req_wdata         (req_wdata),
        .req_wstrb         (req_wstrb),
        .ack_toggle        (ack_toggle),
        .response_data     (response_data),
        .interrupt_level   (interrupt_level),
        .command           (command),
        .arm_refused       (arm_refused),
        .cal_refused       (cal_refused),
        .table_refused     (table_refused),
        .cal_index         (cal_index),
        .fit_passes_minus1 (fit_passes_minus1),
        .from_stored       (from_stored),
        .step_shift        (step_shift),
        .offset_upper      (offset_upper),
        .offset_lower      (offset_lower),
        .g0                (g0),
        .g1                (g1),
        .g2                (g2),
        .det_latency       (det_latency),
        .table_index       (table_index),
        .table_window      (table_window),
        .window_parity     (window_parity),
        .cal_busy          (cal_busy),
        .table_busy        (table_busy),
        .armed             (armed),
        .complete          (complete),
        .outcome           (outcome),
        .pass_number       (pass_number),
        .base_count        (base_count),
        .replay_count      (replay_count),
        .pass_done         (pass_done),
        .cal_done          (cal_done),
        .capture_done      (capture_done),
        .table_done        (table_done),
        .decision_missing  (decision_missing),
        .table_read_valid  (table_read_valid),
        .read_word         (read_word),
        .parity_fail       (parity_fail),
        .parity_fail_kind  (parity_fail_kind),
        .parity_fail_index (parity_fail_index)
    );
endmodule
