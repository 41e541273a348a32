// The testbench on a layout's netlist, with the toggles of every net written to a SAIF file
`timescale 1ns/1ps

module activity_tb;

    atic_tb bench ();

    initial begin
        string file = "activity.saif";
        void'($value$plusargs("saif=%s", file));
        $dumpfile(file);
        $dumpvars(0, bench.dut);
    end

endmodule
