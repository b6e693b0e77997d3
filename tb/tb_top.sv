// Top-level testbench of the gateway, driven by one case file
`timescale 1ns / 1fs
module tb_top;
    import tb_pkg::*;

    parameter int VARIANT = 0;

    // board
    logic clk25 = 0;
    logic reset_n = 0;

    always #20 clk25 = ~clk25;

    wire [3:0]  mpls_rxc, mpls_rx_ctl, mpls_txc, mpls_tx_ctl;
    wire [15:0] mpls_rxd, mpls_txd;
    wire        mpls_mdc, mpls_mdio, mpls_phy_rst_n;
    wire [3:0]  core_rxc, core_rx_ctl, core_txc, core_tx_ctl;
    wire [15:0] core_rxd, core_txd;
    wire        core_mdc, core_mdio, core_phy_rst_n;
    wire [20:0] sram_a;
    wire [35:0] sram_dq;
    wire        sram_clk, sram_we_n, sram_adv_n, sram_ce_n;
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire        host_irq_n;

    pullup (mpls_mdio);
    pullup (core_mdio);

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

    // PHYs, ports 0 to 3 on the MPLS side and 4 to 7 on the core side
    wire [7:0]  rxc, rx_ctl, txc, tx_ctl;
    wire [31:0] rxd, txd;

    assign {core_rxc, mpls_rxc}       = rxc;
    assign {core_rx_ctl, mpls_rx_ctl} = rx_ctl;
    assign {core_rxd, mpls_rxd}       = rxd;
    assign txc    = {core_txc, mpls_txc};
    assign tx_ctl = {core_tx_ctl, mpls_tx_ctl};
    assign txd    = {core_txd, mpls_txd};

    for (genvar p = 0; p < 8; p++) begin : phy
        tb_rgmii_phy #(.PORT(p)) model (
            .rxc     (rxc[p]),
            .rx_ctl  (rx_ctl[p]),
            .rxd     (rxd[4 * p +: 4]),
            .txc     (txc[p]),
            .tx_ctl  (tx_ctl[p]),
            .txd     (txd[4 * p +: 4]),
            .reset_n (reset_n && !watch.pll_held)
        );
    end

    // Egress frame starts and lengths for the rate records. TX_CTL is sampled
    // with the PHYs' transmit data, because the ODDR model can glitch it
    // between the samples.
    realtime egress_starts  [8][$];
    longint  egress_lengths [8][$];

    for (genvar p = 0; p < 8; p++) begin : egress_probe
        bit     sending;
        longint bytes;

        always @(tx_rise) begin
            if (tx_ctl[p] && !sending) begin
                egress_starts[p].push_back($realtime - 2.0);
                bytes = 0;
            end
            if (tx_ctl[p])
                bytes++;
            else if (sending)
                egress_lengths[p].push_back(bytes - 8);
            sending = tx_ctl[p];
        end
    end

    // Transmit data leaves edge-aligned with TXC and the PHY delays TXC by
    // 2 ns, so both nibbles are taken 2 ns after their edge.
    initial
        forever begin
            @(posedge txc[0]);
            #2;
            -> tx_rise;
            @(negedge txc[0]);
            #2;
            -> tx_fall;
        end

    // The SRAM model checks that the FPGA drives every write data edge and
    // never overlaps the SRAM's drivers, so it watches the tristate control
    // of the data pins. A netlist testbench names its own net here.
`ifndef TB_SRAM_FLOAT
`define TB_SRAM_FLOAT dut.shell.sram.pins.dq_tristate
`endif
    wire [35:0] sram_float = `TB_SRAM_FLOAT;

    tb_sram sram (
        .clk        (sram_clk),
        .a          (sram_a),
        .dq         (sram_dq),
        .we_n       (sram_we_n),
        .adv_n      (sram_adv_n),
        .ce_n       (sram_ce_n),
        .fpga_float (sram_float)
    );

`ifdef TB_RTL_PROBES
    // lookup stage times and the read environment of the read-wait proof
    for (genvar p = 0; p < 4; p++) begin : lookup_watch
        `LOOKUP_WATCH(check, dut.core.pipe[p].pipeline, dut.shell.sram, p, 1);
    end
`endif

    // management side of the PHYs, four on each MDIO bus
    tb_mdio_phy #(.SIDE(0)) mpls_phys (
        .mdc   (mpls_mdc),
        .mdio  (mpls_mdio),
        .rst_n (mpls_phy_rst_n)
    );

    tb_mdio_phy #(.SIDE(1)) core_phys (
        .mdc   (core_mdc),
        .mdio  (core_mdio),
        .rst_n (core_phy_rst_n)
    );

    tb_spi_host spi (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // reset ends, and the stimuli held for them
    tb_reset_watch watch (
        .rxc      (rxc),
        .rx_ctl   (rx_ctl),
        .spi_cs_n (spi_cs_n)
    );

    // case file
    int    case_file;
    int    line_number;
    string pending[$];
    int    pending_line;
    bit    have_pending;

    function automatic void split(string text, ref string tokens[$]);
        int start = 0;
        tokens.delete();
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == " " || text[i] == "\n" || text[i] == "\r" || text[i] == "\t") begin
                if (i > start) tokens.push_back(text.substr(start, i - 1));
                start = i + 1;
            end
    endfunction

    function automatic bit next_record(ref string tokens[$], output int line);
        string text;
        if (have_pending) begin
            tokens       = pending;
            line         = pending_line;
            have_pending = 0;
            return 1;
        end
        while (!$feof(case_file)) begin
            text = "";
            if ($fgets(text, case_file) == 0) break;
            line_number++;
            if (text.len() == 0 || text[0] == "#") continue;
            split(text, tokens);
            if (tokens.size() == 0) continue;
            line = line_number;
            return 1;
        end
        return 0;
    endfunction

    function automatic void push_back_record(string tokens[$], int line);
        pending      = tokens;
        pending_line = line;
        have_pending = 1;
    endfunction

    function automatic longint decimal(string text, int line);
        longint value = 0;
        bit     negative = 0;
        int     i = 0;
        if (text.len() > 0 && text[0] == "-") begin
            negative = 1;
            i = 1;
        end
        if (i >= text.len()) fail($sformatf("line %0d: bad number '%s'", line, text));
        for (; i < text.len(); i++) begin
            if (text[i] < "0" || text[i] > "9") fail($sformatf("line %0d: bad number '%s'", line, text));
            value = value * 10 + longint'(text[i] - "0");
        end
        return negative ? -value : value;
    endfunction

    function automatic longint unsigned hexadecimal(string text, int line);
        longint unsigned value = 0;
        if (text.len() == 0 || text.len() > 16) fail($sformatf("line %0d: bad hex value '%s'", line, text));
        for (int i = 0; i < text.len(); i++) begin
            if (nibble(text[i]) < 0) fail($sformatf("line %0d: bad hex value '%s'", line, text));
            value = (value << 4) | longint'(nibble(text[i]));
        end
        return value;
    endfunction

    function automatic int port_number(string text, int line);
        longint value = decimal(text, line);
        if (value < 0 || value > 7) fail($sformatf("line %0d: bad port '%s'", line, text));
        return int'(value);
    endfunction

    function automatic void need(string tokens[$], int count, int line);
        if (tokens.size() < count)
            fail($sformatf("line %0d: '%s' record has too few fields", line, tokens[0]));
    endfunction

    // one phase
    typedef struct {
        int     line;
        int     port;
        longint from_ns;
        longint to_ns;
        longint low;
        longint high;
    } rate_t;

    typedef struct {
        int        line;
        bit [15:0] total;
        bit [15:0] parts[$];
    } balance_t;

    typedef struct {
        int        line;
        bit [15:0] address;
        int        port;
        longint    base;
    } sent_t;

    rate_t    rate_list[$];
    // a wire record has the fields of a rate record, its range in millionths of the wire
    rate_t    wire_list[$];
    balance_t balance_list[$];
    sent_t    sent_list[$];
    spi_rec   spi_list[$];
    event_rec event_list[$];
    count_rec count_list[$];
    mdio_rec  mdio_list[$];
    longint   stream_bytes [8];
    longint   stream_ns;

    function automatic void parse_phase();
        string tokens[$];
        int    line;

        spi_list.delete();
        event_list.delete();
        count_list.delete();
        mdio_list.delete();
        rate_list.delete();
        wire_list.delete();
        balance_list.delete();
        sent_list.delete();
        watch.clear();
        latency_limit = -1;
        foreach (source_limit[p]) source_limit[p] = -1;
        foreach (stream_bytes[p]) stream_bytes[p] = 0;
        stream_ns = 0;

        while (next_record(tokens, line)) begin
            case (tokens[0])
                "phase": begin
                    push_back_record(tokens, line);
                    return;
                end

                "frame": begin
                    send_rec rec = new;
                    int      port;
                    bit      held = 0;
                    string   flags[$];
                    need(tokens, 5, line);
                    port      = port_number(tokens[1], line);
                    rec.line  = line;
                    rec.gap   = int'(decimal(tokens[2], line));
                    rec.rxer  = -1;
                    rec.hex   = tokens[4];
                    if (tokens[3] != "-") begin
                        int start = 0;
                        for (int i = 0; i <= tokens[3].len(); i++)
                            if (i == tokens[3].len() || tokens[3][i] == ",") begin
                                flags.push_back(tokens[3].substr(start, i - 1));
                                start = i + 1;
                            end
                    end
                    foreach (flags[f]) begin
                        if (flags[f] == "badfcs") rec.badfcs = 1;
                        else if (flags[f] == "sync") held = 1;
                        else if (flags[f].len() > 5 && flags[f].substr(0, 4) == "rxer=")
                            rec.rxer = int'(decimal(flags[f].substr(5, flags[f].len() - 1), line));
                        else fail($sformatf("line %0d: unknown frame flag '%s'", line, flags[f]));
                    end
                    if (held) watch.held[port].push_back(rec);
                    else      send_q[port].push_back(rec);
                    stream_bytes[port] += 24 + rec.hex.len() / 2 + rec.gap;
                end

                "expect", "maybe": begin
                    expect_rec rec = new;
                    int        port, source;
                    need(tokens, 5, line);
                    port      = port_number(tokens[1], line);
                    source    = port_number(tokens[2], line);
                    rec.line  = line;
                    rec.maybe = (tokens[0] == "maybe");
                    rec.index = int'(decimal(tokens[3], line));
                    if (rec.index < 0) fail($sformatf("line %0d: bad frame index", line));
                    for (int i = 4; i < tokens.size(); i++) begin
                        if (tokens[i].len() % 2 != 0) fail($sformatf("line %0d: odd frame text", line));
                        rec.alts.push_back(tokens[i].tolower());
                    end
                    lists[port][source].push_back(rec);
                end

                "punt": begin
                    punt_rec rec = new;
                    int      source, cap;
                    need(tokens, 7, line);
                    source    = port_number(tokens[1], line);
                    rec.line  = line;
                    rec.index = int'(decimal(tokens[2], line));
                    case (tokens[3])
                        "arp":      rec.kind = 0;
                        "local":    rec.kind = 1;
                        "ttl":      rec.kind = 2;
                        "reserved": rec.kind = 3;
                        default: fail($sformatf("line %0d: unknown punt class '%s'", line, tokens[3]));
                    endcase
                    rec.full = int'(decimal(tokens[4], line));
                    if (!(tokens[5] inside {"must", "may"}))
                        fail($sformatf("line %0d: punt mode '%s' is neither must nor may", line, tokens[5]));
                    rec.must = tokens[5] == "must";
                    rec.hex  = tokens[6].tolower();
                    // the record must carry exactly the capped copy
                    cap = rec.kind >= 2 ? 256 : 1000;
                    if (rec.index < 0 || rec.full < 1 || rec.full > 4095)
                        fail($sformatf("line %0d: bad punt frame number or length", line));
                    if (rec.hex.len() != 2 * (rec.full < cap ? rec.full : cap))
                        fail($sformatf("line %0d: punt copy of %0d digits for a %0d-byte frame and a %0d-byte cap",
                                       line, rec.hex.len(), rec.full, cap));
                    for (int i = 0; i < rec.hex.len(); i++)
                        if (nibble(rec.hex[i]) < 0) fail($sformatf("line %0d: bad punt copy text", line));
                    punt_lists[source][rec.kind >= 2].push_back(rec);
                end

                "injected": begin
                    injected_rec rec = new;
                    int          port;
                    need(tokens, 3, line);
                    port     = port_number(tokens[1], line);
                    rec.line = line;
                    rec.hex  = tokens[2].tolower();
                    if (rec.hex.len() % 2 != 0 || rec.hex.len() < 120)
                        fail($sformatf("line %0d: injected frame text is odd or below 60 bytes", line));
                    injected[port].push_back(rec);
                end

                "spi": begin
                    spi_rec rec = new;
                    need(tokens, 3, line);
                    rec.line = line;
                    rec.kind = tokens[1];
                    case (tokens[1])
                        "w": begin
                            rec.address = 16'(hexadecimal(tokens[2], line));
                            need(tokens, 4, line);
                            for (int i = 3; i < tokens.size(); i++)
                                rec.words.push_back(32'(hexadecimal(tokens[i], line)));
                            stream_ns += 800 * (3 + 4 * rec.words.size()) + 250;
                        end
                        "r", "poll": begin
                            need(tokens, 5, line);
                            rec.address = 16'(hexadecimal(tokens[2], line));
                            rec.value   = 32'(hexadecimal(tokens[3], line));
                            rec.mask    = 32'(hexadecimal(tokens[4], line));
                            stream_ns += (tokens[1] == "poll") ? 2000000 + 7000 : 6650;
                        end
                        "ralt": begin
                            need(tokens, 5, line);
                            rec.address = 16'(hexadecimal(tokens[2], line));
                            rec.count   = int'(decimal(tokens[3], line));
                            for (int i = 4; i < tokens.size(); i++) begin
                                if (tokens[i].len() != 8 * rec.count)
                                    fail($sformatf("line %0d: ralt alternative is not %0d words", line, rec.count));
                                rec.alts.push_back(tokens[i].tolower());
                            end
                            stream_ns += 800 * (4 + 4 * rec.count) + 250;
                        end
                        "wait": begin
                            rec.wait_ns = decimal(tokens[2], line);
                            stream_ns += rec.wait_ns;
                        end
                        "drain": begin
                            rec.wait_ns = decimal(tokens[2], line);
                            if (rec.wait_ns < 0) fail($sformatf("line %0d: bad drain time", line));
                            if (rec.wait_ns > stream_ns) stream_ns = rec.wait_ns;
                        end
                        "irq": begin
                            if (!(tokens[2] inside {"0", "1"}))
                                fail($sformatf("line %0d: irq level '%s' is neither 0 nor 1", line, tokens[2]));
                            rec.value = (tokens[2] == "1");
                        end
                        "sync": begin
                            if (!(tokens[2] inside {"core", "sram", "reg", "port", "full", "pll"}))
                                fail($sformatf("line %0d: unknown reset '%s'", line, tokens[2]));
                            if (watch.sync_kind != "")
                                fail($sformatf("line %0d: second spi sync record in a phase", line));
                            watch.sync_kind = tokens[2];
                            watch.sync_line = line;
                            if (tokens[2] == "port") begin
                                need(tokens, 4, line);
                                watch.sync_port = port_number(tokens[3], line);
                            end
                            stream_ns += 160000;
                        end
                        default: fail($sformatf("line %0d: unknown spi record '%s'", line, tokens[1]));
                    endcase
                    spi_list.push_back(rec);
                end

                "event": begin
                    event_rec rec = new;
                    need(tokens, 4, line);
                    rec.line  = line;
                    rec.at_ns = decimal(tokens[1], line);
                    if (tokens[2] == "reset") begin
                        rec.kind = {"reset ", tokens[3]};
                        if (tokens[3] == "port") begin
                            need(tokens, 5, line);
                            rec.port = port_number(tokens[4], line);
                        end else if (!(tokens[3] inside {"full", "pll", "core", "sram", "reg"}))
                            fail($sformatf("line %0d: unknown reset '%s'", line, tokens[3]));
                    end else if (tokens[2] == "clock") begin
                        need(tokens, 5, line);
                        rec.port = port_number(tokens[3], line);
                        if (!(tokens[4] inside {"stop", "run"}))
                            fail($sformatf("line %0d: unknown clock event '%s'", line, tokens[4]));
                        rec.kind = {"clock ", tokens[4]};
                    end else if (tokens[2] == "read") begin
                        need(tokens, 5, line);
                        rec.port = port_number(tokens[3], line);
                        if (!(tokens[4] inside {"stop", "run"}))
                            fail($sformatf("line %0d: unknown read event '%s'", line, tokens[4]));
                        rec.kind = {"read ", tokens[4]};
                    end else begin
                        fail($sformatf("line %0d: unknown event '%s'", line, tokens[2]));
                    end
                    if (rec.at_ns > stream_ns) stream_ns = rec.at_ns;
                    event_list.push_back(rec);
                end

                "latency": begin
                    need(tokens, 2, line);
                    if (latency_limit >= 0) fail($sformatf("line %0d: second latency record in a phase", line));
                    latency_limit = decimal(tokens[1], line);
                    latency_line  = line;
                    if (latency_limit <= 0) fail($sformatf("line %0d: bad latency", line));
                    // SRC=NS gives source port SRC a limit of its own
                    for (int i = 2; i < tokens.size(); i++) begin
                        int equals = -1;
                        int source;
                        for (int k = 0; k < tokens[i].len(); k++)
                            if (tokens[i][k] == "=" && equals < 0) equals = k;
                        if (equals < 1) fail($sformatf("line %0d: bad source latency '%s'", line, tokens[i]));
                        source = port_number(tokens[i].substr(0, equals - 1), line);
                        if (source_limit[source] >= 0)
                            fail($sformatf("line %0d: second latency of source %0d", line, source));
                        source_limit[source] = decimal(tokens[i].substr(equals + 1, tokens[i].len() - 1), line);
                        if (source_limit[source] <= 0) fail($sformatf("line %0d: bad latency", line));
                        source_used = 1;
                    end
                end

                "mdio": begin
                    mdio_rec rec = new;
                    need(tokens, 5, line);
                    rec.line     = line;
                    rec.side     = int'(decimal(tokens[1], line));
                    rec.phy      = int'(decimal(tokens[2], line));
                    rec.register = int'(decimal(tokens[3], line));
                    rec.value    = 16'(hexadecimal(tokens[4], line));
                    if (rec.side < 0 || rec.side > 1 || rec.phy < 0 || rec.phy > 31 ||
                        rec.register < 0 || rec.register > 31)
                        fail($sformatf("line %0d: bad mdio address", line));
                    mdio_list.push_back(rec);
                end

                "count": begin
                    count_rec rec = new;
                    need(tokens, 4, line);
                    rec.line    = line;
                    rec.address = 16'(hexadecimal(tokens[1], line));
                    rec.low     = decimal(tokens[2], line);
                    rec.high    = decimal(tokens[3], line);
                    count_list.push_back(rec);
                end

                "rate": begin
                    rate_t rec;
                    need(tokens, 6, line);
                    rec.line    = line;
                    rec.port    = port_number(tokens[1], line);
                    rec.from_ns = decimal(tokens[2], line);
                    rec.to_ns   = decimal(tokens[3], line);
                    rec.low     = decimal(tokens[4], line);
                    rec.high    = decimal(tokens[5], line);
                    if (rec.from_ns < 0 || rec.to_ns <= rec.from_ns || rec.low > rec.high)
                        fail($sformatf("line %0d: bad rate window or range", line));
                    rate_list.push_back(rec);
                end

                "wire": begin
                    rate_t rec;
                    need(tokens, 6, line);
                    rec.line    = line;
                    rec.port    = port_number(tokens[1], line);
                    rec.from_ns = decimal(tokens[2], line);
                    rec.to_ns   = decimal(tokens[3], line);
                    rec.low     = decimal(tokens[4], line);
                    rec.high    = decimal(tokens[5], line);
                    if (rec.from_ns < 0 || rec.to_ns <= rec.from_ns || rec.low < 0 || rec.low > rec.high)
                        fail($sformatf("line %0d: bad wire window or range", line));
                    wire_list.push_back(rec);
                end

                "balance": begin
                    balance_t rec;
                    need(tokens, 3, line);
                    rec.line  = line;
                    rec.total = 16'(hexadecimal(tokens[1], line));
                    for (int i = 2; i < tokens.size(); i++)
                        rec.parts.push_back(16'(hexadecimal(tokens[i], line)));
                    balance_list.push_back(rec);
                end

                "sent": begin
                    sent_t rec;
                    need(tokens, 4, line);
                    rec.line    = line;
                    rec.address = 16'(hexadecimal(tokens[1], line));
                    rec.port    = port_number(tokens[2], line);
                    rec.base    = decimal(tokens[3], line);
                    sent_list.push_back(rec);
                end

                "variant", "ppm":
                    fail($sformatf("line %0d: '%s' record inside a phase", line, tokens[0]));

                default:
                    fail($sformatf("line %0d: unknown record '%s'", line, tokens[0]));
            endcase
        end
    endfunction

    // streams
    realtime phase_start;
    bit      spi_claimed;

    task automatic claim_spi();
        while (spi_claimed) @(spi_claimed);
        spi_claimed = 1;
    endtask

    task automatic release_spi();
        spi_claimed = 0;
    endtask

    task automatic read_register(bit [15:0] address, output bit [31:0] value);
        bit [31:0] words[$];
        claim_spi();
        spi.read_words(address, 1, words);
        release_spi();
        value = words[0];
    endtask

    // Punt drain
    // The host reads PUNT_STATUS and PUNT_LENGTH in one burst, the copy in
    // one burst from PUNT_DATA and pops the frame by its sequence number,
    // back to back until a step that starts after the drain time finds no
    // frame waiting. The 16 full ring parts take about 18 ms to read, so a
    // drain that still finds frames 20 ms after its time is a runaway and
    // fails.
    localparam realtime DRAIN_LIMIT_NS = 20.0e6;

    // The punt windows read zero from a core reset request until the core
    // reset ends, at most 25 us later. A drained frame whose reads meet that
    // time may be cut or flushed, so it is not failed for matching no record.
    localparam realtime CORE_DOWN_NS = 30.0e3;
    realtime core_requests[$];

    function automatic bit core_down_between(realtime from, realtime to);
        foreach (core_requests[i])
            if (core_requests[i] <= to && core_requests[i] + CORE_DOWN_NS >= from) return 1;
        return 0;
    endfunction

    task automatic drain_punts(spi_rec rec);
        realtime   drain_end = phase_start + real'(rec.wait_ns);
        bit [31:0] words[$], data[$], pop[$];
        bytes_t    copy;
        longint    frames = 0;

        forever begin
            int      ctx, kind, full, copied;
            realtime read_start = $realtime;

            claim_spi();
            spi.read_words(16'h0800, 2, words);
            release_spi();
            // only a read that starts after the drain time has seen every
            // frame dropped before it
            if (!words[0][31]) begin
                if (read_start >= drain_end) break;
                continue;
            end
            if ($realtime > drain_end + DRAIN_LIMIT_NS) begin
                fail($sformatf("phase %s line %0d: punted frames still waiting %0.0f us after the drain time",
                               phase_name, rec.line, DRAIN_LIMIT_NS / 1000.0));
                break;
            end

            ctx    = int'(words[0][26:24]);
            kind   = int'(words[0][21:20]);
            full   = int'(words[1][11:0]);
            copied = int'(words[1][25:16]);
            copy.delete();
            if (copied > 0) begin
                claim_spi();
                spi.read_words(16'h1000, (copied + 3) / 4, data);
                release_spi();
                foreach (data[k])
                    for (int b = 0; b < 4; b++)
                        if (4 * k + b < copied) copy.push_back(data[k][31 - 8 * b -: 8]);
                        else if (data[k][31 - 8 * b -: 8] != 0) begin
                            fail($sformatf("phase %s line %0d: PUNT_DATA word %0d reads %08x, not zero past the %0d copied bytes",
                                           phase_name, rec.line, k, data[k], copied));
                            break;
                        end
            end
            note($sformatf("drain line %0d: status %08x length %08x", rec.line, words[0], words[1]));
            punt_frame(rec.line, ctx, kind, full, copy, core_down_between(read_start, $realtime));

            pop = {{16'h0, words[0][15:0]}};
            claim_spi();
            spi.write_words(16'h0808, pop);
            release_spi();
            frames++;
        end
        note($sformatf("drain line %0d: %0d frames", rec.line, frames));
    endtask

    // A phase with punt or drain records, and every phase after it, must
    // end with no punted frame waiting.
    bit punt_used;

    task automatic check_punt_empty();
        bit [31:0] status;
        foreach (spi_list[i]) if (spi_list[i].kind == "drain") punt_used = 1;
        foreach (punt_lists[p, k]) if (punt_lists[p][k].size() != 0) punt_used = 1;
        if (!punt_used) return;
        read_register(16'h0800, status);
        if (status[31])
            fail($sformatf("phase %s: a punted frame still waits at the end of the phase (PUNT_STATUS %08x)",
                           phase_name, status));
    endtask

    task automatic run_spi_stream();
        bit [31:0] words[$];
        string     text;

        foreach (spi_list[i]) begin
            spi_rec rec = spi_list[i];
            case (rec.kind)
                "wait":
                    #(rec.wait_ns);

                "sync":
                    watch.spi_sync(phase_start);

                "w": begin
                    claim_spi();
                    spi.write_words(rec.address, rec.words, i + 1 < spi_list.size() && spi_list[i + 1].kind == "sync");
                    release_spi();
                    foreach (rec.words[k])
                        if (rec.address + 16'(4 * k) == 16'h000C && rec.words[k][0]) core_requests.push_back($realtime);
                end

                "r": begin
                    bit [31:0] value;
                    read_register(rec.address, value);
                    if ((value & rec.mask) != rec.value)
                        fail($sformatf("phase %s line %0d: register %04x reads %08x, expected %08x under mask %08x",
                                       phase_name, rec.line, rec.address, value, rec.value, rec.mask));
                    else
                        note($sformatf("read line %0d ok", rec.line));
                end

                "poll": begin
                    bit [31:0] value;
                    realtime   start = $realtime;
                    forever begin
                        read_register(rec.address, value);
                        if ((value & rec.mask) == rec.value) break;
                        if ($realtime - start > 2000000.0) begin
                            fail($sformatf("phase %s line %0d: poll of %04x timed out after 2 ms, last %08x, expected %08x under mask %08x",
                                           phase_name, rec.line, rec.address, value, rec.value, rec.mask));
                            break;
                        end
                    end
                end

                "drain":
                    drain_punts(rec);

                "irq":
                    if (host_irq_n !== rec.value[0])
                        fail($sformatf("phase %s line %0d: host_irq_n is %b, expected %0d",
                                       phase_name, rec.line, host_irq_n, rec.value[0]));
                    else
                        note($sformatf("irq line %0d ok", rec.line));

                "ralt": begin
                    bit hit = 0;
                    claim_spi();
                    spi.read_words(rec.address, rec.count, words);
                    release_spi();
                    text = "";
                    foreach (words[w]) text = {text, $sformatf("%08x", words[w])};
                    foreach (rec.alts[a]) if (rec.alts[a] == text) hit = 1;
                    if (!hit)
                        fail($sformatf("phase %s line %0d: read of %0d words at %04x gave %s, not one of %0d alternatives (first %s)",
                                       phase_name, rec.line, rec.count, rec.address, text, rec.alts.size(), rec.alts[0]));
                end
            endcase
        end
    endtask

    // Soft resets raise the request of the SOFT_RESET bits for one reg_clk
    // cycle by a force on the register block's pulse, so that they can land
    // inside an SPI transaction. Without that hook (a stub top) they are
    // written through SPI at the first gap between host transactions.
    logic [10:0] soft_reset_value;

    task automatic soft_reset(bit [15:0] bits);
`ifdef TB_SOFT_RESET_FORCE
        soft_reset_value = {bits[15:8], bits[2:0]};
        @(posedge dut.shell.reg_clk);
        #1;
        force dut.shell.host.soft_reset = soft_reset_value;
        @(posedge dut.shell.reg_clk);
        #1;
        // The forced net is the register file's own flop, which keeps a
        // released value until its next clock edge, and the reset controller
        // would take the request a second time there. We force it clear for
        // that edge before we release it.
        force dut.shell.host.soft_reset = 11'd0;
        @(posedge dut.shell.reg_clk);
        #1;
        release dut.shell.host.soft_reset;
`else
        bit [31:0] words[$];
        words.push_back({16'h0, bits});
        claim_spi();
        spi.write_words(16'h000C, words);
        release_spi();
`endif
        if (bits[0]) core_requests.push_back($realtime);
    endtask

    // Read stalls
    // Nothing at the pins stops the core reading a receive FIFO for long, so
    // a read stop forces the context's rx_valid low and the FIFO fills behind
    // it. Entries already popped are not touched.
    bit [7:0] read_stop = '0;

`ifdef TB_SOFT_RESET_FORCE
    for (genvar p = 0; p < 4; p++) begin : read_hold
        always @(read_stop[p])
            if (read_stop[p]) force dut.core.pipe[p].pipeline.encap.receive.rx_valid = 1'b0;
            else              release dut.core.pipe[p].pipeline.encap.receive.rx_valid;

        always @(read_stop[p + 4])
            if (read_stop[p + 4]) force dut.core.pipe[p].pipeline.decap.receive.rx_valid = 1'b0;
            else                  release dut.core.pipe[p].pipeline.decap.receive.rx_valid;
    end
`else
    always @(read_stop)
        if (read_stop != 0) fail("read stall events need the RTL hierarchy");
`endif

    task automatic run_events();
        event_rec ordered[$] = event_list;
        ordered.sort(rec) with (rec.at_ns * 1000000 + longint'(rec.line));
        foreach (ordered[i]) begin
            event_rec rec = ordered[i];
            realtime  due = phase_start + real'(rec.at_ns);
            if (due > $realtime) #(due - $realtime);
            note($sformatf("event line %0d: %s %0d", rec.line, rec.kind, rec.port));
            case (rec.kind)
                "reset full": begin
                    core_requests.push_back($realtime);
                    reset_n = 0;
                    fork
                        begin
                            #1000;
                            reset_n = 1;
                        end
                    join_none
                end
                "reset pll": begin
                    core_requests.push_back($realtime);
                    fork
                        watch.pll_loss(1000);
                    join_none
                end
                "reset core": soft_reset(16'h0001);
                "reset sram": soft_reset(16'h0002);
                "reset reg":  soft_reset(16'h0004);
                "reset port": soft_reset(16'h0100 << rec.port);
                "clock stop": clock_run[rec.port] = 0;
                "clock run":  clock_run[rec.port] = 1;
                "read stop":  read_stop[rec.port] = 1;
                "read run":   read_stop[rec.port] = 0;
            endcase
        end
    endtask

    function automatic bit phys_idle();
        for (int p = 0; p < 8; p++)
            if (send_q[p].size() != 0 || phy_in_frame[p]) return 0;
        return 1;
    endfunction

    function automatic bit egress_idle();
        for (int p = 0; p < 8; p++)
            if (egress_on[p]) return 0;
        return 1;
    endfunction

    // counters as read at the end of the phase
    bit [31:0] counter_value [bit [15:0]];

    task automatic read_counter(bit [15:0] address, output bit [31:0] value);
        if (!counter_value.exists(address)) begin
            read_register(address, value);
            counter_value[address] = value;
        end
        value = counter_value[address];
    endtask

    task automatic read_counts();
        count_rec ordered[$] = count_list;
        counter_value.delete();
        ordered.sort(rec) with (rec.address);
        for (int i = 0; i < ordered.size();) begin
            int        run = 1;
            bit [31:0] words[$];
            while (i + run < ordered.size() && run < 16 &&
                   ordered[i + run].address == ordered[i].address + 16'(4 * run)) run++;
            claim_spi();
            spi.read_words(ordered[i].address, run, words);
            release_spi();
            for (int k = 0; k < run; k++) begin
                count_rec rec = ordered[i + k];
                counter_value[rec.address] = words[k];
                if (longint'(words[k]) < rec.low || longint'(words[k]) > rec.high)
                    fail($sformatf("phase %s line %0d: counter %04x reads %0d, expected %0d to %0d",
                                   phase_name, rec.line, rec.address, words[k], rec.low, rec.high));
                else
                    note($sformatf("count line %0d ok", rec.line));
            end
            i += run;
        end
    endtask

    task automatic check_mdio();
        foreach (mdio_list[i]) begin
            mdio_rec   rec = mdio_list[i];
            bit [15:0] value;
            value = rec.side ? core_phys.peek(rec.phy, rec.register) : mpls_phys.peek(rec.phy, rec.register);
            if (value != rec.value)
                fail($sformatf("phase %s line %0d: PHY %0d register %0d of side %0d holds %04x, expected %04x",
                               phase_name, rec.line, rec.phy, rec.register, rec.side, value, rec.value));
            else
                note($sformatf("mdio line %0d ok", rec.line));
        end
    endtask

    // First and last frame of PORT that start in the window, -1 when fewer than two do
    function automatic void start_window(int port, longint from_ns, longint to_ns, output int first,
                                         output int last);
        first = -1;
        last  = -1;
        for (int k = 0; k < egress_starts[port].size(); k++) begin
            realtime at = egress_starts[port][k] - phase_start;
            if (at >= real'(from_ns) && at < real'(to_ns)) begin
                if (first < 0) first = k;
                last = k;
            end
        end
        if (last == first) first = -1;
    endfunction

    // wire byte times of the frames from first up to last, preamble and gap included
    function automatic longint occupied_bytes(int port, int first, int last);
        longint bytes = 0;
        for (int k = first; k < last; k++) bytes += egress_lengths[port][k] + 20;
        return bytes;
    endfunction

    // Frame rate from the first to the last frame start in the window, so a
    // back-to-back stream measures exactly and the window edges add nothing.
    task automatic check_rates();
        foreach (rate_list[i]) begin
            rate_t   rec = rate_list[i];
            int      first, last;
            longint  bytes = 0;
            realtime span;
            real     pps;

            start_window(rec.port, rec.from_ns, rec.to_ns, first, last);
            if (first < 0) begin
                fail($sformatf("phase %s line %0d: fewer than two frames start on port %0d in the rate window",
                               phase_name, rec.line, rec.port));
                continue;
            end

            for (int k = first; k < last; k++) bytes += egress_lengths[rec.port][k];
            span = egress_starts[rec.port][last] - egress_starts[rec.port][first];
            pps  = real'(last - first) * 1.0e9 / span;
            $display("TBRATE phase %s port %0d frames %0d pps %0.1f bytes_per_s %0.0f wire %0.6f range %0d %0d line %0d",
                     phase_name, rec.port, last - first + 1, pps, real'(bytes) * 1.0e9 / span,
                     real'(occupied_bytes(rec.port, first, last)) * 8.0 / span, rec.low, rec.high, rec.line);
            if (pps < real'(rec.low) || pps > real'(rec.high))
                fail($sformatf("phase %s line %0d: port %0d forwards %0.1f frames/s, expected %0d to %0d",
                               phase_name, rec.line, rec.port, pps, rec.low, rec.high));
            else
                note($sformatf("rate line %0d ok", rec.line));
        end
    endtask

    // Share of the wire's byte times over the same span, in millionths. A
    // back-to-back port reads exactly 1,000,000, and only idle time lowers it.
    task automatic check_wires();
        foreach (wire_list[i]) begin
            rate_t   rec = wire_list[i];
            int      first, last;
            realtime span;
            real     share;

            start_window(rec.port, rec.from_ns, rec.to_ns, first, last);
            if (first < 0) begin
                fail($sformatf("phase %s line %0d: fewer than two frames start on port %0d in the wire window",
                               phase_name, rec.line, rec.port));
                continue;
            end

            span  = egress_starts[rec.port][last] - egress_starts[rec.port][first];
            share = real'(occupied_bytes(rec.port, first, last)) * 8.0e6 / span;
            $display("TBWIRE phase %s port %0d frames %0d span_ns %0.0f idle_ns %0.0f millionths %0.1f range %0d %0d line %0d",
                     phase_name, rec.port, last - first + 1, span,
                     span - real'(occupied_bytes(rec.port, first, last)) * 8.0, share, rec.low, rec.high, rec.line);
            if (share < real'(rec.low) || share > real'(rec.high))
                fail($sformatf("phase %s line %0d: port %0d uses %0.1f millionths of its wire, expected %0d to %0d",
                               phase_name, rec.line, rec.port, share, rec.low, rec.high));
            else
                note($sformatf("wire line %0d ok", rec.line));
        end
    endtask

    // Counter sums, and counters that follow the frames seen at an egress
    // port, from the values read at the end of the phase
    task automatic check_balances();
        foreach (balance_list[i]) begin
            balance_t  rec = balance_list[i];
            bit [31:0] total, part, sum = 0;
            read_counter(rec.total, total);
            foreach (rec.parts[k]) begin
                read_counter(rec.parts[k], part);
                sum += part;
            end
            if (total != sum)
                fail($sformatf("phase %s line %0d: counter %04x reads %0d, the sum of its %0d parts is %0d",
                               phase_name, rec.line, rec.total, total, rec.parts.size(), sum));
            else
                note($sformatf("balance line %0d ok", rec.line));
        end

        foreach (sent_list[i]) begin
            sent_t     rec = sent_list[i];
            bit [31:0] value;
            longint    want = rec.base + egress_starts[rec.port].size();
            read_counter(rec.address, value);
            if (longint'(value) != want)
                fail($sformatf("phase %s line %0d: counter %04x reads %0d, but port %0d sent %0d frames over a base of %0d",
                               phase_name, rec.line, rec.address, value, rec.port,
                               egress_starts[rec.port].size(), rec.base));
            else
                note($sformatf("sent line %0d ok", rec.line));
        end
    endtask

    // all port and context counters, on request
    task automatic show_counters();
        bit [31:0] words[$];
        string     text;
        for (int base = 16'h400; base < 16'h800; base += 64) begin
            if (base >= 16'h500 && base < 16'h600) continue;
            claim_spi();
            spi.read_words(16'(base), 16, words);
            release_spi();
            foreach (words[k])
                if (words[k] != 0) text = {text, $sformatf(" %03x=%0d", base + 4 * k, words[k])};
        end
        $display("TBCOUNTERS phase %s:%s", phase_name, text);
    endtask

    task automatic run_phase(string name);
        realtime streams_done, deadline;
        longint  longest = 0;

        phase_name = name;
        clear_lists();
        parse_phase();
        foreach (ingress_end[p]) ingress_end[p].delete();
        foreach (egress_starts[p]) begin
            egress_starts[p].delete();
            egress_lengths[p].delete();
        end
        clear_latency(phase_idle);
        clear_latency(phase_all);
        foreach (source_idle[p]) clear_latency(source_idle[p]);
        foreach (stream_bytes[p])
            if (stream_bytes[p] * 8 > longest) longest = stream_bytes[p] * 8;
        deadline = $realtime + real'(longest + stream_ns) * 1.001 + 5.0e6;

        note($sformatf("phase %s starts", name));
        phase_start = $realtime;
        phase_seq++;

        fork
            run_spi_stream();
            run_events();
            watch.run_frames(phase_start);
        join
        while (!phys_idle()) begin
            #1000;
            if ($realtime > deadline) begin
                fail($sformatf("phase %s: PHY streams not done by %0.3f us", name, $realtime / 1000.0));
                break;
            end
        end
        streams_done = $realtime;

        // quiet time
        while (!(egress_idle() && $realtime - streams_done >= 20000.0 && $realtime - egress_last >= 20000.0)) begin
            #1000;
            if ($realtime - streams_done > 5.0e6) begin
                fail($sformatf("phase %s: egress not quiet 5 ms after the streams ended", name));
                break;
            end
        end

        if ($test$plusargs("counters")) show_counters();
        check_lists_empty();
        check_punts_done();
        check_punt_empty();
        read_counts();
        check_balances();
        check_rates();
        check_wires();
        check_mdio();
        $display("TBLATENCY phase %s idle %s, all %s", name, latency_text(phase_idle), latency_text(phase_all));
        foreach (source_limit[p])
            if (source_limit[p] >= 0 || (source_used && latency_limit >= 0))
                $display("TBLATENCY phase %s source %0d limit %0d idle %s", name, p,
                         source_limit[p] >= 0 ? source_limit[p] : latency_limit, latency_text(source_idle[p]));
        note($sformatf("phase %s ends, %0d frames matched so far", name, matched));
    endtask

    // case
    initial begin
        string case_path;
        string tokens[$];
        int    line;
        string want;
        longint limit_ms = 0;

        trace_on   = $test$plusargs("trace");
        keep_going = $test$plusargs("keep_going");
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("TBRESULT FAIL no +case=FILE given");
            $finish;
        end
        void'($value$plusargs("limit_ms=%d", limit_ms));
        if (limit_ms > 0)
            fork
                begin
                    #(real'(limit_ms) * 1.0e6);
                    keep_going = 0;
                    fail($sformatf("simulation time limit of %0d ms reached", limit_ms));
                    $finish;
                end
            join_none
        case_name = case_path;
        case_file = $fopen(case_path, "r");
        if (case_file == 0) begin
            $display("TBRESULT FAIL cannot open %s", case_path);
            $finish;
        end
        for (int p = 0; p < 8; p++) clock_run[p] = 1;

        want = (VARIANT == 0) ? "gre" : "udp";
        if (!next_record(tokens, line) || tokens[0] != "variant" || tokens.size() < 2)
            fail("first record is not 'variant'");
        else if (tokens[1] != want)
            fail($sformatf("case is for variant %s, image is %s", tokens[1], want));

        while (next_record(tokens, line)) begin
            if (tokens[0] != "ppm") begin
                push_back_record(tokens, line);
                break;
            end
            need(tokens, 3, line);
            port_ppm[port_number(tokens[1], line)] = int'(decimal(tokens[2], line));
        end

        // clocks and the first reset
        clocks_go = 1;
        reset_n = 0;
        #1000;
        reset_n = 1;
        #5000;

        // +parse_only reads every record and runs nothing
        if ($test$plusargs("parse_only")) begin
            longint frames = 0, expects = 0, records = 0;
            while (next_record(tokens, line)) begin
                if (tokens[0] != "phase") fail($sformatf("line %0d: '%s' record outside a phase", line, tokens[0]));
                phase_name = tokens[1];
                parse_phase();
                foreach (send_q[p]) begin
                    frames += send_q[p].size();
                    send_q[p].delete();
                end
                foreach (lists[p, s]) expects += lists[p][s].size();
                foreach (punt_lists[p, k]) records += punt_lists[p][k].size();
                foreach (injected[p]) records += injected[p].size();
                records += spi_list.size() + event_list.size() + count_list.size();
                clear_lists();
            end
            $display("TBPARSE %0d lines, %0d frames, %0d expect and maybe, %0d other records", line_number, frames, expects, records);
        end else begin
            while (next_record(tokens, line)) begin
                if (tokens[0] != "phase") fail($sformatf("line %0d: '%s' record outside a phase", line, tokens[0]));
                need(tokens, 2, line);
                run_phase(tokens[1]);
            end
        end

`ifdef TB_RTL_PROBES
        lookup_watch[0].check.close();
        lookup_watch[1].check.close();
        lookup_watch[2].check.close();
        lookup_watch[3].check.close();
        $display("TBSTAGE %s", lookup_watch[0].check.summary());
        $display("TBSTAGE %s", lookup_watch[1].check.summary());
        $display("TBSTAGE %s", lookup_watch[2].check.summary());
        $display("TBSTAGE %s", lookup_watch[3].check.summary());
`else
        $display("TBSTAGE not built, the lookup watch needs the RTL top level");
`endif

        // the case line comes last, because scripts/run_cases.py takes the last one
        if (source_used)
            foreach (source_case[p]) $display("TBLATENCY case source %0d idle %s", p, latency_text(source_case[p]));
        $display("TBLATENCY case idle %s, all %s", latency_text(case_idle), latency_text(case_all));
        $display("TBTIME %0d", longint'($realtime));
        if (!failed) $display("TBRESULT PASS at %0.3f us", $realtime / 1000.0);
        else if (keep_going) $display("TBRESULT FAIL %s, %0d later failures", fail_reason, later_failures);
        $finish;
    end

    final
        $display("TBSTATS sent %0d %0d %0d %0d %0d %0d %0d %0d seen %0d %0d %0d %0d %0d %0d %0d %0d cut %0d matched %0d sram_reads %0d sram_writes %0d spi %0d sram_edges %0d sram_collisions %0d punts_drained %0d injected %0d",
                 frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3],
                 frames_sent[4], frames_sent[5], frames_sent[6], frames_sent[7],
                 frames_seen[0], frames_seen[1], frames_seen[2], frames_seen[3],
                 frames_seen[4], frames_seen[5], frames_seen[6], frames_seen[7],
                 frames_cut[0] + frames_cut[1] + frames_cut[2] + frames_cut[3] +
                 frames_cut[4] + frames_cut[5] + frames_cut[6] + frames_cut[7],
                 matched, sram.reads, sram.writes, spi.transactions, sram.edge_count, sram.collisions,
                 drained, injected_seen);

    // optional waveform
    initial
        if ($test$plusargs("trace")) begin
            string dump_file = "tb_top.fst";
            void'($value$plusargs("dump=%s", dump_file));
`ifdef TB_TRACE
            $dumpfile(dump_file);
            $dumpvars(0, tb_top);
`endif
        end
endmodule
