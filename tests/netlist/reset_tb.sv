// Reset of a netlist from an all-unknown start, with the AXI clock stopped through both resets
`timescale 1ns/1ps

module reset_tb;

    localparam real PERIOD_NS = 1.0;
    localparam int TIMEOUT_CYCLES = 3000;

    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h020;
    localparam logic [11:0] IRQ_STATUS = 12'h028;
    localparam logic [11:0] IRQ_ENABLE = 12'h02C;
    localparam logic [31:0] TABLE_CLEAR = 32'h400;
    localparam logic [31:0] TABLE_BUSY = 32'h2;
    localparam logic [31:0] TABLE_DONE = 32'h8;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          s_axi_aresetn = 1'b0;
    logic          axi_clk_en = 1'b0;
    logic [7:0]    fe_sample0 = '0;
    logic [7:0]    fe_sample1 = '0;
    logic [1:0]    fe_track = '0;
    logic          fe_sync = 1'b0;
    logic          fe_valid = 1'b0;
    logic [1:0]    det_decision = '0;
    logic          det_valid = 1'b0;
    logic [7:0]    lookup_index = '0;
    logic          lookup_valid = 1'b0;
    wire  [255:0]  lookup_word;
    wire           lookup_word_valid;
    logic [11:0]   s_axi_awaddr = '0;
    logic [2:0]    s_axi_awprot = '0;
    logic          s_axi_awvalid = 1'b0;
    wire           s_axi_awready;
    logic [31:0]   s_axi_wdata = '0;
    logic [3:0]    s_axi_wstrb = '0;
    logic          s_axi_wvalid = 1'b0;
    wire           s_axi_wready;
    wire  [1:0]    s_axi_bresp;
    wire           s_axi_bvalid;
    logic          s_axi_bready = 1'b0;
    logic [11:0]   s_axi_araddr = '0;
    logic [2:0]    s_axi_arprot = '0;
    logic          s_axi_arvalid = 1'b0;
    wire           s_axi_arready;
    wire  [31:0]   s_axi_rdata;
    wire  [1:0]    s_axi_rresp;
    wire           s_axi_rvalid;
    logic          s_axi_rready = 1'b0;
    wire           irq;
    logic          scan_en = 1'b0;
    logic [27:0]   scan_in = '0;
    wire  [27:0]   scan_out;

    atic dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    // Every input changes at a falling edge, and the outputs are looked at there. Once the AXI
    // clock runs, axi_clk_en is high in every other cycle, which then ends on an axi_clk edge.
    event tick;
    logic axi_running = 1'b0;
    int cycle = 0;
    int faults = 0;
    int looked = 0;
    logic core_checked = 1'b0;
    logic axi_checked = 1'b0;
    logic word_checked = 1'b0;

    task automatic expect_known(string name, logic [255:0] value);
        looked++;
        if ($isunknown(value)) begin
            faults++;
            if (faults <= 20) $display("FAIL  cycle %0d: %s is %h", cycle, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (axi_running) axi_clk_en = ~axi_clk_en;
        cycle++;
        if (core_checked) expect_known("lookup_word_valid", lookup_word_valid);
        if (word_checked) expect_known("lookup_word", lookup_word);
        if (axi_checked) begin
            expect_known("s_axi_awready", s_axi_awready);
            expect_known("s_axi_wready", s_axi_wready);
            expect_known("s_axi_bvalid", s_axi_bvalid);
            expect_known("s_axi_bresp", s_axi_bresp);
            expect_known("s_axi_arready", s_axi_arready);
            expect_known("s_axi_rvalid", s_axi_rvalid);
            expect_known("s_axi_rresp", s_axi_rresp);
            expect_known("irq", irq);
            if (s_axi_rvalid === 1'b1) expect_known("s_axi_rdata", s_axi_rdata);
        end
        if (cycle > TIMEOUT_CYCLES) begin
            $display("FAIL  no end after %0d cycles", TIMEOUT_CYCLES);
            faults++;
            finish();
        end
        -> tick;
    end

    // AXI master: it changes its outputs just after an axi_clk edge, and a handshake takes place
    // at the edge that ends a cycle with axi_clk_en, valid and ready high
    task automatic after_axi_edge();
        do @tick; while (axi_clk_en);
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        after_axi_edge();
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        do @tick; while (!(axi_clk_en && s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
        @tick;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        do @tick; while (!(axi_clk_en && s_axi_bvalid === 1'b1));
        @tick;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        after_axi_edge();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do @tick; while (!(axi_clk_en && s_axi_arready === 1'b1));
        @tick;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        do @tick; while (!(axi_clk_en && s_axi_rvalid === 1'b1));
        data = s_axi_rdata;
        @tick;
        s_axi_rready = 1'b0;
    endtask

    task automatic finish();
        $display("reset: %0d output values looked at, %0d unknown", looked, faults);
        if (faults) $error("reset: unknown outputs after reset");
        $finish;
    endtask

    initial begin
        logic [31:0] value;

        // Both resets from power-up, the AXI clock stopped; the core is reset from the third edge
        repeat (3) @tick;
        core_checked = 1'b1;
        repeat (12) @tick;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (20) @tick;

        // The AXI clock starts after both resets have ended; its outputs are defined from its first edge
        axi_running = 1'b1;
        after_axi_edge();
        axi_checked = 1'b1;

        // Clear the table so that a lookup has a known word, then look one up
        axi_write(IRQ_ENABLE, TABLE_DONE);
        axi_write(CTRL, TABLE_CLEAR);
        do axi_read(STATUS, value); while (value & TABLE_BUSY);
        axi_read(IRQ_STATUS, value);
        if (!(value & TABLE_DONE) || irq !== 1'b1) begin
            $display("FAIL  the table clear raised no interrupt (IRQ_STATUS %h, irq %b)", value, irq);
            faults++;
        end
        @tick;
        lookup_index = 8'd37;
        lookup_valid = 1'b1;
        @tick;
        lookup_valid = 1'b0;
        do @tick; while (lookup_word_valid !== 1'b1);
        word_checked = 1'b1;
        repeat (20) @tick;
        finish();
    end

endmodule
