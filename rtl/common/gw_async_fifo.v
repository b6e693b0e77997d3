// Dual-clock FIFO with gray pointers and a joint reset of both sides.
// Either side's reset is applied to both sides at once (asynchronous assert)
// and each side releases on its own clock. A side accepts or shows nothing
// until the other side has left reset too, so a stale pointer can never
// replay old entries. The read side is show-ahead with registered outputs.
module gw_async_fifo #(
    parameter WIDTH     = 36,
    parameter ADDR_BITS = 4
) (
    input                  wr_clk,
    input                  wr_rst,
    input                  wr_en,
    input  [WIDTH-1:0]     wr_data,
    output                 wr_ready,
    output                 wr_full,
    output [ADDR_BITS:0]   wr_free,

    input                  rd_clk,
    input                  rd_rst,
    input                  rd_pop,
    output reg [WIDTH-1:0] rd_data,
    output reg             rd_valid,
    output                 rd_ready
);
    localparam DEPTH = 1 << ADDR_BITS;

    // joint reset, asserted in both domains together
    wire any_rst = wr_rst | rd_rst;

    reg [1:0] wr_rst_pipe;
    always @(posedge wr_clk or posedge any_rst)
        if (any_rst) wr_rst_pipe <= 2'b11;
        else         wr_rst_pipe <= {wr_rst_pipe[0], 1'b0};
    wire wr_down = wr_rst_pipe[1];

    reg [1:0] rd_rst_pipe;
    always @(posedge rd_clk or posedge any_rst)
        if (any_rst) rd_rst_pipe <= 2'b11;
        else         rd_rst_pipe <= {rd_rst_pipe[0], 1'b0};
    wire rd_down = rd_rst_pipe[1];

    // Each side waits for the other to be out of reset. The ready flops below
    // read only the first stage, and the second is left for the assertion,
    // so both are kept: without it synthesis drops the second stage and the
    // first loses the name by which the crossing check knows a synchronizer.
    (* keep *)
    reg [1:0] wr_peer_up;
    always @(posedge wr_clk or posedge any_rst)
        if (any_rst) wr_peer_up <= 2'b00;
        else         wr_peer_up <= {wr_peer_up[0], ~rd_down};

    (* keep *)
    reg [1:0] rd_peer_up;
    always @(posedge rd_clk or posedge any_rst)
        if (any_rst) rd_peer_up <= 2'b00;
        else         rd_peer_up <= {rd_peer_up[0], ~wr_down};

    // Each ready is registered from the next state of its two terms, so that
    // it is one flop where it enables the wide data registers.
    reg wr_ready_q, rd_ready_q;

    always @(posedge wr_clk or posedge any_rst)
        if (any_rst) wr_ready_q <= 1'b0;
        else         wr_ready_q <= ~wr_rst_pipe[0] & wr_peer_up[0];

    always @(posedge rd_clk or posedge any_rst)
        if (any_rst) rd_ready_q <= 1'b0;
        else         rd_ready_q <= ~rd_rst_pipe[0] & rd_peer_up[0];

    assign wr_ready = wr_ready_q;
    assign rd_ready = rd_ready_q;

`ifdef SIM
    // checked from the second clock edge, because the flops start at random
    // values in simulation and the ready flops follow their terms after one
    reg wr_checked, rd_checked;
    initial wr_checked = 1'b0;
    initial rd_checked = 1'b0;

    always @(posedge wr_clk) begin
        if (wr_checked && wr_ready_q !== (~wr_down & wr_peer_up[1]))
            $error("%m: registered write ready differs from its terms");
        wr_checked <= 1'b1;
    end

    always @(posedge rd_clk) begin
        if (rd_checked && rd_ready_q !== (~rd_down & rd_peer_up[1]))
            $error("%m: registered read ready differs from its terms");
        rd_checked <= 1'b1;
    end
`endif

    function [ADDR_BITS:0] to_gray(input [ADDR_BITS:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_BITS:0] from_gray(input [ADDR_BITS:0] value);
        integer i;
        begin
            from_gray[ADDR_BITS] = value[ADDR_BITS];
            for (i = ADDR_BITS - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [ADDR_BITS:0] wr_ptr, wr_ptr_gray;
    reg  [ADDR_BITS:0] rd_ptr, rd_ptr_gray;

    // write side
    reg  [ADDR_BITS:0] rd_gray_meta, rd_gray_sync, rd_ptr_seen;
    wire [ADDR_BITS:0] wr_used = wr_ptr - rd_ptr_seen;

    assign wr_full = wr_used[ADDR_BITS];
    assign wr_free = DEPTH[ADDR_BITS:0] - wr_used;

    wire wr_take = wr_en & wr_ready & ~wr_full;

    always @(posedge wr_clk)
        if (wr_take) storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge any_rst)
        if (any_rst) begin
            wr_ptr       <= 0;
            wr_ptr_gray  <= 0;
            rd_gray_meta <= 0;
            rd_gray_sync <= 0;
            rd_ptr_seen  <= 0;
        end else begin
            rd_gray_meta <= rd_ptr_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_ptr_seen  <= from_gray(rd_gray_sync);
            if (wr_take) begin
                wr_ptr      <= wr_ptr + 1'b1;
                wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
            end
        end

    // read side
    // Empty is a compare of the two gray pointers, so an entry shows two
    // read clocks after its write is seen, with no decode stage in between.
    reg  [ADDR_BITS:0] wr_gray_meta, wr_gray_sync;
    wire               rd_empty = (rd_ptr_gray == wr_gray_sync);
    wire               rd_load = rd_ready & ~rd_empty & (~rd_valid | rd_pop);

    always @(posedge rd_clk)
        if (rd_load) rd_data <= storage[rd_ptr[ADDR_BITS-1:0]];

    always @(posedge rd_clk or posedge any_rst)
        if (any_rst) begin
            rd_ptr       <= 0;
            rd_ptr_gray  <= 0;
            wr_gray_meta <= 0;
            wr_gray_sync <= 0;
            rd_valid     <= 1'b0;
        end else begin
            wr_gray_meta <= wr_ptr_gray;
            wr_gray_sync <= wr_gray_meta;
            if (rd_load) begin
                rd_ptr      <= rd_ptr + 1'b1;
                rd_ptr_gray <= to_gray(rd_ptr + 1'b1);
                rd_valid    <= 1'b1;
            end else if (rd_pop | ~rd_ready) begin
                rd_valid <= 1'b0;
            end
        end
endmodule
