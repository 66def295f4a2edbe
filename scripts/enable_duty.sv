/* verilator coverage_off */
// functional clock gate for the RTL run, the PDK model is built on UDPs
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
/* verilator coverage_on */
