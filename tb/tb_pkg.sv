// Shared state, frame helpers and scoreboard of the top-level testbench
`timescale 1ns / 1fs
package tb_pkg;

    typedef byte unsigned bytes_t[$];

    // run control
    bit      clocks_go;
    int      port_ppm  [8];
    bit      clock_run [8];
    int      phase_seq;
    string   phase_name;
    string   case_name;
    bit      trace_on;

    // frames to send, one stream per PHY
    class send_rec;
        int    line;
        int    gap;
        bit    badfcs;
        int    rxer;
        string hex;
    endclass

    send_rec send_q [8][$];
    bit      phy_in_frame [8];
    longint  frames_sent  [8];

    // transmit sampling instants
    event    tx_rise;
    event    tx_fall;

    // egress activity, for the quiet time
    realtime egress_last;
    bit      egress_on    [8];
    longint  frames_seen  [8];
    longint  frames_cut   [8];

    // expected frames, one list per egress port and source port
    class expect_rec;
        int    line;
        bit    maybe;
        int    index;
        string alts[$];
    endclass

    expect_rec lists [8][8][$];
    longint    matched;

    // Punted frames, one list per source port and ring part (0 control, 1
    // exception), and frames the host injects
    class punt_rec;
        int    line;
        int    index;
        int    kind;
        int    full;
        bit    must;
        string hex;
    endclass

    class injected_rec;
        int    line;
        string hex;
        bit    seen;
    endclass

    punt_rec     punt_lists [8][2][$];
    injected_rec injected   [8][$];
    longint      drained;
    longint      injected_seen;

    function automatic string punt_class_name(int kind);
        case (kind)
            0: return "arp";
            1: return "local";
            2: return "ttl";
            default: return "reserved";
        endcase
    endfunction

    // context c holds port c/2 for even c and port c/2 + 4 for odd c
    function automatic int context_port(int ctx);
        return ctx[0] ? ctx / 2 + 4 : ctx / 2;
    endfunction

    // Latency runs from the end of a frame's last FCS byte on RXD to TX_CTL
    // rising for its egress frame. The egress port counts as idle when the
    // frame before it on that port, gap included, had left by then.
    realtime ingress_end [8][$];
    longint  latency_limit;
    int      latency_line;
    // limits of single source ports from the latency record, -1 where latency_limit applies
    longint  source_limit [8];

    typedef struct {
        longint  frames;
        realtime worst;
        int      line;
        int      port;
        int      source;
    } latency_t;

    latency_t phase_idle, phase_all, case_idle, case_all;
    latency_t source_idle [8];
    latency_t source_case [8];
    bit       source_used;

    function automatic void add_latency(ref latency_t stats, input realtime value, input int line,
                                        input int port, input int source);
        stats.frames++;
        if (stats.frames == 1 || value > stats.worst) begin
            stats.worst  = value;
            stats.line   = line;
            stats.port   = port;
            stats.source = source;
        end
    endfunction

    function automatic string latency_text(latency_t stats);
        if (stats.frames == 0) return "0 frames";
        return $sformatf("%0d frames max %0.1f ns (port %0d src %0d line %0d)",
                         stats.frames, stats.worst, stats.port, stats.source, stats.line);
    endfunction

    function automatic void clear_latency(ref latency_t stats);
        stats.frames = 0;
        stats.worst  = 0.0;
    endfunction

    function automatic void note_latency(int port, int source, expect_rec rec, realtime start,
                                         realtime before_end);
        realtime arrival, value;
        bit      idle;
        longint  limit;
        if (rec.index >= ingress_end[source].size()) begin
            fail($sformatf("phase %s port %0d: frame of line %0d left before frame %0d of port %0d ended",
                           phase_name, port, rec.line, rec.index, source));
            return;
        end
        arrival = ingress_end[source][rec.index];
        value   = start - arrival;
        idle    = before_end + 96.0 <= arrival;
        note($sformatf("latency of line %0d: %0.1f ns, egress port %s", rec.line, value, idle ? "idle" : "busy"));
        add_latency(phase_all, value, rec.line, port, source);
        add_latency(case_all, value, rec.line, port, source);
        if (!idle) return;
        add_latency(phase_idle, value, rec.line, port, source);
        add_latency(case_idle, value, rec.line, port, source);
        add_latency(source_idle[source], value, rec.line, port, source);
        add_latency(source_case[source], value, rec.line, port, source);
        limit = source_limit[source] >= 0 ? source_limit[source] : latency_limit;
        if (limit >= 0 && value > real'(limit))
            fail($sformatf("phase %s port %0d src %0d: frame of line %0d left %0.1f ns after its ingress frame with the port idle, over the %0d ns of line %0d",
                           phase_name, port, source, rec.line, value, limit, latency_line));
    endfunction

    // host port and event records of a phase
    class spi_rec;
        int        line;
        string     kind;
        bit [15:0] address;
        bit [31:0] words[$];
        bit [31:0] value;
        bit [31:0] mask;
        int        count;
        string     alts[$];
        longint    wait_ns;
    endclass

    class event_rec;
        int     line;
        longint at_ns;
        string  kind;
        int     port;
    endclass

    class count_rec;
        int        line;
        bit [15:0] address;
        longint    low;
        longint    high;
    endclass

    class mdio_rec;
        int        line;
        int        side;
        int        phy;
        int        register;
        bit [15:0] value;
    endclass

    // first failure ends the case
    bit    failed;
    string fail_reason;

    // +keep_going (coverage runs) reports the first failure and runs on
    bit keep_going;
    int later_failures;

    function automatic void fail(string reason);
        if (failed) begin
            later_failures++;
            return;
        end
        failed = 1;
        fail_reason = $sformatf("%s (at %0.3f us)", reason, $realtime / 1000.0);
        if (keep_going) begin
            $display("TBFIRST FAIL %s", fail_reason);
            return;
        end
        $display("TBTIME %0d", longint'($realtime));
        $display("TBRESULT FAIL %s", fail_reason);
        $finish;
    endfunction

    function automatic void note(string text);
        if (trace_on) $display("[%0.3f us] %s", $realtime / 1000.0, text);
    endfunction

    // CRC-32 of IEEE 802.3, reflected, table driven
    bit [31:0] crc_table [256];
    bit        crc_ready;

    function automatic void crc_init();
        bit [31:0] c;
        for (int n = 0; n < 256; n++) begin
            c = n;
            for (int k = 0; k < 8; k++)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
            crc_table[n] = c;
        end
        crc_ready = 1;
    endfunction

    function automatic bit [31:0] fcs_of(const ref bytes_t data, input int first, input int count);
        bit [31:0] c = 32'hFFFFFFFF;
        if (!crc_ready) crc_init();
        for (int i = first; i < first + count; i++)
            c = (c >> 8) ^ crc_table[(c[7:0] ^ data[i]) & 8'hFF];
        return ~c;
    endfunction

    // hex text
    function automatic int nibble(byte c);
        if (c >= "0" && c <= "9") return c - "0";
        if (c >= "a" && c <= "f") return c - "a" + 10;
        if (c >= "A" && c <= "F") return c - "A" + 10;
        return -1;
    endfunction

    function automatic bit hex_to_bytes(string text, ref bytes_t data);
        int high, low;
        data.delete();
        if (text.len() % 2 != 0) return 0;
        for (int i = 0; i < text.len(); i += 2) begin
            high = nibble(text[i]);
            low  = nibble(text[i + 1]);
            if (high < 0 || low < 0) return 0;
            data.push_back(byte'(high * 16 + low));
        end
        return 1;
    endfunction

    function automatic string hex_of(bit [7:0] value);
        return $sformatf("%02x", value);
    endfunction

    // number of leading bytes of data (from first) that equal the hex text
    function automatic int common_prefix(string text, const ref bytes_t data, input int first, input int count);
        int n = text.len() / 2;
        if (count < n) n = count;
        for (int i = 0; i < n; i++)
            if (nibble(text[2 * i]) != int'(data[first + i] >> 4) ||
                nibble(text[2 * i + 1]) != int'(data[first + i] & 8'h0F))
                return i;
        return n;
    endfunction

    function automatic bit equals_hex(string text, const ref bytes_t data, input int first, input int count);
        if (text.len() != 2 * count) return 0;
        return common_prefix(text, data, first, count) == count;
    endfunction

    // Match one egress frame against the lists of its port. A list offers its
    // first expect record and every maybe record before it.
    function automatic void egress_frame(int port, const ref bytes_t data, input int first, input int count,
                                         input realtime start, input realtime before_end);
        int best_src = -1, best_line = 0, best_len = -1, best_prefix = -1;
        int repeated = 0;
        string best_alt;

        // injected frames have no source frame and are taken first
        foreach (injected[port][i]) begin
            injected_rec rec = injected[port][i];
            if (!equals_hex(rec.hex, data, first, count)) continue;
            if (!rec.seen) begin
                rec.seen = 1;
                injected_seen++;
                note($sformatf("port %0d injected line %0d matched (%0d bytes)", port, rec.line, count));
                return;
            end
            repeated = rec.line;
        end
        if (repeated != 0) begin
            fail($sformatf("phase %s port %0d: injected frame of line %0d seen a second time", phase_name, port, repeated));
            return;
        end

        for (int src = 0; src < 8; src++) begin
            for (int i = 0; i < lists[port][src].size(); i++) begin
                expect_rec rec = lists[port][src][i];
                foreach (rec.alts[a]) begin
                    int prefix;
                    if (equals_hex(rec.alts[a], data, first, count)) begin
                        repeat (i + 1) void'(lists[port][src].pop_front());
                        matched++;
                        note($sformatf("port %0d src %0d matched line %0d (%0d bytes)", port, src, rec.line, count));
                        note_latency(port, src, rec, start, before_end);
                        return;
                    end
                    prefix = common_prefix(rec.alts[a], data, first, count);
                    if (prefix > best_prefix) begin
                        best_prefix = prefix;
                        best_src    = src;
                        best_line   = rec.line;
                        best_alt    = rec.alts[a];
                    end
                end
                if (!rec.maybe) break;
            end
        end

        if (best_src < 0) begin
            fail($sformatf("phase %s port %0d: unexpected frame of %0d bytes, nothing expected on this port (first bytes %s)",
                           phase_name, port, count, head_text(data, first, count)));
            return;
        end
        best_len = best_alt.len() / 2;
        if (best_prefix < best_len && best_prefix < count)
            fail($sformatf("phase %s port %0d: unexpected frame of %0d bytes, closest src %0d line %0d (%0d bytes): first difference at byte %0d, expected %s got %02x; frame starts %s",
                           phase_name, port, count, best_src, best_line, best_len, best_prefix,
                           best_alt.substr(2 * best_prefix, 2 * best_prefix + 1), data[first + best_prefix],
                           head_text(data, first, count)));
        else
            fail($sformatf("phase %s port %0d: unexpected frame of %0d bytes, closest src %0d line %0d: equal for %0d bytes but expected %0d bytes",
                           phase_name, port, count, best_src, best_line, best_prefix, best_len));
    endfunction

    function automatic string head_text(const ref bytes_t data, input int first, input int count);
        string text = "";
        for (int i = 0; i < count && i < 48; i++) text = {text, hex_of(data[first + i])};
        return text;
    endfunction

    function automatic string clip(string text, int length);
        if (text.len() <= length) return text;
        return text.substr(0, length - 1);
    endfunction

    // open expect records left at the end of a phase
    function automatic void check_lists_empty();
        for (int port = 0; port < 8; port++)
            for (int src = 0; src < 8; src++)
                foreach (lists[port][src][i])
                    if (!lists[port][src][i].maybe) begin
                        fail($sformatf("phase %s port %0d src %0d: expected frame of line %0d never seen (%0d bytes, first bytes %s)",
                                       phase_name, port, src, lists[port][src][i].line,
                                       lists[port][src][i].alts[0].len() / 2,
                                       clip(lists[port][src][i].alts[0], 48)));
                        return;
                    end
    endfunction

    // Match one drained punt frame against the list of its source port and
    // part. The list offers its first must record and every may record
    // before it, and the match removes the records up to it.
    function automatic void punt_frame(int drain_line, int ctx, int kind, int full,
                                       const ref bytes_t copy, input bit near_reset);
        int    source = context_port(ctx);
        int    part = kind >= 2;
        int    best = -1, best_prefix = -1;
        string what;

        foreach (punt_lists[source][part][i]) begin
            punt_rec rec = punt_lists[source][part][i];
            int      prefix;
            if (rec.kind == kind && rec.full == full && equals_hex(rec.hex, copy, 0, copy.size())) begin
                string mode = rec.must ? "must" : "may";
                string near = near_reset ? ", near a core reset" : "";
                repeat (i + 1) void'(punt_lists[source][part].pop_front());
                drained++;
                note($sformatf("drain line %0d: punt line %0d drained (%s, port %0d frame %0d%s)",
                               drain_line, rec.line, mode, source, rec.index, near));
                return;
            end
            prefix = common_prefix(rec.hex, copy, 0, copy.size());
            if (prefix > best_prefix) begin
                best        = i;
                best_prefix = prefix;
            end
            if (rec.must) break;
        end

        what = $sformatf("phase %s line %0d: drained frame of context %0d (port %0d, %s, %0d bytes, %0d copied)",
                         phase_name, drain_line, ctx, source, punt_class_name(kind), full, copy.size());
        // the punt windows read zero while the core is down
        if (near_reset) begin
            note($sformatf("%s matches no punt record, read across a core reset", what));
            return;
        end
        if (best < 0) begin
            string part_name = part ? "exception" : "control";
            fail($sformatf("%s, no punt record of port %0d left in the %s part (copy starts %s)", what, source,
                           part_name, head_text(copy, 0, copy.size())));
            return;
        end
        begin
            punt_rec rec = punt_lists[source][part][best];
            if (rec.kind != kind)
                fail($sformatf("%s matches no punt record, closest line %0d has class %s", what, rec.line,
                               punt_class_name(rec.kind)));
            else if (rec.full != full)
                fail($sformatf("%s matches no punt record, closest line %0d has length %0d", what, rec.line, rec.full));
            else if (best_prefix < copy.size() && best_prefix < rec.hex.len() / 2)
                fail($sformatf("%s matches no punt record, closest line %0d: copy byte %0d is %02x, expected %s",
                               what, rec.line, best_prefix, copy[best_prefix],
                               rec.hex.substr(2 * best_prefix, 2 * best_prefix + 1)));
            else
                fail($sformatf("%s matches no punt record, closest line %0d has %0d copied bytes", what, rec.line,
                               rec.hex.len() / 2));
        end
    endfunction

    // must records never drained and injected frames never seen, at the end of a phase
    function automatic void check_punts_done();
        for (int src = 0; src < 8; src++)
            for (int part = 0; part < 2; part++)
                foreach (punt_lists[src][part][i])
                    if (punt_lists[src][part][i].must) begin
                        punt_rec rec = punt_lists[src][part][i];
                        fail($sformatf("phase %s port %0d: punted frame of line %0d never drained (frame %0d, %s, %0d bytes)",
                                       phase_name, src, rec.line, rec.index, punt_class_name(rec.kind), rec.full));
                        return;
                    end
        for (int port = 0; port < 8; port++)
            foreach (injected[port][i])
                if (!injected[port][i].seen) begin
                    fail($sformatf("phase %s port %0d: injected frame of line %0d never seen (%0d bytes, first bytes %s)",
                                   phase_name, port, injected[port][i].line, injected[port][i].hex.len() / 2,
                                   clip(injected[port][i].hex, 48)));
                    return;
                end
    endfunction

    function automatic void clear_lists();
        for (int port = 0; port < 8; port++) begin
            for (int src = 0; src < 8; src++)
                lists[port][src].delete();
            punt_lists[port][0].delete();
            punt_lists[port][1].delete();
            injected[port].delete();
        end
    endfunction

endpackage
