// Four-state check that no control output is unknown after reset
`timescale 1ns / 1ps
module tb_fourstate;
    parameter VARIANT = 0;

    // Times in ns. Reset is held for 1 us, the resets and the PLL settle in
    // the next 4 us, and every signal is then sampled on each edge of the
    // input clocks for 6 us.
    localparam RESET_NS = 1000;
    localparam SETTLE_NS = 4000;
    localparam CHECK_NS = 6000;

    reg clk25 = 1'b0;
    reg reset_n = 1'b0;
    reg phy_clock = 1'b0;

    always #20 clk25 = ~clk25;
    always #4 phy_clock = ~phy_clock;

    // idle PHYs and host
    wire [3:0]  mpls_rxc = {4{phy_clock}};
    wire [3:0]  core_rxc = {4{phy_clock}};
    wire [3:0]  mpls_rx_ctl = 4'd0, core_rx_ctl = 4'd0;
    wire [15:0] mpls_rxd = 16'd0, core_rxd = 16'd0;
    wire        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;

    wire [3:0]  mpls_txc, mpls_tx_ctl, core_txc, core_tx_ctl;
    wire [15:0] mpls_txd, core_txd;
    wire        mpls_mdc, mpls_mdio, mpls_phy_rst_n;
    wire        core_mdc, core_mdio, core_phy_rst_n;
    wire [20:0] sram_a;
    wire [35:0] sram_dq;
    wire        sram_clk, sram_we_n, sram_adv_n, sram_ce_n;
    wire        spi_miso, host_irq_n;

    // Board pulls. The SRAM is left out, so a bus that nobody drives reads
    // low rather than z.
    pullup (mpls_mdio);
    pullup (core_mdio);
    pullup (spi_miso);
    genvar b;
    generate
        for (b = 0; b < 36; b = b + 1) begin : dq_pull
            pulldown (sram_dq[b]);
        end
    endgenerate

    gw_top #(.VARIANT(VARIANT)) dut (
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

    // checker
    integer checked = 0;
    integer unknown = 0;
    integer reported = 0;
    reg     checking = 1'b0;

    task check;
        input [8*48-1:0] label;
        input            bad;
        begin
            checked = checked + 1;
            if (bad) begin
                unknown = unknown + 1;
                if (reported < 20) begin
                    $display("FOURSTATE unknown %0s at %0.3f us", label, $realtime / 1000.0);
                    reported = reported + 1;
                end
            end
        end
    endtask

    // Data pins are checked only while their strobe is active, because the
    // registers behind them carry no reset. Unknown idle samples are counted.
    integer idle_unknown = 0;

    task check_data;
        input [8*48-1:0] label;
        input            active;
        input            bad;
        begin
            if (active) check(label, bad);
            else if (bad) idle_unknown = idle_unknown + 1;
        end
    endtask

    // A reduction XOR is x when any bit is x or z.
    `define CHECK(signal) check(`"signal`", ^(signal) === 1'bx)
    `define CHECK_DATA(signal, strobe) check_data(`"signal`", (strobe) !== 1'b0, ^(signal) === 1'bx)

    always @(posedge clk25 or negedge clk25 or posedge phy_clock or negedge phy_clock)
        if (checking) begin
            // top-level outputs
            `CHECK(mpls_txc);
            `CHECK(mpls_tx_ctl);
            `CHECK_DATA(mpls_txd[3:0], mpls_tx_ctl[0]);
            `CHECK_DATA(mpls_txd[7:4], mpls_tx_ctl[1]);
            `CHECK_DATA(mpls_txd[11:8], mpls_tx_ctl[2]);
            `CHECK_DATA(mpls_txd[15:12], mpls_tx_ctl[3]);
            `CHECK(mpls_mdc);
            `CHECK(mpls_mdio);
            `CHECK(mpls_phy_rst_n);
            `CHECK(core_txc);
            `CHECK(core_tx_ctl);
            `CHECK_DATA(core_txd[3:0], core_tx_ctl[0]);
            `CHECK_DATA(core_txd[7:4], core_tx_ctl[1]);
            `CHECK_DATA(core_txd[11:8], core_tx_ctl[2]);
            `CHECK_DATA(core_txd[15:12], core_tx_ctl[3]);
            `CHECK(core_mdc);
            `CHECK(core_mdio);
            `CHECK(core_phy_rst_n);
            `CHECK_DATA(sram_a, ~sram_ce_n);
            `CHECK(sram_dq);
            `CHECK(sram_clk);
            `CHECK(sram_we_n);
            `CHECK(sram_adv_n);
            `CHECK(sram_ce_n);
            `CHECK(spi_miso);
            `CHECK(host_irq_n);

            // clocks and resets
            `CHECK(dut.shell.pll_lock);
            `CHECK(dut.shell.core_clk);
            `CHECK(dut.shell.reg_clk);
            `CHECK(dut.shell.sram_clk_int);
            `CHECK(dut.shell.sram_fwd_clk);
            `CHECK(dut.shell.reg_rst);
            `CHECK(dut.shell.core_full_rst);
            `CHECK(dut.shell.core_rst);
            `CHECK(dut.shell.core_quiesce);
            `CHECK(dut.shell.port_rst);
            `CHECK(dut.shell.sram_full_rst);
            `CHECK(dut.shell.sram_soft_rst);

            // shell to core handshakes
            `CHECK(dut.rx_valid);
            `CHECK(dut.rx_pop);
            `CHECK(dut.rx_down);
            `CHECK(dut.tx_valid);
            `CHECK(dut.tx_ready);
            `CHECK(dut.lk_req_valid);
            `CHECK(dut.lk_req_ready);
            `CHECK(dut.lk_rsp_valid);
            `CHECK(dut.lk_rsp_pop);
            `CHECK(dut.lk_up);
            `CHECK(dut.cfg_fwd_enable);
            `CHECK(dut.cfg_groups);
            `CHECK(dut.ctx_ev_valid);
            `CHECK(dut.fb_forwarded);
            `CHECK(dut.fb_ring_full);

            // host port, register bus and MDIO
            `CHECK(dut.shell.spi_miso_oe);
            `CHECK(dut.shell.host.spi.state);
            `CHECK(dut.shell.host.spi.bus_request);
            `CHECK(dut.shell.host_cmd_valid);
            `CHECK(dut.shell.host_cmd_ready);
            `CHECK(dut.shell.host_up);
            `CHECK(dut.shell.host_rsp_valid);
            `CHECK(dut.shell.host_rsp_pop);
            `CHECK(dut.shell.mdio_oe);
            `CHECK(dut.shell.host.side[0].master.busy);
            `CHECK(dut.shell.host.side[1].master.busy);

            // SRAM arbiter, controller and pins
            `CHECK(dut.shell.sram_busy);
            `CHECK(dut.shell.sram.arbiter.burst_start);
            `CHECK(dut.shell.sram.arbiter.grant);
            `CHECK(dut.shell.sram.controller.io_float);
            `CHECK(dut.shell.sram.controller.io_ce_n);
            `CHECK(dut.shell.sram.controller.io_we_n);
            `CHECK(dut.shell.sram.controller.lk_rsp_write);
            `CHECK(dut.shell.sram.controller.host_rsp_write);
            `CHECK(dut.shell.sram.pins.ce_n_q);
            `CHECK(dut.shell.sram.pins.we_n_q);
            `CHECK(dut.shell.sram.pins.tristate_q);

            // MAC ports
            `CHECK(dut.shell.mac[0].mac_port.tx.state);
            `CHECK(dut.shell.mac[1].mac_port.tx.state);
            `CHECK(dut.shell.mac[2].mac_port.tx.state);
            `CHECK(dut.shell.mac[3].mac_port.tx.state);
            `CHECK(dut.shell.mac[4].mac_port.tx.state);
            `CHECK(dut.shell.mac[5].mac_port.tx.state);
            `CHECK(dut.shell.mac[6].mac_port.tx.state);
            `CHECK(dut.shell.mac[7].mac_port.tx.state);
            `CHECK(dut.shell.mac[0].mac_port.rx.state);
            `CHECK(dut.shell.mac[1].mac_port.rx.state);
            `CHECK(dut.shell.mac[2].mac_port.rx.state);
            `CHECK(dut.shell.mac[3].mac_port.rx.state);
            `CHECK(dut.shell.mac[4].mac_port.rx.state);
            `CHECK(dut.shell.mac[5].mac_port.rx.state);
            `CHECK(dut.shell.mac[6].mac_port.rx.state);
            `CHECK(dut.shell.mac[7].mac_port.rx.state);
            `CHECK(dut.shell.tx_busy);
            `CHECK(dut.shell.clk_present);
            `CHECK(dut.shell.port_ev_tx_frame);

            // core pipelines
            `CHECK(dut.core.pipe[0].pipeline.encap.b_state);
            `CHECK(dut.core.pipe[1].pipeline.encap.b_state);
            `CHECK(dut.core.pipe[2].pipeline.encap.b_state);
            `CHECK(dut.core.pipe[3].pipeline.encap.b_state);
            `CHECK(dut.core.pipe[0].pipeline.decap.b_state);
            `CHECK(dut.core.pipe[1].pipeline.decap.b_state);
            `CHECK(dut.core.pipe[2].pipeline.decap.b_state);
            `CHECK(dut.core.pipe[3].pipeline.decap.b_state);
            `CHECK(dut.core.pipe[0].pipeline.fb_commit);
            `CHECK(dut.core.pipe[1].pipeline.fb_commit);
            `CHECK(dut.core.pipe[2].pipeline.fb_commit);
            `CHECK(dut.core.pipe[3].pipeline.fb_commit);
            `CHECK(dut.core.pipe[0].pipeline.fb_abort);
            `CHECK(dut.core.pipe[1].pipeline.fb_abort);
            `CHECK(dut.core.pipe[2].pipeline.fb_abort);
            `CHECK(dut.core.pipe[3].pipeline.fb_abort);
        end

`ifdef FOURSTATE_PLANT
    // Planted fault: the MDIO output enable of the MPLS side misses its reset.
    initial begin
        force dut.shell.host.side[0].master.mdio_oe = 1'bx;
        wait (reset_n === 1'b1);
        wait (dut.shell.reg_rst === 1'b0);
        release dut.shell.host.side[0].master.mdio_oe;
    end
`endif

    initial begin
        #(RESET_NS);
        reset_n = 1'b1;
        #(SETTLE_NS);
        checking = 1'b1;
        #(CHECK_NS);
        checking = 1'b0;

        if (checked == 0) begin
            $display("FOURSTATE FAIL nothing was checked");
            $fatal(1);
        end else if (unknown != 0) begin
            $display("FOURSTATE FAIL %0d unknown out of %0d checks", unknown, checked);
            $fatal(1);
        end else begin
            if (idle_unknown != 0)
                $display("FOURSTATE note: %0d unknown samples of idle data pins (TXD without TX_CTL, address without CE#)",
                         idle_unknown);
            $display("FOURSTATE PASS %0d checks, none unknown, from %0.1f to %0.1f us", checked,
                     (RESET_NS + SETTLE_NS) / 1000.0, (RESET_NS + SETTLE_NS + CHECK_NS) / 1000.0);
        end
        $finish;
    end
endmodule

`undef CHECK
`undef CHECK_DATA
