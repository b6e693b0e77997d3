// Host side of the shell: SPI port, registers, counters, MDIO and resets.
// The register bus between reg_clk and core_clk is reset on both sides
// together, from either domain's reset, and each side releases on its own
// clock and waits for the other before it moves.
// The full reset and the joint bus reset are asserted asynchronously by their
// synchronizers and also used as synchronous resets further in.
/* verilator lint_off SYNCASYNCNET */
module gw_host (
    input          reset_n_pin,
    input          pll_lock,
    input          reg_clk,
    input          core_clk,
    input          sram_clk,

    output         reg_rst,
    output         core_full_rst,
    output         core_rst,
    output         core_quiesce,
    output [7:0]   port_rst,
    output [7:0]   port_event,
    output         sram_full_rst,
    output         sram_soft_rst,
    input  [7:0]   tx_busy,

    input          spi_sck,
    input          spi_cs_n,
    input          spi_mosi,
    output         spi_miso,
    output         spi_miso_oe,
    output         host_irq_n,

    output [1:0]   mdc,
    output [1:0]   mdio_out,
    output [1:0]   mdio_oe,
    input  [1:0]   mdio_in,
    output [1:0]   phy_rst_n,

    output         host_cmd_valid,
    output [188:0] host_cmd,
    input          host_cmd_ready,
    input          host_up,
    input          host_rsp_valid,
    input  [144:0] host_rsp,
    output         host_rsp_pop,

    output         cfg_fwd_enable,
    output [2:0]   cfg_groups,
    output [383:0] cfg_port_mac,
    output [31:0]  cfg_tunnel_src,
    output [7:0]   cfg_tunnel_ttl,
    output [31:0]  cfg_local_ip,
    output [3:0]   cfg_punt_enable,
    output [39:0]  cfg_punt_rate,
    output [47:0]  cfg_punt_burst,
    output [15:0]  cfg_core_mtu,

    input          punt_valid,
    input  [26:0]  punt_descriptor,
    input  [31:0]  punt_read_data,
    output [7:0]   punt_read_address,
    output         punt_pop,
    output         inject_write,
    output [9:0]   inject_address,
    output [31:0]  inject_data,
    output [1:0]   inject_start,
    output [2:0]   inject_port,
    output [10:0]  inject_length,
    input  [1:0]   inject_sent,
    input  [1:0]   inject_aborted,

    input  [7:0]   ctx_ev_valid,
    input  [31:0]  ctx_ev_reason,
    input  [7:0]   fb_forwarded,
    input  [7:0]   fb_ring_full,
    input  [7:0]   punt_punted,
    input  [7:0]   punt_refused,
    input  [47:0]  port_ev_rx,
    input  [7:0]   port_ev_tx_frame,
    input  [95:0]  port_ev_tx_bytes,

    input  [7:0]   clk_present,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]   lk_up,
    input          sram_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    input          variant
);
    // resets
    wire [10:0] soft_reset;

    gw_reset_ctrl resets (
        .reset_n_pin   (reset_n_pin),
        .pll_lock      (pll_lock),
        .reg_clk       (reg_clk),
        .core_clk      (core_clk),
        .sram_clk      (sram_clk),
        .soft_core     (soft_reset[0]),
        .soft_sram     (soft_reset[1]),
        .soft_reg      (soft_reset[2]),
        .soft_port     (soft_reset[10:3]),
        .tx_busy       (tx_busy),
        .reg_rst       (reg_rst),
        .core_full_rst (core_full_rst),
        .core_rst      (core_rst),
        .core_quiesce  (core_quiesce),
        .port_rst      (port_rst),
        .port_event    (port_event),
        .sram_full_rst (sram_full_rst),
        .sram_soft_rst (sram_soft_rst)
    );

    // register bus reset, joint
    wire bus_any_rst = reg_rst | core_full_rst;
    wire reg_bus_rst, core_bus_rst;

    gw_reset_sync reg_bus_sync  (.clk(reg_clk),  .rst_in(bus_any_rst), .rst_out(reg_bus_rst));
    gw_reset_sync core_bus_sync (.clk(core_clk), .rst_in(bus_any_rst), .rst_out(core_bus_rst));

    // SPI slave
    wire        bus_request, bus_write, bus_acknowledge;
    wire [15:2] bus_address;
    wire [31:0] bus_write_data, bus_read_data;

    gw_spi_slave spi (
        .clk             (reg_clk),
        .rst             (reg_rst),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_oe     (spi_miso_oe),
        .bus_request     (bus_request),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_acknowledge (bus_acknowledge),
        .bus_read_data   (bus_read_data)
    );

    // register file
    wire        core_request, core_write, core_acknowledge;
    wire [13:2] core_address;
    wire [31:0] core_write_data, core_read_data;
    wire [1:0]  mdio_start, mdio_busy, phy_reset;
    wire        mdio_read;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_write_data;
    wire [31:0] mdio_data;
    reg  [31:0] mdio_status;
    reg         mdio_side;
    wire        punt_irq;

    gw_reg_file registers (
        .clk              (reg_clk),
        .rst              (reg_rst),
        .bus_request      (bus_request),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_acknowledge  (bus_acknowledge),
        .bus_read_data    (bus_read_data),
        .core_bus_rst     (reg_bus_rst),
        .core_side_down   (core_bus_rst),
        .core_request     (core_request),
        .core_write       (core_write),
        .core_address     (core_address),
        .core_write_data  (core_write_data),
        .core_acknowledge (core_acknowledge),
        .core_read_data   (core_read_data),
        .soft_reset       (soft_reset),
        .host_cmd_valid   (host_cmd_valid),
        .host_cmd         (host_cmd),
        .host_cmd_ready   (host_cmd_ready),
        .host_up          (host_up),
        .host_rsp_valid   (host_rsp_valid),
        .host_rsp         (host_rsp),
        .host_rsp_pop     (host_rsp_pop),
        .irq_n            (host_irq_n),
        .punt_irq         (punt_irq),
        .mdio_start       (mdio_start),
        .mdio_read        (mdio_read),
        .mdio_phy         (mdio_phy),
        .mdio_register    (mdio_register),
        .mdio_write_data  (mdio_write_data),
        .mdio_busy        (mdio_busy),
        .phy_reset        (phy_reset),
        .mdio_status      (mdio_status),
        .variant          (variant)
    );

    // MDIO masters
    always @(posedge reg_clk)
        if (reg_rst)              mdio_side <= 1'b0;
        else if (mdio_start[1])   mdio_side <= 1'b1;
        else if (mdio_start[0])   mdio_side <= 1'b0;

    // MDIO_STATUS read, registered next to the masters
    always @(posedge reg_clk)
        if (bus_address == 14'h0061)
            mdio_status <= {(mdio_busy != 2'b00), 15'd0,
                            mdio_side ? mdio_data[31:16] : mdio_data[15:0]};
        else
            mdio_status <= 32'd0;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : side
            gw_mdio master (
                .clk        (reg_clk),
                .rst        (reg_rst),
                .start      (mdio_start[s]),
                .read       (mdio_read),
                .phy        (mdio_phy),
                .phy_register (mdio_register),
                .write_data (mdio_write_data),
                .busy       (mdio_busy[s]),
                .read_data  (mdio_data[16*s +: 16]),
                .mdc        (mdc[s]),
                .mdio_out   (mdio_out[s]),
                .mdio_oe    (mdio_oe[s]),
                .mdio_in    (mdio_in[s])
            );
        end
    endgenerate

    assign phy_rst_n = ~phy_reset;

    // core-domain registers and counters
    gw_core_regs core_registers (
        .clk              (core_clk),
        .full_rst         (core_full_rst),
        .core_rst         (core_rst),
        .core_quiesce     (core_quiesce),
        .port_rst         (port_event),
        .bus_rst          (core_bus_rst),
        .bus_request      (core_request),
        .bus_write        (core_write),
        .bus_address      (core_address),
        .bus_write_data   (core_write_data),
        .bus_acknowledge  (core_acknowledge),
        .bus_read_data    (core_read_data),
        .cfg_fwd_enable   (cfg_fwd_enable),
        .cfg_groups       (cfg_groups),
        .cfg_port_mac     (cfg_port_mac),
        .cfg_tunnel_src   (cfg_tunnel_src),
        .cfg_tunnel_ttl   (cfg_tunnel_ttl),
        .cfg_local_ip     (cfg_local_ip),
        .cfg_punt_enable  (cfg_punt_enable),
        .cfg_punt_rate    (cfg_punt_rate),
        .cfg_punt_burst   (cfg_punt_burst),
        .cfg_core_mtu     (cfg_core_mtu),
        .punt_valid       (punt_valid),
        .punt_descriptor  (punt_descriptor),
        .punt_read_data   (punt_read_data),
        .punt_read_address (punt_read_address),
        .punt_pop         (punt_pop),
        .punt_irq         (punt_irq),
        .inject_write     (inject_write),
        .inject_address   (inject_address),
        .inject_data      (inject_data),
        .inject_start     (inject_start),
        .inject_port      (inject_port),
        .inject_length    (inject_length),
        .inject_sent      (inject_sent),
        .inject_aborted   (inject_aborted),
        .ctx_ev_valid     (ctx_ev_valid),
        .ctx_ev_reason    (ctx_ev_reason),
        .fb_forwarded     (fb_forwarded),
        .fb_ring_full     (fb_ring_full),
        .punt_punted      (punt_punted),
        .punt_refused     (punt_refused),
        .port_ev_rx       (port_ev_rx),
        .port_ev_tx_frame (port_ev_tx_frame),
        .port_ev_tx_bytes (port_ev_tx_bytes),
        .clk_present      (clk_present)
    );
endmodule
