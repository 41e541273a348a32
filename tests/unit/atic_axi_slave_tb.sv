// Unit test of the AXI slave and the register file on a stopping AXI clock
`timescale 1ns/1ps
module atic_axi_slave_tb #(
    // ID version of the register file under test
    parameter integer VERSION = 1,
    // The slave hands a transfer to the register file at the handshake edge
    // rather than at the edge that raises its readies
    parameter bit REQUEST_AT_HANDSHAKE = 0
);

    localparam TAPS = 10;

    // Register file with the tap-word parity registers
`ifdef PARITY
    localparam bit PARITY = 1'b1;
`else
    localparam bit PARITY = 1'b0;
`endif
    localparam [5:0] IRQ_MASK = PARITY ? 6'h3F : 6'h1F;

    // Clock, enable and resets
    logic clk = 1'b0;
    logic axi_clk_en = 1'b0;
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    logic scan_en = 1'b0;
    logic hold_enable_low = 1'b0;
    logic enable_stops = 1'b1;

    always #0.5 clk = ~clk;

    // AXI master side
    logic [11:0] s_axi_awaddr = 12'd0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0]  s_axi_wstrb = 4'd0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = 12'd0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_rready = 1'b0;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire         irq;
    integer      axi_reset_epoch = 0;

    // Inputs of the register file that the sequencer and datapath drive
    logic         arm_refused = 1'b0;
    logic         cal_refused = 1'b0;
    logic         table_refused = 1'b0;
    logic         cal_busy = 1'b0;
    logic         table_busy = 1'b0;
    logic [2:0]   armed = 3'd0;
    logic [2:0]   complete = 3'd0;
    logic [1:0]   outcome = 2'd0;
    logic [3:0]   pass_number = 4'd0;
    logic [13:0]  base_count = 14'd0;
    logic [13:0]  replay_count = 14'd0;
    logic         pass_done = 1'b0;
    logic         cal_done = 1'b0;
    logic         capture_done = 1'b0;
    logic         table_done = 1'b0;
    logic         decision_missing = 1'b0;
    logic         table_read_valid = 1'b0;
    logic [255:0] read_word = 256'd0;
    logic         parity_fail = 1'b0;
    logic [1:0]   parity_fail_kind = 2'd0;
    logic [7:0]   parity_fail_index = 8'd0;

    // Harness
    wire         axi_clk;
    wire         rst;
    wire         axi_reset_request;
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
    wire [6:0]   command;
    wire [7:0]   cal_index;
    wire [2:0]   fit_passes_minus1;
    wire         from_stored;
    wire [4:0]   step_shift;
    wire [5:0]   offset_upper;
    wire [5:0]   offset_lower;
    wire [7:0]   g0;
    wire [7:0]   g1;
    wire [7:0]   g2;
    wire [6:0]   det_latency;
    wire [7:0]   table_index;
    wire [255:0] table_window;
    wire         window_parity;

    atic_clock_gate u_axi_clock_gate (
        .clk       (clk),
        .enable    (axi_clk_en),
        .scan_en   (scan_en),
        .gated_clk (axi_clk)
    );

    atic_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .scan_en (scan_en),
        .rst     (rst)
    );

    atic_reset_sync u_axi_reset_sync (
        .clk     (clk),
        .reset_n (s_axi_aresetn),
        .scan_en (scan_en),
        .rst     (axi_reset_request)
    );

    atic_axi_slave u_axi_slave (
        .axi_clk         (axi_clk),
        .rst             (axi_rst),
        .core_reset_flag (core_reset_flag),
        .s_axi_awaddr    (s_axi_awaddr[11:2]),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr[11:2]),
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
        .scan_en           (scan_en),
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
`ifdef PARITY
        .window_parity     (window_parity),
        .parity_fail       (parity_fail),
        .parity_fail_kind  (parity_fail_kind),
        .parity_fail_index (parity_fail_index),
`endif
        .read_word         (read_word)
    );

    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("BENCH FAIL at %0t: %s", $time, message);
        end
    endtask

    `include "atic_axi_slave_master.svh"

    // Register model
    logic [7:0]   m_cal_index;
    logic [2:0]   m_passes;
    logic         m_from_stored;
    logic [4:0]   m_step_shift;
    logic [5:0]   m_offset_upper;
    logic [5:0]   m_offset_lower;
    logic [7:0]   m_g0;
    logic [7:0]   m_g1;
    logic [7:0]   m_g2;
    logic [6:0]   m_det_latency;
    logic [5:0]   m_irq_status;
    logic [5:0]   m_irq_enable;
    logic [3:0]   m_error;
    logic [7:0]   m_table_index;
    logic [255:0] m_window;
    logic [6:0]   m_command;
    logic         m_parity_invert;
    logic         m_parity_failed;
    logic [7:0]   m_parity_index;
    logic [1:0]   m_parity_kind;

    task automatic model_reset();
        begin
            m_cal_index = 0;
            m_passes = 0;
            m_from_stored = 0;
            m_step_shift = 0;
            m_offset_upper = 0;
            m_offset_lower = 0;
            m_g0 = 0;
            m_g1 = 0;
            m_g2 = 0;
            m_det_latency = 0;
            m_irq_status = 0;
            m_irq_enable = 0;
            m_error = 0;
            m_table_index = 0;
            m_window = 0;
            m_parity_invert = 0;
            m_parity_failed = 0;
            m_parity_index = 0;
            m_parity_kind = 0;
        end
    endtask

    function automatic logic [31:0] model_read(input logic [9:0] address, input logic [3:0] st_pass,
                                               input logic [1:0] st_outcome, input logic [2:0] st_complete,
                                               input logic [2:0] st_armed, input logic st_table_busy,
                                               input logic st_cal_busy, input logic [13:0] st_base,
                                               input logic [13:0] st_replay);
        logic [31:0] value;
        begin
            value = 0;
            case (address)
                10'h000: value = 32'h4154_0000 | (TAPS << 8) | VERSION;
                10'h002: value = {24'd0, m_cal_index};
                10'h003: value = {19'd0, m_step_shift, 3'd0, m_from_stored, 1'b0, m_passes};
                10'h004: value = {18'd0, m_offset_lower, 2'd0, m_offset_upper};
                10'h005: value = {8'd0, m_g2, m_g1, m_g0};
                10'h006: value = {25'd0, m_det_latency};
                10'h008: value = {16'd0, st_pass, 1'b0, PARITY & m_parity_failed, st_outcome, st_complete, st_armed,
                                  st_table_busy, st_cal_busy};
                10'h009: value = {2'd0, st_replay, 2'd0, st_base};
                10'h00A: value = {26'd0, m_irq_status & IRQ_MASK};
                10'h00B: value = {26'd0, m_irq_enable & IRQ_MASK};
                10'h00C: value = {28'd0, m_error};
                10'h00D: value = PARITY ? {31'd0, m_parity_invert} : 32'd0;
                10'h00E: value = PARITY ? {14'd0, m_parity_kind, m_parity_index, 7'd0, m_parity_failed} : 32'd0;
                10'h010: value = {24'd0, m_table_index};
                default: begin
                    if (address >= 10'h018 && address <= 10'h01F) begin
                        value = m_window[32 * (address - 10'h018) +: 32];
                    end
                end
            endcase
            return value;
        end
    endfunction

    // Per-cycle record, applied at the following falling edge
    logic         c_enable;
    logic         c_pending;
    logic         c_rst;
    logic         c_flag;
    logic         c_axi_rst;
    logic         c_axi_request;
    logic         c_write;
    logic [9:0]   c_address;
    logic [31:0]  c_wdata;
    logic [3:0]   c_wstrb;
    logic         c_cal_busy;
    logic         c_table_busy;
    logic         c_armed0;
    logic [3:0]   c_error_set;
    logic [5:0]   c_irq_set;
    logic         c_parity_fail;
    logic [1:0]   c_parity_kind;
    logic [7:0]   c_parity_index;
    logic         c_read_valid;
    logic [255:0] c_read_word;
    logic [31:0]  c_read_expected;
    logic [31:0]  c_outputs_low;
    logic [31:0]  c_outputs_rdata;
    logic         c_irq_expected_valid;
    logic         c_irq_expected;
    logic         c_ready_before;

    integer       serve_count = 0;
    logic [31:0]  served_data;
    integer       axi_edges_after_release = 1000;
    integer       cycle = 0;
    integer       set_clear_hits = 0;
    integer       slverr_count = 0;
    integer       dropped_count = 0;
    logic         irq_expected = 1'b0;
    logic         irq_known = 1'b0;
    logic         enable_last = 1'b0;
    logic         checking = 1'b0;
    logic         m_window_parity = 1'b0;

    function automatic logic [31:0] axi_outputs();
        return {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid, irq};
    endfunction

    always @(negedge clk) begin
        logic [3:0] error_clear;
        logic [5:0] irq_clear;
        logic       parity_clear;
        logic [6:0] command_now;
        cycle = cycle + 1;
        if (cycle >= trace_from && cycle < trace_to) begin
            $display("%0d en=%b rst=%b flag=%b arq=%b axirst=%b aw=%b%b w=%b b=%b%b ar=%b%b r=%b%b req=%b ack=%b seen=%b wait=%b pend=%b",
                     cycle, axi_clk_en, rst, core_reset_flag, axi_reset_request, axi_rst, s_axi_awvalid, s_axi_awready,
                     s_axi_wvalid, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready,
                     req_toggle, ack_toggle, u_axi_slave.ack_seen, u_axi_slave.waiting, u_registers.request_pending);
        end

        // Apply the edge that just passed
        command_now = 0;
        if (!c_table_busy) begin
            m_window_parity = (^m_window[254:0]) ^ m_parity_invert;
        end
        if (c_rst) begin
            model_reset();
        end else begin
            error_clear = 0;
            irq_clear = 0;
            parity_clear = 0;
            if (c_enable && c_pending) begin
                serve_count = serve_count + 1;
                served_data = c_read_expected;
                if (c_write) begin
                    if (c_address == 10'h001) begin
                        command_now = {c_wdata[10:8] & {3{c_wstrb[1]}}, c_wdata[4] & c_wstrb[0], c_wdata[2:0] & {3{c_wstrb[0]}}};
                    end
                    if (!c_cal_busy) begin
                        if (c_address == 10'h002 && c_wstrb[0]) m_cal_index = c_wdata[7:0];
                        if (c_address == 10'h003 && c_wstrb[0]) begin
                            m_passes = c_wdata[2:0];
                            m_from_stored = c_wdata[4];
                        end
                        if (c_address == 10'h003 && c_wstrb[1]) m_step_shift = c_wdata[12:8];
                        if (c_address == 10'h004 && c_wstrb[0]) m_offset_upper = c_wdata[5:0];
                        if (c_address == 10'h004 && c_wstrb[1]) m_offset_lower = c_wdata[13:8];
                        if (c_address == 10'h005 && c_wstrb[0]) m_g0 = c_wdata[7:0];
                        if (c_address == 10'h005 && c_wstrb[1]) m_g1 = c_wdata[15:8];
                        if (c_address == 10'h005 && c_wstrb[2]) m_g2 = c_wdata[23:16];
                    end
                    if (c_address == 10'h006 && c_wstrb[0] && !c_armed0) m_det_latency = c_wdata[6:0];
                    if (c_address == 10'h00A && c_wstrb[0]) irq_clear = c_wdata[5:0] & IRQ_MASK;
                    if (c_address == 10'h00B && c_wstrb[0]) m_irq_enable = c_wdata[5:0] & IRQ_MASK;
                    if (c_address == 10'h00C && c_wstrb[0]) error_clear = c_wdata[3:0];
                    if (PARITY && c_address == 10'h00E && c_wstrb[0]) parity_clear = c_wdata[0];
                    if (!c_table_busy) begin
                        if (c_address == 10'h010 && c_wstrb[0]) m_table_index = c_wdata[7:0];
                        if (PARITY && c_address == 10'h00D && c_wstrb[0]) m_parity_invert = c_wdata[0];
                        if (c_address >= 10'h018 && c_address <= 10'h01F && !c_read_valid) begin
                            for (int b = 0; b < 4; b++) begin
                                if (c_wstrb[b]) begin
                                    m_window[32 * (c_address - 10'h018) + 8 * b +: 8] = c_wdata[8 * b +: 8];
                                end
                            end
                        end
                    end
                    if ((c_address == 10'h00A && (irq_clear & c_irq_set) != 0) ||
                        (c_address == 10'h00C && (error_clear & c_error_set) != 0) ||
                        (parity_clear && c_parity_fail)) begin
                        set_clear_hits = set_clear_hits + 1;
                    end
                end
            end
            if (c_read_valid) m_window = c_read_word;
            m_error = (m_error & ~error_clear) | c_error_set;
            m_irq_status = (m_irq_status & ~irq_clear) | c_irq_set;

            // A failure in the cycle of the log's clear loads the log afresh
            if (c_parity_fail && (!m_parity_failed || parity_clear)) begin
                m_parity_failed = 1;
                m_parity_index = c_parity_index;
                m_parity_kind = c_parity_kind;
            end else if (parity_clear) begin
                m_parity_failed = 0;
                m_parity_index = 0;
                m_parity_kind = 0;
            end
        end
        m_command = command_now;
        if (PARITY && checking && window_parity !== m_window_parity) begin
            fail($sformatf("window parity is %b, expected %b", window_parity, m_window_parity));
        end

        // The AXI side moves only on axi_clk edges
        if (checking && !c_enable && axi_outputs() != c_outputs_low) begin
            fail("an AXI output changed without an axi_clk edge");
        end
        if (checking && !c_enable && s_axi_rdata != c_outputs_rdata) begin
            fail("rdata changed without an axi_clk edge");
        end
        if (c_enable) begin
            irq_expected = c_irq_expected;
            irq_known = c_irq_expected_valid;
        end
        if (checking && irq_known && irq !== irq_expected) begin
            fail($sformatf("irq is %b, expected %b", irq, irq_expected));
        end

        // No transfer is taken while the slave sees the core flag
        if (checking && c_enable && c_flag && !c_ready_before && (s_axi_awready || s_axi_arready)) begin
            fail("transfer accepted while the core reset flag was seen");
        end
        if (c_axi_request) begin
            axi_edges_after_release = 0;
        end else if (c_enable) begin
            axi_edges_after_release = axi_edges_after_release + 1;
        end
        if (checking && c_enable && (s_axi_awready || s_axi_arready) && !c_ready_before) begin
            if (!c_axi_request && axi_edges_after_release < 3) begin
                fail($sformatf("transfer taken at axi_clk edge %0d after an AXI reset", axi_edges_after_release));
            end
        end

        // Next cycle's enable: never two in a row, with stops of random length
        if (hold_enable_low) begin
            axi_clk_en = 1'b0;
        end else if (enable_last) begin
            axi_clk_en = 1'b0;
        end else if (enable_stops) begin
            axi_clk_en = ($urandom_range(0, 9) < 7);
        end else begin
            axi_clk_en = 1'b1;
        end
        enable_last = axi_clk_en;

        // Next cycle's events
        pass_done = ($urandom_range(0, 60) == 0);
        cal_done = ($urandom_range(0, 60) == 0);
        capture_done = ($urandom_range(0, 60) == 0);
        table_done = ($urandom_range(0, 60) == 0);
        decision_missing = ($urandom_range(0, 90) == 0);
        arm_refused = ($urandom_range(0, 90) == 0);
        cal_refused = ($urandom_range(0, 90) == 0);
        table_refused = ($urandom_range(0, 90) == 0);
        table_read_valid = table_busy && ($urandom_range(0, 40) == 0);
        parity_fail = PARITY && ($urandom_range(0, 60) == 0);
        parity_fail_kind = $urandom_range(1, 3);
        parity_fail_index = $urandom;
        for (int w = 0; w < 8; w++) read_word[32 * w +: 32] = $urandom;
        if (($urandom_range(0, 200) == 0)) cal_busy = ~cal_busy;
        if (($urandom_range(0, 200) == 0)) table_busy = ~table_busy;
        if (($urandom_range(0, 200) == 0)) armed = $urandom;
        if (($urandom_range(0, 200) == 0)) complete = $urandom;
        if (($urandom_range(0, 200) == 0)) begin
            outcome = $urandom;
            pass_number = $urandom;
            base_count = $urandom;
            replay_count = $urandom;
        end

        // Raise a cause in the very cycle that its clear is served
        if (axi_clk_en && u_registers.request_pending && req_write && req_wdata != 0) begin
            if (req_address == 10'h00A) begin
                {parity_fail, decision_missing, table_done, capture_done, cal_done, pass_done} = req_wdata[5:0] & IRQ_MASK & $urandom;
            end
            if (req_address == 10'h00E) begin
                parity_fail = PARITY && req_wdata[0] && $urandom_range(0, 1);
            end
            if (req_address == 10'h00C) begin
                {decision_missing, table_refused, cal_refused, arm_refused} = req_wdata[3:0] & $urandom;
            end
        end

        // Record this cycle
        c_enable = axi_clk_en;
        c_pending = u_registers.request_pending;
        c_rst = rst;
        c_flag = core_reset_flag;
        c_axi_rst = axi_rst;
        c_axi_request = axi_reset_request;
        c_write = req_write;
        c_address = req_address;
        c_wdata = req_wdata;
        c_wstrb = req_wstrb;
        c_cal_busy = cal_busy;
        c_table_busy = table_busy;
        c_armed0 = armed[0];
        c_error_set = {decision_missing, table_refused, cal_refused, arm_refused};
        c_parity_fail = parity_fail;
        c_parity_kind = parity_fail_kind;
        c_parity_index = parity_fail_index;
        c_irq_set = {parity_fail, |c_error_set, table_done, capture_done, cal_done, pass_done};
        c_read_valid = table_read_valid;
        c_read_word = read_word;
        c_read_expected = model_read(req_address, pass_number, outcome, complete, armed, table_busy, cal_busy,
                                     base_count, replay_count);
        c_outputs_low = axi_outputs();
        c_outputs_rdata = s_axi_rdata;
        c_irq_expected = axi_rst ? 1'b0 : |(m_irq_status & m_irq_enable);
        c_irq_expected_valid = ~c_rst;
        c_ready_before = s_axi_awready | s_axi_arready;
    end

    // Hand-over edges. The register file serves a transfer at the axi_clk edge
    // after the one at which the slave hands it over: the edge that raises the
    // readies, or with REQUEST_AT_HANDSHAKE the edge of the handshake, so that
    // a transfer whose valids fall before its handshake is never served.
    logic   handshake_last = 1'b0;
    logic   readies_last = 1'b0;
    integer readies_unanswered = 0;

    always @(posedge axi_clk) begin
        logic readies;
        logic handshake;
        readies = s_axi_awready | s_axi_arready;
        handshake = (s_axi_awready & s_axi_awvalid & s_axi_wvalid) | (s_axi_arready & s_axi_arvalid);
        if (checking) begin
            if (s_axi_awready !== s_axi_wready) begin
                fail("awready and wready differ");
            end
            if (readies && readies_last) begin
                fail("readies high for more than one axi_clk cycle");
            end
            if (REQUEST_AT_HANDSHAKE && u_registers.request_pending && !handshake_last) begin
                fail("request served without a handshake at the axi_clk edge before");
            end
            if (!REQUEST_AT_HANDSHAKE && u_registers.request_pending && !readies) begin
                fail("request served at an axi_clk edge without the readies");
            end
            if (readies && !handshake) begin
                readies_unanswered = readies_unanswered + 1;
            end
        end
        handshake_last = handshake;
        readies_last = readies;
    end

    // Command pulses follow the served CTRL write by one edge
    always @(negedge clk) begin
        #0.1;
        if (checking && command !== m_command) begin
            fail($sformatf("command %b, expected %b", command, m_command));
        end
    end

    // Transfers with the model's answer
    task automatic check_write(input [11:0] address, input [31:0] data, input [3:0] strobe);
        logic [1:0] response;
        bit dropped;
        begin
            serve_count = 0;
            axi_write(address, data, strobe, response, dropped);
            if (dropped) begin
                dropped_count = dropped_count + 1;
            end else if (response == 2'b10) begin
                slverr_count = slverr_count + 1;
                if (serve_count > 1) fail("write served twice");
            end else if (response != 2'b00) begin
                fail("bad write response");
            end else if (serve_count != 1) begin
                fail($sformatf("write at %h served %0d times", address, serve_count));
            end
        end
    endtask

    task automatic check_read(input [11:0] address);
        logic [31:0] data;
        logic [1:0] response;
        bit dropped;
        begin
            serve_count = 0;
            axi_read(address, data, response, dropped);
            if (dropped) begin
                dropped_count = dropped_count + 1;
            end else if (response == 2'b10) begin
                slverr_count = slverr_count + 1;
                if (data != 0) fail("SLVERR read with data");
                if (serve_count > 1) fail("read served twice");
            end else if (response != 2'b00) begin
                fail("bad read response");
            end else if (serve_count != 1) begin
                fail($sformatf("read at %h served %0d times", address, serve_count));
            end else if (data !== served_data) begin
                fail($sformatf("read at %h gave %h, expected %h", address, data, served_data));
            end
        end
    endtask

    function automatic logic [11:0] random_address();
        logic [11:0] address;
        begin
            case ($urandom_range(0, 9))
                0: address = $urandom_range(0, 4095);
                1, 2: address = 12'h060 + 4 * $urandom_range(0, 7);
                3: address = 12'h028;
                4: address = 12'h030;
                default: address = 4 * $urandom_range(0, 16);
            endcase
            return address | $urandom_range(0, 3);
        end
    endfunction

    // A transfer whose valids fall after the readies rise and before the
    // handshake, as when the master is reset, on a steady AXI clock. The next
    // axi_clk edge comes before the reset reaches the slave.
    task automatic drop_before_handshake(input bit write);
        integer served;
        string  kind;
        begin
            kind = write ? "write" : "read";
            if (write) begin
                check_write(12'h02C, 32'h0, 4'hF);
            end
            @(negedge clk);
            while (!master_running) @(negedge clk);
            serve_count = 0;
            if (write) begin
                s_axi_awaddr = 12'h02C;
                s_axi_wdata = 32'h15;
                s_axi_wstrb = 4'hF;
                s_axi_awvalid = 1'b1;
                s_axi_wvalid = 1'b1;
            end else begin
                s_axi_araddr = 12'h000;
                s_axi_arvalid = 1'b1;
            end
            @(negedge clk);
            while (!(s_axi_awready || s_axi_arready)) @(negedge clk);
            #0.2;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
            s_axi_aresetn = 1'b0;
            axi_reset_epoch = axi_reset_epoch + 1;
            repeat (3) @(posedge axi_clk);
            @(negedge clk);
            #0.3 s_axi_aresetn = 1'b1;
            while (!master_running) begin
                @(negedge clk);
                if (s_axi_bvalid || s_axi_rvalid) fail("response to a transfer dropped before its handshake");
            end
            served = serve_count;
            if (REQUEST_AT_HANDSHAKE && served != 0) begin
                fail($sformatf("%s dropped before its handshake was served", kind));
            end
            if (!REQUEST_AT_HANDSHAKE && served != 1) begin
                fail($sformatf("%s handed over with its readies served %0d times", kind, served));
            end
            if (write) begin
                check_read(12'h02C);
            end
        end
    endtask

    // A core reset that the slave sees at the handshake edge alone: the AXI
    // clock stops once the readies are up and runs again after the reset has
    // ended, so the flag is sampled at the handshake and gone at the next edge
    task automatic core_reset_at_handshake(input bit write);
        logic [31:0] data;
        logic [1:0]  response;
        bit          dropped;
        string       kind;
        begin
            kind = write ? "write" : "read";
            fork
                begin
                    serve_count = 0;
                    if (write) begin
                        axi_write(12'h02C, 32'h2A, 4'hF, response, dropped);
                    end else begin
                        axi_read(12'h000, data, response, dropped);
                    end
                end
                begin
                    @(negedge clk);
                    while (!(s_axi_awready || s_axi_arready)) @(negedge clk);
                    #0.2 hold_enable_low = 1'b1;
                    rst_n = 1'b0;
                    @(negedge clk);
                    #0.3 rst_n = 1'b1;
                    repeat (8) @(negedge clk);
                    hold_enable_low = 1'b0;
                end
            join
            if (response != 2'b10) begin
                fail($sformatf("%s with the core reset seen at its handshake answered %b, not SLVERR", kind, response));
            end else if (!write && data != 0) begin
                fail("SLVERR read with data");
            end
            if (serve_count != 0) begin
                fail($sformatf("%s with the core reset seen at its handshake served", kind));
            end
        end
    endtask

    task automatic random_transfer();
        begin
            if ($urandom_range(0, 1)) begin
                check_write(random_address(), $urandom, $urandom);
            end else begin
                check_read(random_address());
            end
        end
    endtask

    // Watchdog
    initial begin
        #200000;
        fail("watchdog");
        $finish;
    end

    integer seed = 1;
    integer trace_from = 0;
    integer trace_to = 0;
    integer n;
    integer delay;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        if ($value$plusargs("trace_from=%d", trace_from)) begin
            trace_to = trace_from + 200;
        end
        model_reset();
        m_command = 0;

        // Power-up with both resets
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (10) @(negedge clk);
        checking = 1'b1;
        check_read(12'h000);

        // Ordinary traffic on a stopping AXI clock
        for (n = 0; n < 400; n++) begin
            random_transfer();
        end

        // Core reset alone in mid-transfer, then an access right after
        for (n = 0; n < 40; n++) begin
            fork
                random_transfer();
                begin
                    repeat ($urandom_range(0, 12)) @(negedge clk);
                    #0.2 rst_n = 1'b0;
                    repeat ($urandom_range(0, 6)) @(negedge clk);
                    #0.3 rst_n = 1'b1;
                end
            join
            wait (rst_n);
            @(negedge clk);
            random_transfer();
            check_read(12'h008);
        end
        for (n = 0; n < 4; n++) begin
            core_reset_at_handshake(n % 2 == 0);
            random_transfer();
        end

        // AXI reset alone in mid-transfer, then an access right after; the
        // AXI clock is sometimes stopped through the reset and beyond
        for (n = 0; n < 40; n++) begin
            check_write(12'h02C, 32'h1F, 4'hF);
            fork
                random_transfer();
                begin
                    repeat ($urandom_range(0, 12)) @(negedge clk);
                    #0.2 s_axi_aresetn = 1'b0;
                    axi_reset_epoch = axi_reset_epoch + 1;
                    hold_enable_low = ($urandom_range(0, 3) == 0);
                    repeat ($urandom_range(1, 6)) @(negedge clk);
                    // A running AXI clock must see the reset at three edges
                    if (!hold_enable_low) begin
                        repeat (3) @(posedge axi_clk);
                        @(negedge clk);
                    end
                    #0.3 s_axi_aresetn = 1'b1;
                    if (hold_enable_low) begin
                        repeat ($urandom_range(0, 30)) @(negedge clk);
                        hold_enable_low = 1'b0;
                    end
                end
            join
            random_transfer();
            check_read(12'h028);
        end

        // Transfers dropped before their handshake
        enable_stops = 1'b0;
        for (n = 0; n < 8; n++) begin
            drop_before_handshake(n % 2 == 0);
        end
        enable_stops = 1'b1;
        for (n = 0; n < 20; n++) begin
            random_transfer();
        end

        // Both resets together, and a steady AXI clock
        enable_stops = 1'b0;
        fork
            random_transfer();
            begin
                repeat ($urandom_range(0, 8)) @(negedge clk);
                rst_n = 1'b0;
                s_axi_aresetn = 1'b0;
                axi_reset_epoch = axi_reset_epoch + 1;
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
                s_axi_aresetn = 1'b1;
            end
        join
        for (n = 0; n < 100; n++) begin
            random_transfer();
        end

        $display("transfers done: %0d set-with-clear cycles, %0d SLVERR, %0d dropped, %0d readies without a handshake",
                 set_clear_hits, slverr_count, dropped_count, readies_unanswered);
        if (set_clear_hits == 0) fail("no cause was set in the cycle of its clear");
        if (readies_unanswered == 0) fail("no transfer was dropped before its handshake");
        if (slverr_count == 0) fail("no SLVERR seen");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
