// SRAM subsystem of the shell: the lookup and host crossings, the arbiter,
// the controller and the pin registers. Every crossing is a gw_async_fifo
// whose two sides are reset together, so a reset of core_clk, reg_clk or the
// SRAM domain takes down the partner side as well and both come back only
// when both are out of reset. The ready flags of the response FIFOs tell the
// controller which crossings went down under a burst.
module gw_sram_subsys #(
    parameter CAPTURE_FALL = 0
) (
    input              core_clk,
    input              core_rst,
    input      [3:0]   lk_req_valid,
    input      [99:0]  lk_req_data,
    output reg [3:0]   lk_req_ready,
    output     [3:0]   lk_rsp_valid,
    output     [171:0] lk_rsp_data,
    input      [3:0]   lk_rsp_pop,
    output reg [3:0]   lk_up,

    input              reg_clk,
    input              reg_rst,
    input              host_cmd_valid,
    input      [188:0] host_cmd,
    output             host_cmd_ready,
    output             host_up,
    output             host_rsp_valid,
    output     [144:0] host_rsp,
    input              host_rsp_pop,

    input              sram_clk,
    input              sram_fwd_clk,
    input              sram_full_rst,
    input              sram_soft_rst,
    output             sram_busy,

    output     [20:0]  sram_a,
    inout      [35:0]  sram_dq,
    output             sram_clk_pin,
    output             sram_we_n,
    output             sram_adv_n,
    output             sram_ce_n
);
    wire         control_rst;
    wire         crossing_rst;
    wire         hold;
    wire         ready;

    wire [3:0]   req_valid;
    wire [99:0]  req_data;
    wire [3:0]   req_pop;
    wire [19:0]  rsp_free;
    wire [3:0]   rsp_write;
    wire [3:0]   rsp_return;
    wire [42:0]  rsp_data;

    wire         cmd_valid;
    wire [188:0] cmd_data;
    wire         cmd_pop;
    wire [1:0]   host_rsp_free;
    wire         host_rsp_write;
    wire         host_rsp_return;
    wire [144:0] host_rsp_data;

    // lookup crossings
    wire [3:0] req_wr_ready;
    wire [3:0] rsp_rd_ready;
    wire [3:0] rsp_wr_ready;
    reg  [3:0] up_meta;

    /* verilator lint_off PINCONNECTEMPTY */
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : lookup
            wire [4:0] req_free;

            gw_async_fifo #(.WIDTH(25), .ADDR_BITS(4)) request (
                .wr_clk(core_clk), .wr_rst(core_rst),
                .wr_en(lk_req_valid[i]), .wr_data(lk_req_data[25*i +: 25]),
                .wr_ready(req_wr_ready[i]), .wr_full(), .wr_free(req_free),
                .rd_clk(sram_clk), .rd_rst(crossing_rst),
                .rd_pop(req_pop[i]), .rd_data(req_data[25*i +: 25]),
                .rd_valid(req_valid[i]), .rd_ready());

            gw_async_fifo #(.WIDTH(43), .ADDR_BITS(4)) response (
                .wr_clk(sram_clk), .wr_rst(crossing_rst),
                .wr_en(rsp_write[i]), .wr_data(rsp_data),
                .wr_ready(rsp_wr_ready[i]), .wr_full(), .wr_free(rsp_free[5*i +: 5]),
                .rd_clk(core_clk), .rd_rst(core_rst),
                .rd_pop(lk_rsp_pop[i]), .rd_data(lk_rsp_data[43*i +: 43]),
                .rd_valid(lk_rsp_valid[i]), .rd_ready(rsp_rd_ready[i]));

            // The free count is registered first, so ready looks two cycles
            // back and asks for three free entries.
            reg [4:0] free_seen;
            always @(posedge core_clk)
                free_seen <= req_free;

            always @(posedge core_clk)
                if (core_rst)
                    lk_req_ready[i] <= 1'b0;
                else
                    lk_req_ready[i] <= req_wr_ready[i] & (free_seen >= 5'd3);
        end
    endgenerate

    // The ready flags fall asynchronously when the SRAM side resets, so
    // they pass two flops before they are shown as lk_up.
    always @(posedge core_clk)
        if (core_rst) begin
            up_meta <= 4'd0;
            lk_up   <= 4'd0;
        end else begin
            up_meta <= req_wr_ready & rsp_rd_ready;
            lk_up   <= up_meta;
        end

    // host crossings
    wire       cmd_wr_ready, rsp_host_ready;
    wire [1:0] cmd_free;
    wire       reply_wr_ready;
    reg        host_meta, host_stable;
    reg        cmd_ready;

    gw_async_fifo #(.WIDTH(189), .ADDR_BITS(1)) command (
        .wr_clk(reg_clk), .wr_rst(reg_rst),
        .wr_en(host_cmd_valid & cmd_ready), .wr_data(host_cmd),
        .wr_ready(cmd_wr_ready), .wr_full(), .wr_free(cmd_free),
        .rd_clk(sram_clk), .rd_rst(crossing_rst),
        .rd_pop(cmd_pop), .rd_data(cmd_data),
        .rd_valid(cmd_valid), .rd_ready());

    gw_async_fifo #(.WIDTH(145), .ADDR_BITS(1)) reply (
        .wr_clk(sram_clk), .wr_rst(crossing_rst),
        .wr_en(host_rsp_write), .wr_data(host_rsp_data),
        .wr_ready(reply_wr_ready), .wr_full(), .wr_free(host_rsp_free),
        .rd_clk(reg_clk), .rd_rst(reg_rst),
        .rd_pop(host_rsp_pop), .rd_data(host_rsp),
        .rd_valid(host_rsp_valid), .rd_ready(rsp_host_ready));

    // The register side sees only flops of this unit, which sits at the far
    // edge of the die from the host port. Ready is therefore registered. It
    // drops for the cycle after a take, because the register file sees the
    // take one cycle late and still holds valid then. If the crossing falls
    // in the cycle of a take, the FIFO drops the entry that the register file
    // counts as taken, and host_up falls two cycles later, which ends the
    // command aborted.
    wire cmd_take = host_cmd_valid & cmd_ready;

    always @(posedge reg_clk)
        if (reg_rst) begin
            host_meta   <= 1'b0;
            host_stable <= 1'b0;
            cmd_ready   <= 1'b0;
        end else begin
            host_meta   <= cmd_wr_ready & rsp_host_ready;
            host_stable <= host_meta;
            cmd_ready   <= cmd_wr_ready & host_stable & ~cmd_take & (cmd_free != 2'd0);
        end

    assign host_cmd_ready = cmd_ready;
    assign host_up        = host_stable;

    /* verilator lint_on PINCONNECTEMPTY */

    // arbiter, controller, pins
    wire         burst_start;
    wire [20:0]  burst_addr;
    wire [2:0]   burst_len;
    wire         burst_write;
    wire [143:0] burst_wdata;
    wire [2:0]   burst_source;
    wire [3:0]   burst_tag;
    wire         burst_respond;

    gw_sram_arb arbiter (
        .clk(sram_clk), .rst(control_rst), .hold(hold), .ready(ready),
        .req_valid(req_valid), .req_data(req_data), .req_pop(req_pop),
        .rsp_free(rsp_free), .rsp_return(rsp_return),
        .host_valid(cmd_valid), .host_cmd(cmd_data), .host_pop(cmd_pop),
        .host_rsp_free(host_rsp_free), .host_rsp_return(host_rsp_return),
        .burst_start(burst_start), .burst_addr(burst_addr), .burst_len(burst_len),
        .burst_write(burst_write), .burst_wdata(burst_wdata), .burst_source(burst_source),
        .burst_tag(burst_tag), .burst_respond(burst_respond));

    // crossing state on the SRAM side, lookups 0 to 3 and host
    wire [4:0] crossing_up = {reply_wr_ready, rsp_wr_ready};

    wire [20:0] io_addr;
    wire        io_we_n, io_ce_n, io_float;
    wire [35:0] io_wdata, io_rdata;

    gw_sram_ctrl #(.CAPTURE_FALL(CAPTURE_FALL)) controller (
        .clk(sram_clk), .full_rst(sram_full_rst), .soft_rst(sram_soft_rst),
        .rst_out(control_rst), .crossing_rst(crossing_rst), .busy(sram_busy), .hold(hold),
        .burst_start(burst_start), .burst_addr(burst_addr), .burst_len(burst_len),
        .burst_write(burst_write), .burst_wdata(burst_wdata), .burst_source(burst_source),
        .burst_tag(burst_tag), .burst_respond(burst_respond), .ready(ready),
        .crossing_up(crossing_up),
        .lk_rsp_write(rsp_write), .lk_rsp_return(rsp_return), .lk_rsp_data(rsp_data),
        .host_rsp_write(host_rsp_write), .host_rsp_return(host_rsp_return), .host_rsp_data(host_rsp_data),
        .io_addr(io_addr), .io_we_n(io_we_n), .io_ce_n(io_ce_n),
        .io_wdata(io_wdata), .io_float(io_float), .io_rdata(io_rdata));

    gw_sram_io #(.CAPTURE_FALL(CAPTURE_FALL)) pins (
        .clk(sram_clk), .fwd_clk(sram_fwd_clk),
        .addr(io_addr), .we_n(io_we_n), .ce_n(io_ce_n),
        .wdata(io_wdata), .float(io_float), .rdata(io_rdata),
        .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk_pin(sram_clk_pin),
        .sram_we_n(sram_we_n), .sram_adv_n(sram_adv_n), .sram_ce_n(sram_ce_n));
endmodule
