// AXI slave and register file of release 2.0 (before) against release 2.1 (after): every output
// equal in every cycle, with the pair module asserting every register of both copies equal.
// The SoC raises axi_clk_en at most every other cycle, the only fact assumed.
module registers_miter (
    input          rst,
    input          axi_clk_en,
    input          axi_reset_request,
    input  [9:0]   s_axi_awaddr,
    input          s_axi_awvalid,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    input          s_axi_bready,
    input  [9:0]   s_axi_araddr,
    input          s_axi_arvalid,
    input          s_axi_rready,
    input          arm_refused,
    input          cal_refused,
    input          table_refused,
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
    // Time: clk toggles in every step, and inputs change only while it is low
    (* gclk *) reg step;
    reg clk = 1'b0;
    wire [381:0] inputs = {rst, axi_clk_en, axi_reset_request, s_axi_awaddr, s_axi_awvalid, s_axi_wdata,
                           s_axi_wstrb, s_axi_wvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready,
                           arm_refused, cal_refused, table_refused, cal_busy, table_busy, armed, complete,
                           outcome, pass_number, base_count, replay_count, pass_done, cal_done, capture_done,
                           table_done, decision_missing, table_read_valid, read_word, parity_fail,
                           parity_fail_kind, parity_fail_index};
    reg  [381:0] inputs_q;
    reg          started = 1'b0;
    reg  [1:0]   edges = 2'd0;
    always @(posedge step) begin
        clk <= !clk;
        inputs_q <= inputs;
`ifdef FAULT_SEARCH
        started <= started | (clk & edges == 2'd2);
`else
        started <= started | clk;
`endif
    end
    initial assume (rst);
    always @* if (clk) assume (inputs == inputs_q);

    // A fault search holds the first three cycles in reset and compares from the fourth, so that its
    // trace shows the fault in operation rather than in what the copies hold from power-up
`ifdef FAULT_SEARCH
    always @(posedge step) if (clk && edges != 2'd3) edges <= edges + 2'd1;
    always @* if (!started) assume (rst);
`endif

    // axi_clk_en never high in two cycles running
    reg axi_clk_en_previous = 1'b0;
    always @(posedge clk) axi_clk_en_previous <= axi_clk_en;
    always @* if (axi_clk_en_previous) assume (!axi_clk_en);

`define SHARED(copy) \
    .copy``_rst (rst), .copy``_axi_clk_en (axi_clk_en), .copy``_axi_reset_request (axi_reset_request), \
    .copy``_s_axi_awaddr (s_axi_awaddr), .copy``_s_axi_awvalid (s_axi_awvalid), \
    .copy``_s_axi_wdata (s_axi_wdata), .copy``_s_axi_wstrb (s_axi_wstrb), .copy``_s_axi_wvalid (s_axi_wvalid), \
    .copy``_s_axi_bready (s_axi_bready), .copy``_s_axi_araddr (s_axi_araddr), \
    .copy``_s_axi_arvalid (s_axi_arvalid), .copy``_s_axi_rready (s_axi_rready), \
    .copy``_arm_refused (arm_refused), .copy``_cal_refused (cal_refused), .copy``_table_refused (table_refused), \
    .copy``_cal_busy (cal_busy), .copy``_table_busy (table_busy), .copy``_armed (armed), \
    .copy``_complete (complete), .copy``_outcome (outcome), .copy``_pass_number (pass_number), \
    .copy``_base_count (base_count), .copy``_replay_count (replay_count), .copy``_pass_done (pass_done), \
    .copy``_cal_done (cal_done), .copy``_capture_done (capture_done), .copy``_table_done (table_done), \
    .copy``_decision_missing (decision_missing), .copy``_table_read_valid (table_read_valid), \
    .copy``_read_word (read_word), .copy``_parity_fail (parity_fail), \
    .copy``_parity_fail_kind (parity_fail_kind), .copy``_parity_fail_index (parity_fail_index)

`define OUTPUTS(copy) \
    .copy``_s_axi_awready (copy``_awready), .copy``_s_axi_wready (copy``_wready), \
    .copy``_s_axi_bresp (copy``_bresp), .copy``_s_axi_bvalid (copy``_bvalid), \
    .copy``_s_axi_arready (copy``_arready), .copy``_s_axi_rdata (copy``_rdata), \
    .copy``_s_axi_rresp (copy``_rresp), .copy``_s_axi_rvalid (copy``_rvalid), .copy``_irq (copy``_irq), \
    .copy``_command (copy``_command), .copy``_cal_index (copy``_cal_index), \
    .copy``_fit_passes_minus1 (copy``_fit_passes_minus1), .copy``_from_stored (copy``_from_stored), \
    .copy``_step_shift (copy``_step_shift), .copy``_offset_upper (copy``_offset_upper), \
    .copy``_offset_lower (copy``_offset_lower), .copy``_g0 (copy``_g0), .copy``_g1 (copy``_g1), \
    .copy``_g2 (copy``_g2), .copy``_det_latency (copy``_det_latency), .copy``_table_index (copy``_table_index), \
    .copy``_table_window (copy``_table_window), .copy``_window_parity (copy``_window_parity)

`define OUTPUT_WIRES(copy) \
    wire         copy``_awready, copy``_wready, copy``_bvalid, copy``_arready, copy``_rvalid, copy``_irq; \
    wire [1:0]   copy``_bresp, copy``_rresp; \
    wire [31:0]  copy``_rdata; \
    wire [6:0]   copy``_command, copy``_det_latency; \
    wire [7:0]   copy``_cal_index, copy``_g0, copy``_g1, copy``_g2, copy``_table_index; \
    wire [2:0]   copy``_fit_passes_minus1; \
    wire         copy``_from_stored, copy``_window_parity; \
    wire [4:0]   copy``_step_shift; \
    wire [5:0]   copy``_offset_upper, copy``_offset_lower; \
    wire [255:0] copy``_table_window;

    `OUTPUT_WIRES(before)
    `OUTPUT_WIRES(after)

    registers_pair u_pair (
        .check (started),
        .clk (clk),
        `SHARED(before),
        `SHARED(after),
        `OUTPUTS(before),
        `OUTPUTS(after)
    );

`ifndef FAULT_SEARCH
    always @* begin
        if (started) begin
            assert (after_awready == before_awready);
            assert (after_wready == before_wready);
            assert (after_bresp == before_bresp);
            assert (after_bvalid == before_bvalid);
            assert (after_arready == before_arready);
            assert (after_rdata == before_rdata);
            assert (after_rresp == before_rresp);
            assert (after_rvalid == before_rvalid);
            assert (after_irq == before_irq);
            assert (after_command == before_command);
            assert (after_cal_index == before_cal_index);
            assert (after_fit_passes_minus1 == before_fit_passes_minus1);
            assert (after_from_stored == before_from_stored);
            assert (after_step_shift == before_step_shift);
            assert (after_offset_upper == before_offset_upper);
            assert (after_offset_lower == before_offset_lower);
            assert (after_g0 == before_g0);
            assert (after_g1 == before_g1);
            assert (after_g2 == before_g2);
            assert (after_det_latency == before_det_latency);
            assert (after_table_index == before_table_index);
            assert (after_table_window == before_table_window);
            assert (after_window_parity == before_window_parity);
        end
    end
`endif
endmodule
