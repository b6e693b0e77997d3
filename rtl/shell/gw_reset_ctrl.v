// Reset sequencing for the register, core and SRAM domains.
// RESET_N and a PLL lock loss reset every domain through its own synchronizer.
// Soft resets arrive as register-domain pulses and travel to their domain as
// toggles, whose flops only a full reset clears, so a register soft reset in
// between can neither make nor lose one. A core soft reset first holds the
// egress, waits for every TX MAC to go idle and only then resets the core.
module gw_reset_ctrl (
    input            reset_n_pin,
    input            pll_lock,
    input            reg_clk,
    input            core_clk,
    input            sram_clk,

    input            soft_core,
    input            soft_sram,
    input            soft_reg,
    input      [7:0] soft_port,

    input      [7:0] tx_busy,

    output reg       reg_rst,
    output           core_full_rst,
    output reg       core_rst,
    output reg       core_quiesce,
    output reg [7:0] port_rst,
    output reg [7:0] port_event,
    output           sram_full_rst,
    output reg       sram_soft_rst
);
    // full resets
    wire reg_full_rst;
    wire full_async = ~reset_n_pin | ~pll_lock;

    gw_reset_sync reg_full_sync  (.clk(reg_clk),  .rst_in(full_async), .rst_out(reg_full_rst));
    gw_reset_sync core_full_sync (.clk(core_clk), .rst_in(full_async), .rst_out(core_full_rst));
    gw_reset_sync sram_full_sync (.clk(sram_clk), .rst_in(full_async), .rst_out(sram_full_rst));

    // register domain soft reset
    reg [2:0] reg_soft_count;

    always @(posedge reg_clk or posedge reg_full_rst)
        if (reg_full_rst)
            reg_soft_count <= 3'd0;
        else if (soft_reg)
            reg_soft_count <= 3'd7;
        else if (reg_soft_count != 3'd0)
            reg_soft_count <= reg_soft_count - 3'd1;

    always @(posedge reg_clk or posedge reg_full_rst)
        if (reg_full_rst) reg_rst <= 1'b1;
        else              reg_rst <= (reg_soft_count != 3'd0);

    // request toggles
    reg       core_toggle;
    reg       sram_toggle;
    reg [7:0] port_toggle;

    always @(posedge reg_clk or posedge reg_full_rst)
        if (reg_full_rst) begin
            core_toggle <= 1'b0;
            sram_toggle <= 1'b0;
            port_toggle <= 8'd0;
        end else begin
            core_toggle <= core_toggle ^ soft_core;
            sram_toggle <= sram_toggle ^ soft_sram;
            port_toggle <= port_toggle ^ soft_port;
        end

    // toggle synchronizers in core_clk
    reg [8:0] core_meta, core_stable, core_seen;

    always @(posedge core_clk or posedge core_full_rst)
        if (core_full_rst) begin
            core_meta   <= 9'd0;
            core_stable <= 9'd0;
            core_seen   <= 9'd0;
        end else begin
            core_meta   <= {port_toggle, core_toggle};
            core_stable <= core_meta;
            core_seen   <= core_stable;
        end

    wire [8:0] core_edge = core_stable ^ core_seen;

    always @(posedge core_clk or posedge core_full_rst)
        if (core_full_rst) port_rst <= 8'd0;
        else               port_rst <= core_edge[8:1];

    // The same pulses one cycle later for the register block and the core.
    // Each port_rst flop is placed with its MAC at a die edge, and flops fed
    // from core_edge like it would be merged into it, so these take port_rst
    // itself as their input.
    always @(posedge core_clk or posedge core_full_rst)
        if (core_full_rst) port_event <= 8'd0;
        else               port_event <= port_rst;

    // core soft reset sequence
    localparam IDLE    = 2'd0;
    localparam SETTLE  = 2'd1;
    localparam DRAIN   = 2'd2;
    localparam RESET   = 2'd3;

    reg [1:0] core_state;
    reg [3:0] core_count;
    reg       core_pending;
    reg [7:0] tx_busy_seen;

    always @(posedge core_clk)
        tx_busy_seen <= tx_busy;

    // Each egress port takes a registered copy of quiesce, so it may hand a
    // first word to a TX MAC in the cycle after quiesce rises, and tx_busy
    // follows a few cycles later, so we wait nine cycles before trusting an
    // idle tx_busy.
    always @(posedge core_clk or posedge core_full_rst)
        if (core_full_rst) begin
            core_state   <= IDLE;
            core_count   <= 4'd0;
            core_pending <= 1'b0;
            core_quiesce <= 1'b0;
            core_rst     <= 1'b1;
        end else begin
            if (core_edge[0])
                core_pending <= 1'b1;

            case (core_state)
                IDLE: begin
                    core_rst <= 1'b0;
                    if (core_pending) begin
                        core_pending <= core_edge[0];
                        core_quiesce <= 1'b1;
                        core_count   <= 4'd8;
                        core_state   <= SETTLE;
                    end else begin
                        core_quiesce <= 1'b0;
                    end
                end
                SETTLE: begin
                    core_count <= core_count - 4'd1;
                    if (core_count == 4'd0)
                        core_state <= DRAIN;
                end
                DRAIN: begin
                    if (tx_busy_seen == 8'd0) begin
                        core_rst   <= 1'b1;
                        core_count <= 4'd15;
                        core_state <= RESET;
                    end
                end
                RESET: begin
                    core_count <= core_count - 4'd1;
                    if (core_count == 4'd0) begin
                        core_rst   <= 1'b0;
                        core_state <= IDLE;
                    end
                end
            endcase
        end

    // toggle synchronizer in sram_clk
    reg sram_meta, sram_stable, sram_seen;

    always @(posedge sram_clk or posedge sram_full_rst)
        if (sram_full_rst) begin
            sram_meta     <= 1'b0;
            sram_stable   <= 1'b0;
            sram_seen     <= 1'b0;
            sram_soft_rst <= 1'b0;
        end else begin
            sram_meta     <= sram_toggle;
            sram_stable   <= sram_meta;
            sram_seen     <= sram_stable;
            sram_soft_rst <= sram_stable ^ sram_seen;
        end
endmodule
