// AXI4-Lite master tasks for the unit tests, included inside a testbench
// module that declares clk, axi_clk, the s_axi_ signals and axi_reset_epoch,
// which the testbench counts up at every AXI reset so that a transfer caught
// by one is dropped. Like a real master, a new transfer starts only after an
// axi_clk edge has seen s_axi_aresetn high.
logic master_running = 1'b0;

always @(posedge axi_clk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
        master_running <= 1'b0;
    end else begin
        master_running <= 1'b1;
    end
end

// Signals change only at clk falling edges, and a handshake is counted at the
// next axi_clk edge once valid and ready are both seen high.

task automatic axi_wait_handshake(input integer kind, input integer epoch, output bit dropped);
    bit seen;
    begin
        seen = 0;
        dropped = 0;
        forever begin
            if (axi_reset_epoch != epoch) begin
                dropped = 1;
            end else begin
                case (kind)
                    0: seen = s_axi_awready;
                    1: seen = s_axi_bvalid;
                    2: seen = s_axi_arready;
                    default: seen = s_axi_rvalid;
                endcase
            end
            if (seen || dropped) break;
            @(negedge clk);
        end
        if (!dropped) begin
            @(posedge axi_clk);
        end
    end
endtask

task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe,
                         output [1:0] response, output bit dropped);
    integer epoch;
    begin
        @(negedge clk);
        while (!master_running) @(negedge clk);
        epoch = axi_reset_epoch;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        axi_wait_handshake(0, epoch, dropped);
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (!dropped) begin
            repeat ($urandom_range(0, 3)) @(negedge clk);
            s_axi_bready = 1'b1;
            axi_wait_handshake(1, epoch, dropped);
            response = s_axi_bresp;
            @(negedge clk);
            s_axi_bready = 1'b0;
        end
    end
endtask

task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response,
                        output bit dropped);
    integer epoch;
    begin
        @(negedge clk);
        while (!master_running) @(negedge clk);
        epoch = axi_reset_epoch;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        axi_wait_handshake(2, epoch, dropped);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        if (!dropped) begin
            repeat ($urandom_range(0, 3)) @(negedge clk);
            s_axi_rready = 1'b1;
            axi_wait_handshake(3, epoch, dropped);
            data = s_axi_rdata;
            response = s_axi_rresp;
            @(negedge clk);
            s_axi_rready = 1'b0;
        end
    end
endtask
