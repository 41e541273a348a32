// Scan chain view of a layout against its netlist: every flop and chain end in shift
`timescale 1ns/1ps

module scan_view_tb;

    // The view's chains and flops, with each flop's output read by its name in the netlist:
    // VIEW_CHAINS, VIEW_FLOPS, VIEW_LENGTH, VIEW_INVERTED, FLOP_CHAIN, FLOP_POSITION,
    // FLOP_OUTPUT_INVERTED, flop_name and flop_output
    `include "scan_view.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int WINDOW = 64;

    logic                clk = 1'b0;
    logic                rst_n = 1'b1;
    logic                s_axi_aresetn = 1'b1;
    logic                axi_clk_en = 1'b0;
    logic [7:0]          fe_sample0 = '0;
    logic [7:0]          fe_sample1 = '0;
    logic [1:0]          fe_track = '0;
    logic                fe_sync = 1'b0;
    logic                fe_valid = 1'b0;
    logic [1:0]          det_decision = '0;
    logic                det_valid = 1'b0;
    logic [7:0]          lookup_index = '0;
    logic                lookup_valid = 1'b0;
    wire  [255:0]        lookup_word;
    wire                 lookup_word_valid;
    logic [11:0]         s_axi_awaddr = '0;
    logic [2:0]          s_axi_awprot = '0;
    logic                s_axi_awvalid = 1'b0;
    wire                 s_axi_awready;
    logic [31:0]         s_axi_wdata = '0;
    logic [3:0]          s_axi_wstrb = '0;
    logic                s_axi_wvalid = 1'b0;
    wire                 s_axi_wready;
    wire  [1:0]          s_axi_bresp;
    wire                 s_axi_bvalid;
    logic                s_axi_bready = 1'b0;
    logic [11:0]         s_axi_araddr = '0;
    logic [2:0]          s_axi_arprot = '0;
    logic                s_axi_arvalid = 1'b0;
    wire                 s_axi_arready;
    wire  [31:0]         s_axi_rdata;
    wire  [1:0]          s_axi_rresp;
    wire                 s_axi_rvalid;
    logic                s_axi_rready = 1'b0;
    wire                 irq;
    logic                scan_en = 1'b1;
    logic [VIEW_CHAINS-1:0] scan_in = '0;
    wire  [VIEW_CHAINS-1:0] scan_out;

    atic dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    int longest;
    int cycles;
    logic [VIEW_CHAINS-1:0] shifted_in [$];
    int mismatches [VIEW_CHAINS];
    string first [VIEW_CHAINS];

    // At the falling edge of cycle n, the flop at position p holds the bit shifted in at cycle
    // n - p, and scan_out shows the bit of cycle n - length
    task automatic compare(int cycle);
        for (int flop = 0; flop < VIEW_FLOPS; flop++) begin
            int chain = FLOP_CHAIN[flop];
            int delay = FLOP_POSITION[flop];
            if (cycle < delay) continue;
            if (flop_output[flop] !== (shifted_in[cycle - delay][chain] ^ FLOP_OUTPUT_INVERTED[flop])) begin
                if (mismatches[chain]++ == 0)
                    first[chain] = $sformatf("position %0d (%s) shows %b at cycle %0d", delay, flop_name[flop],
                        flop_output[flop], cycle);
            end
        end
        for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
            if (cycle < VIEW_LENGTH[chain]) continue;
            if (scan_out[chain] !== (shifted_in[cycle - VIEW_LENGTH[chain]][chain] ^ VIEW_INVERTED[chain])) begin
                if (mismatches[chain]++ == 0)
                    first[chain] = $sformatf("scan_out shows %b at cycle %0d", scan_out[chain], cycle);
            end
        end
    endtask

    initial begin
        int passed;
        int failed;
        passed = 0;
        failed = 0;
        longest = 0;
        foreach (VIEW_LENGTH[chain]) longest = VIEW_LENGTH[chain] > longest ? VIEW_LENGTH[chain] : longest;
        cycles = longest + WINDOW;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            compare(cycle);
            for (int chain = 0; chain < VIEW_CHAINS; chain++) scan_in[chain] = $urandom_range(1);
            shifted_in.push_back(scan_in);
        end

        for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                passed++;
            end else begin
                failed++;
                $display("FAIL  chain %0d: %0d mismatches, first %s", chain, mismatches[chain], first[chain]);
            end
        end
        $display("scan view: %0d chains, %0d flops, %0d cycles; %0d passed, %0d failed", VIEW_CHAINS, VIEW_FLOPS,
            cycles, passed, failed);
        if (failed) $error("scan view: %0d failed", failed);
        $finish;
    end

endmodule
