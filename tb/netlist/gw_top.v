// Gateway top level for the netlist testbench: the synthesized netlist of one
// image (module NETLIST_TOP, gw_top_gre or gw_top_udp) under the name and ports
// that the testbench expects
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
    // the netlist must be the image that the case is written for
`ifndef NETLIST_VARIANT
`define NETLIST_VARIANT 0
`endif
    initial
        if (VARIANT != `NETLIST_VARIANT) begin
            $display("TBRESULT FAIL netlist of variant %0d is not built", VARIANT);
            $fatal(1, "netlist testbench holds variant %0d only", `NETLIST_VARIANT);
        end

    // tristate controls of the SRAM data pins, for the SRAM model's checks
    wire [35:0] sram_float = netlist.\shell.sram.pins.dq_tristate ;

`ifndef NETLIST_TOP
`define NETLIST_TOP gw_top_gre
`endif
    `NETLIST_TOP netlist (
        .clk25          (clk25),
        .reset_n        (reset_n),
        .mpls_rxc       (mpls_rxc),
        .mpls_rx_ctl    (mpls_rx_ctl),
        .mpls_rxd       (mpls_rxd),
        .mpls_txc       (mpls_txc),
        .mpls_tx_ctl    (mpls_tx_ctl),
        .mpls_txd       (mpls_txd),
        .mpls_mdc       (mpls_mdc),
        .mpls_mdio      (mpls_mdio),
        .mpls_phy_rst_n (mpls_phy_rst_n),
        .core_rxc       (core_rxc),
        .core_rx_ctl    (core_rx_ctl),
        .core_rxd       (core_rxd),
        .core_txc       (core_txc),
        .core_tx_ctl    (core_tx_ctl),
        .core_txd       (core_txd),
        .core_mdc       (core_mdc),
        .core_mdio      (core_mdio),
        .core_phy_rst_n (core_phy_rst_n),
        .sram_a         (sram_a),
        .sram_dq        (sram_dq),
        .sram_clk       (sram_clk),
        .sram_we_n      (sram_we_n),
        .sram_adv_n     (sram_adv_n),
        .sram_ce_n      (sram_ce_n),
        .spi_sck        (spi_sck),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .host_irq_n     (host_irq_n)
    );
endmodule
