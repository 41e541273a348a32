// Register file on clk. It serves an AXI request from the slave only in a
// cycle with axi_clk_en high, so each request acts once and its answer is
// stable at the axi_clk edge that samples it. It also makes the AXI domain's
// reset and the flag through which the slave sees every core reset.
module atic_registers #(
    parameter TAPS = 10
) (
    input          clk,
    input          rst,
    input          scan_en,
    input          axi_clk_en,
    input          axi_reset_request,

    // AXI domain control
    output         axi_rst,
    output         core_reset_flag,

    // Request from the slave, answer back
    input          req_toggle,
    input          req_write,
    input  [9:0]   req_address,
    input  [31:0]  req_wdata,
    input  [3:0]   req_wstrb,
    output         ack_toggle,
    output [31:0]  response_data,
    output         interrupt_level,

    // Commands to the sequencer
    output [6:0]   command,
    input          arm_refused,
    input          cal_refused,
    input          table_refused,

    // Configuration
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

    // Status
    input          cal_busy,
    input          table_busy,
    input  [2:0]   armed,
    input  [2:0]   complete,
    input  [1:0]   outcome,
    input  [3:0]   pass_number,
    input  [13:0]  base_count,
    input  [13:0]  replay_count,

    // Events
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

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_CAL_INDEX = 10'h002;
    localparam [9:0] ADDR_CAL_CONFIG = 10'h003;
    localparam [9:0] ADDR_OFFSETS = 10'h004;
    localparam [9:0] ADDR_TARGET = 10'h005;
    localparam [9:0] ADDR_DET_LATENCY = 10'h006;
    localparam [9:0] ADDR_STATUS = 10'h008;
    localparam [9:0] ADDR_COUNTS = 10'h009;
    localparam [9:0] ADDR_IRQ_STATUS = 10'h00A;
    localparam [9:0] ADDR_IRQ_ENABLE = 10'h00B;
    localparam [9:0] ADDR_ERROR = 10'h00C;
    localparam [9:0] ADDR_TEST_CONTROL = 10'h00D;
    localparam [9:0] ADDR_PARITY_LOG = 10'h00E;
    localparam [9:0] ADDR_TABLE_INDEX = 10'h010;
    localparam [6:0] ADDR_WINDOW = 7'h03;

    localparam [31:0] ID_VALUE = 32'h4154_0001 + TAPS * 256;

    reg          axi_reset_q;
    reg          axi_reset_edge;
    reg          core_reset_flag_q;
    reg          ack_toggle_q;
    reg  [31:0]  response_data_q;
    reg  [6:0]   command_q;

    reg  [7:0]   cal_index_q;
    reg  [2:0]   fit_passes_minus1_q;
    reg          from_stored_q;
    reg  [4:0]   step_shift_q;
    reg  [5:0]   offset_upper_q;
    reg  [5:0]   offset_lower_q;
    reg  [7:0]   g0_q;
    reg  [7:0]   g1_q;
    reg  [7:0]   g2_q;
    reg  [6:0]   det_latency_q;
    reg  [5:0]   irq_status;
    reg  [5:0]   irq_enable;
    reg  [3:0]   error_status;
    reg  [7:0]   table_index_q;
    reg  [255:0] window;
    reg          window_parity_q;
    reg          parity_invert;
    reg          parity_failed;
    reg  [7:0]   parity_log_index;
    reg  [1:0]   parity_log_kind;

    reg  [31:0]  read_data;
    integer      i;

    // AXI reset, held until two axi_clk edges have passed after release
    always @(posedge clk) begin
        if (axi_reset_request) begin
            axi_reset_q <= 1'b1;
            axi_reset_edge <= 1'b0;
        end else if (axi_reset_q & axi_clk_en) begin
            axi_reset_edge <= 1'b1;
            axi_reset_q <= ~axi_reset_edge;
        end
    end

    // The synchronized request joins in at once, so that a short reset still
    // reaches the slave before a master that has left reset can offer a transfer
    wire axi_reset = axi_reset_request | axi_reset_q;

    assign axi_rst = axi_reset & ~scan_en;

    // Core reset flag, dropped only at an axi_clk edge that has sampled it
    always @(posedge clk) begin
        if (rst) begin
            core_reset_flag_q <= 1'b1;
        end else if (axi_clk_en) begin
            core_reset_flag_q <= 1'b0;
        end
    end

    // Request taken once, in a cycle that ends on an axi_clk edge
    wire request_pending = (req_toggle != ack_toggle_q) & ~axi_reset & ~core_reset_flag_q;
    wire serve = axi_clk_en & request_pending;
    wire write = serve & req_write;

    always @(posedge clk) begin
        if (rst | axi_reset) begin
            ack_toggle_q <= 1'b0;
        end else if (serve) begin
            ack_toggle_q <= ~ack_toggle_q;
        end
    end

    always @(posedge clk) begin
        if (serve) begin
            response_data_q <= read_data;
        end
    end

    // Address decode
    wire select_ctrl = req_address == ADDR_CTRL;
    wire select_cal_index = req_address == ADDR_CAL_INDEX;
    wire select_cal_config = req_address == ADDR_CAL_CONFIG;
    wire select_offsets = req_address == ADDR_OFFSETS;
    wire select_target = req_address == ADDR_TARGET;
    wire select_det_latency = req_address == ADDR_DET_LATENCY;
    wire select_irq_status = req_address == ADDR_IRQ_STATUS;
    wire select_irq_enable = req_address == ADDR_IRQ_ENABLE;
    wire select_error = req_address == ADDR_ERROR;
    wire select_test_control = req_address == ADDR_TEST_CONTROL;
    wire select_parity_log = req_address == ADDR_PARITY_LOG;
    wire select_table_index = req_address == ADDR_TABLE_INDEX;
    wire select_window = req_address[9:3] == ADDR_WINDOW;

    // Write masks
    wire write_calibration = write & ~cal_busy;
    wire write_det_latency = write & select_det_latency & ~armed[0];
    wire write_table = write & ~table_busy;

    // Commands in bit order, judged by the sequencer
    wire [2:0] table_commands = req_wdata[10:8] & {3{req_wstrb[1]}};
    wire       cal_command = req_wdata[4] & req_wstrb[0];
    wire [2:0] arm_commands = req_wdata[2:0] & {3{req_wstrb[0]}};

    always @(posedge clk) begin
        if (rst) begin
            command_q <= 7'd0;
        end else if (write & select_ctrl) begin
            command_q <= {table_commands, cal_command, arm_commands};
        end else begin
            command_q <= 7'd0;
        end
    end

    // Calibration settings, frozen while a calibration runs
    always @(posedge clk) begin
        if (rst) begin
            cal_index_q <= 8'd0;
            fit_passes_minus1_q <= 3'd0;
            from_stored_q <= 1'b0;
            step_shift_q <= 5'd0;
            offset_upper_q <= 6'd0;
            offset_lower_q <= 6'd0;
            g0_q <= 8'd0;
            g1_q <= 8'd0;
            g2_q <= 8'd0;
        end else if (write_calibration) begin
            if (select_cal_index & req_wstrb[0]) begin
                cal_index_q <= req_wdata[7:0];
            end
            if (select_cal_config & req_wstrb[0]) begin
                fit_passes_minus1_q <= req_wdata[2:0];
                from_stored_q <= req_wdata[4];
            end
            if (select_cal_config & req_wstrb[1]) begin
                step_shift_q <= req_wdata[12:8];
            end
            if (select_offsets & req_wstrb[0]) begin
                offset_upper_q <= req_wdata[5:0];
            end
            if (select_offsets & req_wstrb[1]) begin
                offset_lower_q <= req_wdata[13:8];
            end
            if (select_target & req_wstrb[0]) begin
                g0_q <= req_wdata[7:0];
            end
            if (select_target & req_wstrb[1]) begin
                g1_q <= req_wdata[15:8];
            end
            if (select_target & req_wstrb[2]) begin
                g2_q <= req_wdata[23:16];
            end
        end
    end

    // Detector latency, frozen while the main stream is armed or capturing
    always @(posedge clk) begin
        if (rst) begin
            det_latency_q <= 7'd0;
        end else if (write_det_latency & req_wstrb[0]) begin
            det_latency_q <= req_wdata[6:0];
        end
    end

    // Interrupt enable
    always @(posedge clk) begin
        if (rst) begin
            irq_enable <= 6'd0;
        end else if (write & select_irq_enable & req_wstrb[0]) begin
            irq_enable <= req_wdata[5:0];
        end
    end

    // Causes and errors, a set in the cycle of its clear wins
    wire [3:0] error_set = {decision_missing, table_refused, cal_refused, arm_refused};
    wire [3:0] error_clear = {4{write & select_error & req_wstrb[0]}} & req_wdata[3:0];
    wire [5:0] irq_set = {parity_fail, |error_set, table_done, capture_done, cal_done, pass_done};
    wire [5:0] irq_clear = {6{write & select_irq_status & req_wstrb[0]}} & req_wdata[5:0];

    always @(posedge clk) begin
        if (rst) begin
            error_status <= 4'd0;
            irq_status <= 6'd0;
        end else begin
            error_status <= (error_status & ~error_clear) | error_set;
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    assign interrupt_level = |(irq_status & irq_enable);

    // Parity log, where a failure in the cycle of its clear loads afresh
    wire parity_clear = write & select_parity_log & req_wstrb[0] & req_wdata[0];
    wire parity_log_load = parity_fail & (~parity_failed | parity_clear);

    always @(posedge clk) begin
        if (rst) begin
            parity_failed <= 1'b0;
            parity_log_index <= 8'd0;
            parity_log_kind <= 2'd0;
        end else if (parity_log_load) begin
            parity_failed <= 1'b1;
            parity_log_index <= parity_fail_index;
            parity_log_kind <= parity_fail_kind;
        end else if (parity_clear) begin
            parity_failed <= 1'b0;
            parity_log_index <= 8'd0;
            parity_log_kind <= 2'd0;
        end
    end

    // Table index and window, frozen while a table command runs
    always @(posedge clk) begin
        if (rst) begin
            table_index_q <= 8'd0;
        end else if (write_table & select_table_index & req_wstrb[0]) begin
            table_index_q <= req_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            parity_invert <= 1'b0;
        end else if (write_table & select_test_control & req_wstrb[0]) begin
            parity_invert <= req_wdata[0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            window <= 256'd0;
        end else if (table_read_valid) begin
            window <= read_word;
        end else begin
            for (i = 0; i < 32; i = i + 1) begin
                if (write_table & select_window & (req_address[2:0] == i[4:2]) & req_wstrb[i % 4]) begin
                    window[8*i +: 8] <= req_wdata[8*(i % 4) +: 8];
                end
            end
        end
    end

    // Parity bit of a table write, frozen with the window from the edge that
    // takes the command, so the write carries it however long it waits
    always @(posedge clk) begin
        if (~table_busy) begin
            window_parity_q <= (^window[254:0]) ^ parity_invert;
        end
    end

    // Read data
    always @(*) begin
        read_data = 32'd0;
        case (req_address)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_CAL_INDEX: read_data[7:0] = cal_index_q;
            ADDR_CAL_CONFIG: read_data = {19'd0, step_shift_q, 3'd0, from_stored_q, 1'b0, fit_passes_minus1_q};
            ADDR_OFFSETS: read_data = {18'd0, offset_lower_q, 2'd0, offset_upper_q};
            ADDR_TARGET: read_data = {8'd0, g2_q, g1_q, g0_q};
            ADDR_DET_LATENCY: read_data[6:0] = det_latency_q;
            ADDR_STATUS: read_data = {16'd0, pass_number, 1'b0, parity_failed, outcome, complete, armed, table_busy, cal_busy};
            ADDR_COUNTS: read_data = {2'd0, replay_count, 2'd0, base_count};
            ADDR_IRQ_STATUS: read_data[5:0] = irq_status;
            ADDR_IRQ_ENABLE: read_data[5:0] = irq_enable;
            ADDR_ERROR: read_data[3:0] = error_status;
            ADDR_TEST_CONTROL: read_data[0] = parity_invert;
            ADDR_PARITY_LOG: read_data = {14'd0, parity_log_kind, parity_log_index, 7'd0, parity_failed};
            ADDR_TABLE_INDEX: read_data[7:0] = table_index_q;
            default: begin
                if (select_window) begin
                    read_data = window[32*req_address[2:0] +: 32];
                end
            end
        endcase
    end

    assign core_reset_flag = core_reset_flag_q;
    assign ack_toggle = ack_toggle_q;
    assign response_data = response_data_q;
    assign command = command_q;
    assign cal_index = cal_index_q;
    assign fit_passes_minus1 = fit_passes_minus1_q;
    assign from_stored = from_stored_q;
    assign step_shift = step_shift_q;
    assign offset_upper = offset_upper_q;
    assign offset_lower = offset_lower_q;
    assign g0 = g0_q;
    assign g1 = g1_q;
    assign g2 = g2_q;
    assign det_latency = det_latency_q;
    assign table_index = table_index_q;
    assign table_window = window;
    assign window_parity = window_parity_q;

endmodule
