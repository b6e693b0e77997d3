// Gateway top level: the fixed shell and the variant's core
module gw_top #(
    parameter VARIANT = 0
) (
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
    output         host_irq_n
);
    wire            core_clk, core_rst, core_quiesce;
    wire [8*37-1:0] rx_entry;
    wire [7:0]      rx_valid, rx_pop, rx_down;
    wire [7:0]      tx_valid, tx_ready;
    wire [8*36-1:0] tx_word;
    wire [3:0]      lk_req_valid, lk_req_ready, lk_rsp_valid, lk_rsp_pop, lk_up;
    wire [4*25-1:0] lk_req_data;
    wire [4*43-1:0] lk_rsp_data;
    wire            cfg_fwd_enable;
    wire [2:0]      cfg_groups;
    wire [8*48-1:0] cfg_port_mac;
    wire [31:0]     cfg_tunnel_src, cfg_local_ip;
    wire [7:0]      cfg_tunnel_ttl;
    wire [7:0]      ctx_ev_valid, fb_forwarded, fb_ring_full;
    wire [8*4-1:0]  ctx_ev_reason;
    wire [3:0]      cfg_punt_enable;
    wire [4*10-1:0] cfg_punt_rate;
    wire [4*12-1:0] cfg_punt_burst;
    wire [15:0]     cfg_core_mtu;
    wire [7:0]      port_rst, punt_read_address, punt_punted, punt_refused;
    wire            punt_valid, punt_pop, inject_write;
    wire [26:0]     punt_descriptor;
    wire [31:0]     punt_read_data, inject_data;
    wire [9:0]      inject_address;
    wire [1:0]      inject_start, inject_sent, inject_aborted;
    wire [2:0]      inject_port;
    wire [10:0]     inject_length;

    gw_shell shell (
        .clk25             (clk25),
        .reset_n           (reset_n),
        .mpls_rxc          (mpls_rxc),
        .mpls_rx_ctl       (mpls_rx_ctl),
        .mpls_rxd          (mpls_rxd),
        .mpls_txc          (mpls_txc),
        .mpls_tx_ctl       (mpls_tx_ctl),
        .mpls_txd          (mpls_txd),
        .mpls_mdc          (mpls_mdc),
        .mpls_mdio         (mpls_mdio),
        .mpls_phy_rst_n    (mpls_phy_rst_n),
        .core_rxc          (core_rxc),
        .core_rx_ctl       (core_rx_ctl),
        .core_rxd          (core_rxd),
        .core_txc          (core_txc),
        .core_tx_ctl       (core_tx_ctl),
        .core_txd          (core_txd),
        .core_mdc          (core_mdc),
        .core_mdio         (core_mdio),
        .core_phy_rst_n    (core_phy_rst_n),
        .sram_a            (sram_a),
        .sram_dq           (sram_dq),
        .sram_clk          (sram_clk),
        .sram_we_n         (sram_we_n),
        .sram_adv_n        (sram_adv_n),
        .sram_ce_n         (sram_ce_n),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .host_irq_n        (host_irq_n),
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .core_quiesce      (core_quiesce),
        .variant           (VARIANT[0]),
        .rx_entry          (rx_entry),
        .rx_valid          (rx_valid),
        .rx_pop            (rx_pop),
        .rx_down           (rx_down),
        .tx_valid          (tx_valid),
        .tx_word           (tx_word),
        .tx_ready          (tx_ready),
        .lk_req_valid      (lk_req_valid),
        .lk_req_data       (lk_req_data),
        .lk_req_ready      (lk_req_ready),
        .lk_rsp_valid      (lk_rsp_valid),
        .lk_rsp_data       (lk_rsp_data),
        .lk_rsp_pop        (lk_rsp_pop),
        .lk_up             (lk_up),
        .cfg_fwd_enable    (cfg_fwd_enable),
        .cfg_groups        (cfg_groups),
        .cfg_port_mac      (cfg_port_mac),
        .cfg_tunnel_src    (cfg_tunnel_src),
        .cfg_tunnel_ttl    (cfg_tunnel_ttl),
        .cfg_local_ip      (cfg_local_ip),
        .ctx_ev_valid      (ctx_ev_valid),
        .ctx_ev_reason     (ctx_ev_reason),
        .fb_forwarded      (fb_forwarded),
        .fb_ring_full      (fb_ring_full),
        .cfg_punt_enable   (cfg_punt_enable),
        .cfg_punt_rate     (cfg_punt_rate),
        .cfg_punt_burst    (cfg_punt_burst),
        .cfg_core_mtu      (cfg_core_mtu),
        .port_event        (port_rst),
        .punt_valid        (punt_valid),
        .punt_descriptor   (punt_descriptor),
        .punt_read_data    (punt_read_data),
        .punt_read_address (punt_read_address),
        .punt_pop          (punt_pop),
        .punt_punted       (punt_punted),
        .punt_refused      (punt_refused),
        .inject_write      (inject_write),
        .inject_address    (inject_address),
        .inject_data       (inject_data),
        .inject_start      (inject_start),
        .inject_port       (inject_port),
        .inject_length     (inject_length),
        .inject_sent       (inject_sent),
        .inject_aborted    (inject_aborted)
    );

    gw_core #(
        .VARIANT (VARIANT)
    ) core (
        .clk               (core_clk),
        .rst               (core_rst),
        .rx_entry          (rx_entry),
        .rx_valid          (rx_valid),
        .rx_pop            (rx_pop),
        .rx_down           (rx_down),
        .tx_valid          (tx_valid),
        .tx_word           (tx_word),
        .tx_ready          (tx_ready),
        .quiesce           (core_quiesce),
        .lk_req_valid      (lk_req_valid),
        .lk_req_data       (lk_req_data),
        .lk_req_ready      (lk_req_ready),
        .lk_rsp_valid      (lk_rsp_valid),
        .lk_rsp_data       (lk_rsp_data),
        .lk_rsp_pop        (lk_rsp_pop),
        .lk_up             (lk_up),
        .cfg_fwd_enable    (cfg_fwd_enable),
        .cfg_groups        (cfg_groups),
        .cfg_port_mac      (cfg_port_mac),
        .cfg_tunnel_src    (cfg_tunnel_src),
        .cfg_tunnel_ttl    (cfg_tunnel_ttl),
        .cfg_local_ip      (cfg_local_ip),
        .ev_valid          (ctx_ev_valid),
        .ev_reason         (ctx_ev_reason),
        .fb_forwarded      (fb_forwarded),
        .fb_ring_full      (fb_ring_full),
        .cfg_punt_enable   (cfg_punt_enable),
        .cfg_punt_rate     (cfg_punt_rate),
        .cfg_punt_burst    (cfg_punt_burst),
        .cfg_core_mtu      (cfg_core_mtu),
        .port_rst          (port_rst),
        .punt_valid        (punt_valid),
        .punt_descriptor   (punt_descriptor),
        .punt_read_data    (punt_read_data),
        .punt_read_address (punt_read_address),
        .punt_pop          (punt_pop),
        .punt_punted       (punt_punted),
        .punt_refused      (punt_refused),
        .inject_write      (inject_write),
        .inject_address    (inject_address),
        .inject_data       (inject_data),
        .inject_start      (inject_start),
        .inject_port       (inject_port),
        .inject_length     (inject_length),
        .inject_sent       (inject_sent),
        .inject_aborted    (inject_aborted)
    );
endmodule
