// Scan shift of every chain of a layout netlist, from an unknown start
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain table of the layout: CHAINS, CHAIN_LIMIT, SCAN_FLOPS, LENGTH and INVERTS
    `include "chains.svh"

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
    logic [CHAINS-1:0]   scan_in = '0;
    wire  [CHAINS-1:0]   scan_out;

    atic dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    // Shift: a new random bit into every chain at each falling edge, and the chain ends
    // recorded just before it
    int longest;
    int cycles;
    logic [CHAINS-1:0] shifted_in [$];
    logic [CHAINS-1:0] shifted_out [$];

    initial begin
        longest = 0;
        foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
        cycles = longest + WINDOW;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            shifted_out.push_back(scan_out);
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = $urandom_range(1);
            shifted_in.push_back(scan_in);
        end
        judge();
        $finish;
    end

    // A chain of n flops shows the bit shifted in n cycles before, inverted if its path inverts
    function automatic bit flushes(int chain, int delay, bit inverted);
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ inverted)) return 0;
        end
        return 1;
    endfunction

    task automatic judge();
        int passed = 0;
        int failed = 0;
        int flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string seen = "no shifted pattern";
            bit good = flushes(chain, LENGTH[chain], INVERTS[chain]);
            for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
                if (flushes(chain, delay, 1'b0)) seen = $sformatf("%0d flops, not inverting", delay);
                if (flushes(chain, delay, 1'b1)) seen = $sformatf("%0d flops, inverting", delay);
            end
            if (LENGTH[chain] > CHAIN_LIMIT || LENGTH[chain] == 0) good = 0;
            flops += LENGTH[chain];
            if (good) begin
                passed++;
                $display("ok    chain %0d: %s", chain, seen);
            end else begin
                failed++;
                $display("FAIL  chain %0d: traced %0d flops, %s, limit %0d; shifting shows %s", chain, LENGTH[chain],
                    INVERTS[chain] ? "inverting" : "not inverting", CHAIN_LIMIT, seen);
            end
        end
        if (flops != SCAN_FLOPS) begin
            failed++;
            $display("FAIL  chains hold %0d flops of %0d scan flops", flops, SCAN_FLOPS);
        end
        $display("scan shift: %0d chains, longest %0d, %0d flops; %0d passed, %0d failed", CHAINS, longest, flops, passed, failed);
        if (failed) $error("scan shift: %0d failed", failed);
    endtask

endmodule
