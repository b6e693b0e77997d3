// Registered copies of a one-bit control signal, a synchronous reset or a slot
// strobe, one per distant load group. Each copy powers up set.
module gw_reset_copy #(
    parameter COPIES = 1
) (
    input               clk,
    input               rst_in,
    output [COPIES-1:0] rst_out
);
`ifdef SIM
    reg [COPIES-1:0] copies;

    initial copies = {COPIES{1'b1}};

    always @(posedge clk)
        copies <= {COPIES{rst_in}};

    assign rst_out = copies;
`else
    // Each copy is a kept primitive, because yosys merges equal flops and
    // the single survivor would drive every load across the die again.
    genvar index;
    generate
        for (index = 0; index < COPIES; index = index + 1) begin : copy
            (* keep *)
            TRELLIS_FF #(
                .GSR    ("DISABLED"),
                .CEMUX  ("1"),
                .CLKMUX ("CLK"),
                .LSRMUX ("LSR"),
                .REGSET ("SET"),
                .SRMODE ("LSR_OVER_CE")
            ) flop (
                .CLK (clk),
                .LSR (1'b0),
                .CE  (1'b1),
                .DI  (rst_in),
                .Q   (rst_out[index])
            );
        end
    endgenerate
`endif
endmodule
