// Smoke test of the whole top: capture three windows, calibrate, look up
`timescale 1ns/1ps
module atic_smoke_tb;

    parameter TAPS = 10;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    logic axi_clk_en = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    always @(negedge clk) begin
        axi_clk_en <= ~axi_clk_en;
    end

    logic [7:0]  fe_sample0 = 8'd0;
    logic [7:0]  fe_sample1 = 8'd0;
    logic [1:0]  fe_track = 2'd3;
    logic        fe_sync = 1'b0;
    logic        fe_valid = 1'b0;
    logic [1:0]  det_decision = 2'd0;
    logic        det_valid = 1'b0;
    logic [7:0]  lookup_index = 8'd0;
    logic        lookup_valid = 1'b0;
    wire [255:0] lookup_word;
    wire         lookup_word_valid;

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
    wire [25:0]  scan_out;
    integer      axi_reset_epoch = 0;

    atic #(
        .TAPS        (TAPS),
        .SCAN_CHAINS (26)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axi_aresetn     (s_axi_aresetn),
        .axi_clk_en        (axi_clk_en),
        .fe_sample0        (fe_sample0),
        .fe_sample1        (fe_sample1),
        .fe_track          (fe_track),
        .fe_sync           (fe_sync),
        .fe_valid          (fe_valid),
        .det_decision      (det_decision),
        .det_valid         (det_valid),
        .lookup_index      (lookup_index),
        .lookup_valid      (lookup_valid),
        .lookup_word       (lookup_word),
        .lookup_word_valid (lookup_word_valid),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awprot      (3'd0),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arprot      (3'd0),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .irq               (irq),
        .scan_en           (scan_en),
        .scan_in           (26'd0),
        .scan_out          (scan_out)
    );

    wire axi_clk = dut.axi_clk;

    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("BENCH FAIL at %0t: %s", $time, message);
        end
    endtask

    `include "atic_axi_slave_master.svh"

    task automatic write_register(input [11:0] address, input [31:0] data);
        logic [1:0] response;
        bit dropped;
        begin
            axi_write(address, data, 4'hF, response, dropped);
            if (dropped || response != 2'b00) fail($sformatf("write to %h failed", address));
        end
    endtask

    task automatic read_register(input [11:0] address, output [31:0] data);
        logic [1:0] response;
        bit dropped;
        begin
            axi_read(address, data, response, dropped);
            if (dropped || response != 2'b00) fail($sformatf("read of %h failed", address));
        end
    endtask

    // Front end: one window of each track, decisions as the signs of the main samples
    task automatic send_track(input [1:0] track);
        begin
            @(negedge clk);
            fe_track = track;
            fe_valid = 1'b1;
            fe_sync = 1'b1;
            for (int n = 0; n < 4096 + 16; n++) begin
                fe_sample0 = $urandom;
                fe_sample1 = $urandom;
                det_valid = 1'b1;
                det_decision = {~fe_sample1[7], ~fe_sample0[7]};
                @(negedge clk);
                fe_sync = 1'b0;
            end
            fe_valid = 1'b0;
            det_valid = 1'b0;
        end
    endtask

    // Lookups at the densest legal rate, never unknown
    always @(negedge clk) begin
        lookup_valid = rst_n && !lookup_valid;
        lookup_index = $urandom;
    end

    logic out_of_reset = 1'b0;

    always @(posedge clk) begin
        if (out_of_reset && ($isunknown(lookup_word_valid) || (lookup_word_valid === 1'b0 && lookup_word !== 256'd0))) begin
            fail("lookup port unknown, or a word without valid");
        end
        if (out_of_reset && $isunknown({s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                                        s_axi_rdata, s_axi_rresp, s_axi_rvalid, irq, scan_out})) begin
            fail("AXI port or irq unknown");
        end
    end

    // Pass lengths from the pass_done pulses
    integer edge_count = 0;
    integer last_pass_edge = 0;
    integer longest_pass = 0;
    integer passes = 0;

    always @(negedge clk) edge_count = edge_count + 1;

    logic calibrating = 1'b0;

    always @(posedge clk) begin
        if (dut.pass_done && calibrating) begin
            passes = passes + 1;
            if (edge_count - last_pass_edge > longest_pass) longest_pass = edge_count - last_pass_edge;
            last_pass_edge = edge_count;
        end
        if (dut.u_registers.serve && dut.req_write && dut.req_address == 10'h001 && dut.req_wdata[4]) begin
            last_pass_edge = edge_count;
            calibrating = 1'b1;
        end
    end

    logic [31:0] value;

    initial begin
        #1000000;
        fail("watchdog");
        $finish;
    end

    initial begin
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (10) @(negedge clk);
        out_of_reset = 1'b1;

        read_register(12'h000, value);
        if (value !== (32'h4154_0001 | (TAPS << 8))) fail("ID wrong");
        write_register(12'h004, 32'h400);
        do read_register(12'h020, value); while (value[1]);

        write_register(12'h014, {8'd0, 8'd8, 8'd24, 8'd40});
        write_register(12'h00C, {19'd0, 5'd12, 3'd0, 1'b0, 1'b0, 3'd2});
        write_register(12'h010, {18'd0, 6'd1, 2'd0, 6'd63});
        write_register(12'h008, 32'd17);
        write_register(12'h02C, 32'h3);

        write_register(12'h004, 32'h7);
        send_track(2'd0);
        send_track(2'd1);
        send_track(2'd2);
        do read_register(12'h020, value); while (value[7:5] != 3'b111);

        write_register(12'h004, 32'h10);
        do read_register(12'h028, value); while (!value[1]);
        read_register(12'h020, value);
        $display("TAPS %0d: outcome %0d, %0d passes, longest pass %0d cycles", TAPS, value[9:8], passes, longest_pass);
        if (value[9:8] != 2'd1 && value[9:8] != 2'd2) fail("no outcome");
        if (passes != 5) fail("wrong number of passes");
        if (longest_pass > 4160) fail("pass longer than 4,160 cycles");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
