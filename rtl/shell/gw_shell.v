// Shell of the gateway: everything that touches a pin, plus the SRAM arbiter.
// It is the same netlist in both images, so nothing in it depends on the
// variant (the VARIANT register only reads a pin of this module). Every output
// toward the core comes from a register.
module gw_shell (
    input          clk25,
    input          reset_n,

    input  [3:0]   mpls_rxc,
    input  [3:0]   mpls_rx_ctl,
    input  [15:0]  mpls_rxd,
    output [3:0]   mpls_txc,
    output [3:0]   mpls_tx_ctl,
    output [15:0]  mpls_txd,
    output         mpls_mdc,
    inout          mpls_mdio,
    output         mpls_phy_rst_n,

    input  [3:0]   core_rxc,
    input  [3:0]   core_rx_ctl,
    input  [15:0]  core_rxd,
    output [3:0]   core_txc,
    output [3:0]   core_tx_ctl,
    output [15:0]  core_txd,
    output         core_mdc,
    inout          core_mdio,
    output         core_phy_rst_n,

    output [20:0]  sram_a,
    inout  [35:0]  sram_dq,
    output         sram_clk,
    output         sram_we_n,
    output         sram_adv_n,
    output         sram_ce_n,

    input          spi_sck,
    input          spi_cs_n,
    input          spi_mosi,
    output         spi_miso,
    output         host_irq_n,

    // core interface, core_clk domain
    output         core_clk,
    output         core_rst,
    output         core_quiesce,
    input          variant,

    output [8*37-1:0] rx_entry,
    output [7:0]      rx_valid,
    input  [7:0]      rx_pop,
    output [7:0]      rx_down,

    input  [7:0]      tx_valid,
    input  [8*36-1:0] tx_word,
    output [7:0]      tx_ready,

    input  [3:0]      lk_req_valid,
    input  [4*25-1:0] lk_req_data,
    output [3:0]      lk_req_ready,
    output [3:0]      lk_rsp_valid,
    output [4*43-1:0] lk_rsp_data,
    input  [3:0]      lk_rsp_pop,
    output [3:0]      lk_up,

    output            cfg_fwd_enable,
    output [2:0]      cfg_groups,
    output [8*48-1:0] cfg_port_mac,
    output [31:0]     cfg_tunnel_src,
    output [7:0]      cfg_tunnel_ttl,
    output [31:0]     cfg_local_ip,

    input  [7:0]      ctx_ev_valid,
    input  [8*4-1:0]  ctx_ev_reason,
    input  [7:0]      fb_forwarded,
    input  [7:0]      fb_ring_full,

    output [3:0]      cfg_punt_enable,
    output [4*10-1:0] cfg_punt_rate,
    output [4*12-1:0] cfg_punt_burst,
    output [15:0]     cfg_core_mtu,
    output [7:0]      port_event,

    input             punt_valid,
    input  [26:0]     punt_descriptor,
    input  [31:0]     punt_read_data,
    output [7:0]      punt_read_address,
    output            punt_pop,
    input  [7:0]      punt_punted,
    input  [7:0]      punt_refused,

    output            inject_write,
    output [9:0]      inject_address,
    output [31:0]     inject_data,
    output [1:0]      inject_start,
    output [2:0]      inject_port,
    output [10:0]     inject_length,
    input  [1:0]      inject_sent,
    input  [1:0]      inject_aborted
);
    // clocks
    wire sram_clk_int, reg_clk, sram_fwd_clk, pll_lock;

    gw_pll pll (
        .clk25        (clk25),
        .core_clk     (core_clk),
        .sram_clk     (sram_clk_int),
        .reg_clk      (reg_clk),
        .sram_fwd_clk (sram_fwd_clk),
        .lock         (pll_lock)
    );

    // host port, registers, counters and resets
    wire        reg_rst, core_full_rst, sram_full_rst, sram_soft_rst, sram_busy;
    wire        core_rst_source;
    wire [7:0]  port_rst, tx_busy, clk_present, port_ev_tx_frame;
    wire [47:0] port_ev_rx;
    wire [95:0] port_ev_tx_bytes;
    wire        spi_miso_out, spi_miso_oe;
    wire [1:0]  mdc, mdio_out, mdio_oe, mdio_in, phy_rst_n;

    wire         host_cmd_valid, host_cmd_ready, host_up;
    wire [188:0] host_cmd;
    wire         host_rsp_valid, host_rsp_pop;
    wire [144:0] host_rsp;

    gw_host host (
        .reset_n_pin      (reset_n),
        .pll_lock         (pll_lock),
        .reg_clk          (reg_clk),
        .core_clk         (core_clk),
        .sram_clk         (sram_clk_int),
        .reg_rst          (reg_rst),
        .core_full_rst    (core_full_rst),
        .core_rst         (core_rst_source),
        .core_quiesce     (core_quiesce),
        .port_rst         (port_rst),
        .port_event       (port_event),
        .sram_full_rst    (sram_full_rst),
        .sram_soft_rst    (sram_soft_rst),
        .tx_busy          (tx_busy),
        .spi_sck          (spi_sck),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso_out),
        .spi_miso_oe      (spi_miso_oe),
        .host_irq_n       (host_irq_n),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_oe          (mdio_oe),
        .mdio_in          (mdio_in),
        .phy_rst_n        (phy_rst_n),
        .host_cmd_valid   (host_cmd_valid),
        .host_cmd         (host_cmd),
        .host_cmd_ready   (host_cmd_ready),
        .host_up          (host_up),
        .host_rsp_valid   (host_rsp_valid),
        .host_rsp         (host_rsp),
        .host_rsp_pop     (host_rsp_pop),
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
        .clk_present      (clk_present),
        .lk_up            (lk_up),
        .sram_busy        (sram_busy),
        .variant          (variant)
    );

    // host pins
    assign spi_miso  = spi_miso_oe ? spi_miso_out : 1'bz;
    assign mpls_mdc  = mdc[0];
    assign core_mdc  = mdc[1];
    assign mpls_mdio = mdio_oe[0] ? mdio_out[0] : 1'bz;
    assign core_mdio = mdio_oe[1] ? mdio_out[1] : 1'bz;
    assign mdio_in   = {core_mdio, mpls_mdio};
    assign mpls_phy_rst_n = phy_rst_n[0];
    assign core_phy_rst_n = phy_rst_n[1];

    // reset copies
    // The reset controller sits with the host port at the bottom edge, so
    // every distant load group gets a registered copy of its own that the
    // placer can put next to it.
    wire [7:0] mac_full_rst, mac_core_rst;
    wire       sram_core_rst, sram_reg_rst, sram_full_local, sram_soft_local;

    gw_reset_copy #(.COPIES(10)) core_rst_copies (
        .clk     (core_clk),
        .rst_in  (core_rst_source),
        .rst_out ({sram_core_rst, core_rst, mac_core_rst})
    );

    gw_reset_copy #(.COPIES(8)) full_rst_copies (
        .clk     (core_clk),
        .rst_in  (core_full_rst),
        .rst_out (mac_full_rst)
    );

    gw_reset_copy #(.COPIES(1)) reg_rst_copy (
        .clk     (reg_clk),
        .rst_in  (reg_rst),
        .rst_out (sram_reg_rst)
    );

    gw_reset_copy #(.COPIES(1)) sram_rst_copy (
        .clk     (sram_clk_int),
        .rst_in  (sram_full_rst),
        .rst_out (sram_full_local)
    );

    reg sram_soft_copy;
    always @(posedge sram_clk_int)
        sram_soft_copy <= sram_soft_rst;
    assign sram_soft_local = sram_soft_copy;

    // MAC ports, 0 to 3 MPLS side, 4 to 7 core side
    wire [7:0]  rxc    = {core_rxc, mpls_rxc};
    wire [7:0]  rx_ctl = {core_rx_ctl, mpls_rx_ctl};
    wire [31:0] rxd    = {core_rxd, mpls_rxd};
    wire [7:0]  txc, tx_ctl;
    wire [31:0] txd;

    assign mpls_txc    = txc[3:0];
    assign core_txc    = txc[7:4];
    assign mpls_tx_ctl = tx_ctl[3:0];
    assign core_tx_ctl = tx_ctl[7:4];
    assign mpls_txd    = txd[15:0];
    assign core_txd    = txd[31:16];

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : mac
            gw_mac_port mac_port (
                .rxc         (rxc[port]),
                .rx_ctl      (rx_ctl[port]),
                .rxd         (rxd[4*port +: 4]),
                .txc         (txc[port]),
                .tx_ctl      (tx_ctl[port]),
                .txd         (txd[4*port +: 4]),
                .core_clk    (core_clk),
                .full_rst    (mac_full_rst[port]),
                .core_rst    (mac_core_rst[port]),
                .port_rst    (port_rst[port]),
                .rx_entry    (rx_entry[37*port +: 37]),
                .rx_valid    (rx_valid[port]),
                .rx_pop      (rx_pop[port]),
                .rx_down     (rx_down[port]),
                .tx_valid    (tx_valid[port]),
                .tx_word     (tx_word[36*port +: 36]),
                .tx_ready    (tx_ready[port]),
                .tx_busy     (tx_busy[port]),
                .clk_present (clk_present[port]),
                .ev_rx       (port_ev_rx[6*port +: 6]),
                .ev_tx_frame (port_ev_tx_frame[port]),
                .ev_tx_bytes (port_ev_tx_bytes[12*port +: 12])
            );
        end
    endgenerate

    // SRAM arbiter, controller and crossings
    gw_sram_subsys sram (
        .core_clk       (core_clk),
        .core_rst       (sram_core_rst),
        .lk_req_valid   (lk_req_valid),
        .lk_req_data    (lk_req_data),
        .lk_req_ready   (lk_req_ready),
        .lk_rsp_valid   (lk_rsp_valid),
        .lk_rsp_data    (lk_rsp_data),
        .lk_rsp_pop     (lk_rsp_pop),
        .lk_up          (lk_up),
        .reg_clk        (reg_clk),
        .reg_rst        (sram_reg_rst),
        .host_cmd_valid (host_cmd_valid),
        .host_cmd       (host_cmd),
        .host_cmd_ready (host_cmd_ready),
        .host_up        (host_up),
        .host_rsp_valid (host_rsp_valid),
        .host_rsp       (host_rsp),
        .host_rsp_pop   (host_rsp_pop),
        .sram_clk       (sram_clk_int),
        .sram_fwd_clk   (sram_fwd_clk),
        .sram_full_rst  (sram_full_local),
        .sram_soft_rst  (sram_soft_local),
        .sram_busy      (sram_busy),
        .sram_a         (sram_a),
        .sram_dq        (sram_dq),
        .sram_clk_pin   (sram_clk),
        .sram_we_n      (sram_we_n),
        .sram_adv_n     (sram_adv_n),
        .sram_ce_n      (sram_ce_n)
    );
endmodule
