// AXI4-Lite slave on axi_clk. It takes one transfer at a time and hands it to
// the register file on clk as a toggle with the fields held stable. The answer
// comes back as the register file's ack toggle, which is registered once here
// before it is compared, and every port output leaves its own axi_clk flop.
module atic_axi_slave (
    input         axi_clk,
    input         rst,
    input         core_reset_flag,

    // Write address and data
    input  [11:2] s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,

    // Write response
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,

    // Read address and data
    input  [11:2] s_axi_araddr,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    output        irq,

    // Register file side
    output        req_toggle,
    output        req_write,
    output [9:0]  req_address,
    output [31:0] req_wdata,
    output [3:0]  req_wstrb,
    input         ack_toggle,
    input  [31:0] response_data,
    input         interrupt_level
);

    localparam RESP_OKAY = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    reg        write_ready;
    reg        read_ready;
    reg        waiting;
    reg        bvalid;
    reg        rvalid;
    reg [1:0]  resp;
    reg [31:0] rdata;
    reg        irq_q;
    reg        req_toggle_q;
    reg        req_write_q;
    reg [9:0]  req_address_q;
    reg [31:0] req_wdata_q;
    reg [3:0]  req_wstrb_q;
    reg        ack_seen;

    wire idle = ~waiting & ~bvalid & ~rvalid;
    wire take_write = idle & ~core_reset_flag & s_axi_awvalid & s_axi_wvalid;
    wire take_read = idle & ~core_reset_flag & s_axi_arvalid & ~take_write;
    wire answered = ack_seen == req_toggle_q;
    wire respond = waiting & (core_reset_flag | answered);

    // Transfer state
    always @(posedge axi_clk) begin
        if (rst) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            waiting <= 1'b0;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            resp <= RESP_OKAY;
            rdata <= 32'd0;
        end else begin
            write_ready <= take_write;
            read_ready <= take_read;
            if (take_write | take_read) begin
                waiting <= 1'b1;
            end else if (respond) begin
                waiting <= 1'b0;
            end
            if (respond & req_write_q) begin
                bvalid <= 1'b1;
            end else if (s_axi_bready) begin
                bvalid <= 1'b0;
            end
            if (respond & ~req_write_q) begin
                rvalid <= 1'b1;
            end else if (s_axi_rready) begin
                rvalid <= 1'b0;
            end
            // A core reset turns any unanswered transfer into SLVERR
            if (respond) begin
                resp <= core_reset_flag ? RESP_SLVERR : RESP_OKAY;
                rdata <= core_reset_flag ? 32'd0 : response_data;
            end
        end
    end

    // Request to the register file
    always @(posedge axi_clk) begin
        if (rst | core_reset_flag) begin
            req_toggle_q <= 1'b0;
        end else if (take_write | take_read) begin
            req_toggle_q <= ~req_toggle_q;
        end
    end

    always @(posedge axi_clk) begin
        if (take_write | take_read) begin
            req_write_q <= take_write;
            req_address_q <= take_write ? s_axi_awaddr : s_axi_araddr;
            req_wdata_q <= s_axi_wdata;
            req_wstrb_q <= s_axi_wstrb;
        end
    end

    // Ack and interrupt from the clk domain
    always @(posedge axi_clk) begin
        if (rst) begin
            ack_seen <= 1'b0;
            irq_q <= 1'b0;
        end else begin
            ack_seen <= ack_toggle;
            irq_q <= interrupt_level;
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_arready = read_ready;
    assign s_axi_bresp = resp;
    assign s_axi_bvalid = bvalid;
    assign s_axi_rresp = resp;
    assign s_axi_rdata = rdata;
    assign s_axi_rvalid = rvalid;
    assign irq = irq_q;
    assign req_toggle = req_toggle_q;
    assign req_write = req_write_q;
    assign req_address = req_address_q;
    assign req_wdata = req_wdata_q;
    assign req_wstrb = req_wstrb_q;

endmodule
