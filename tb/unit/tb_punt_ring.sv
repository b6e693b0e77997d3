// Punt ring of one context against a reference model of the punt contract
`timescale 1ns/1ps

module tb_punt_ring;

    localparam HALF = 4;
    localparam longint TICK = 64'd1 << 17;

    // ring words per part and copy caps in words
    localparam int PART_WORDS = 256;
    localparam int CONTROL_CAP = 250;
    localparam int EXCEPTION_CAP = 64;

    // A decision is kept this many cycles clear of a refill tick, because the
    // tick counter may start a few cycles either side of the reset release.
    localparam int TICK_GUARD = 64;
    // A free within this many cycles of a word or a decision may or may not
    // count for that word's space check.
    localparam int FREE_SLACK = 4;
    localparam int EVENT_WINDOW = 10;

    localparam int ARP = 0, LOCAL = 1, TTL = 2, RESERVED = 3;

    reg clk = 0;
    always #(HALF) clk = ~clk;

    reg         rst = 1;
    reg         copy_valid = 0, copy_sof = 0, copy_eof = 0;
    reg  [1:0]  copy_bytes = 0;
    reg  [31:0] copy_data = 0;
    reg         decide = 0;
    reg  [3:0]  decide_class = 0;
    reg  [3:0]  enable = 0;
    reg  [39:0] rate = 0;
    reg  [47:0] burst = 0;
    reg  [8:0]  read_address = 0;
    wire [35:0] read_data;
    reg  [1:0]  free = 0;
    reg  [8:0]  free_words = 0;
    wire [1:0]  waits;
    wire [15:0] head;
    wire        punted, refused;

    gw_punt_ring dut (
        .clk         (clk),
        .rst         (rst),
        .copy_valid  (copy_valid),
        .copy_sof    (copy_sof),
        .copy_eof    (copy_eof),
        .copy_bytes  (copy_bytes),
        .copy_data   (copy_data),
        .decide      (decide),
        .decide_class(decide_class),
        .enable      (enable),
        .rate        (rate),
        .burst       (burst),
        .read_address(read_address),
        .read_data   (read_data),
        .free        (free),
        .free_words  (free_words),
        .waits       (waits),
        .head        (head),
        .punted      (punted),
        .refused     (refused)
    );

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // The bench drives and samples 1 ns after the rising edge, clear of the
    // flops of that edge.
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    // checks
    // +flip=NAME plants one wrong expectation, and the check that covers it
    // must then fail.
    string flip = "";
    int    failures = 0;

    task automatic fail(input string check, input string what);
        failures++;
        $display("FAIL %s: %s (cycle %0d)", check, what, cycle);
        if (failures >= 30) begin
            $display("FAIL stopped after %0d failures", failures);
            $finish;
        end
    endtask

    function automatic int cap_of(input int part);
        if (part == 0) return CONTROL_CAP;
        return flip == "cap" ? EXCEPTION_CAP + 1 : EXCEPTION_CAP;
    endfunction

    function automatic int part_of(input int class_index);
        return class_index >= TTL ? 1 : 0;
    endfunction

    // frames
    class Frame;
        int        id;
        int        length;
        bit [7:0]  bytes [$];
        bit [3:0]  member;
        bit        decided;
        bit [3:0]  enables;
        longint    word_time [$];
        longint    decide_time;
        int        class_index;
        int        part;
        int        copied;
        int        needed;
    endclass

    int frame_count = 0;

    function automatic Frame new_frame(input int length, input int class_index, input bit decided);
        Frame f = new;
        f.id      = frame_count++;
        f.length  = length;
        f.decided = decided;
        f.member  = class_index < 0 ? 4'd0 : 4'b0001 << class_index;
        for (int i = 0; i < length; i++) f.bytes.push_back(8'($urandom));
        f.class_index = class_index < 0 ? 0 : class_index;
        f.part   = part_of(f.class_index);
        f.copied = length < 4 * cap_of(f.part) ? length : 4 * cap_of(f.part);
        f.needed = 1 + (f.copied + 3) / 4;
        return f;
    endfunction

    // reference model
    int     level [4];
    int     write_pointer [2];
    int     base_read [2];
    longint free_time [2][$];
    int     free_after [2][$];
    Frame   kept [2][$];
    int     kept_at [2][$];
    Frame   pending [$];
    longint strobe_time [$];
    bit     strobe_punted [$];
    longint next_tick;
    int     either_count = 0, boundary_count = 0;
    int     punted_count = 0, refused_count = 0, refused_for_space = 0;

    function automatic int read_pointer_at(input int part, input longint at);
        for (int i = free_time[part].size() - 1; i >= 0; i--)
            if (free_time[part][i] <= at) return free_after[part][i];
        return base_read[part];
    endfunction

    // Free words of a part with the reader's frees up to a given cycle. The
    // pointers count words without wrapping, so a full part is told from an
    // empty one.
    function automatic int free_space(input int part, input longint at);
        int used = write_pointer[part] - read_pointer_at(part, at);
        int size = flip == "space" ? 2 * PART_WORDS : PART_WORDS;
        return size - used;
    endfunction

    task automatic model_reset();
        for (int k = 0; k < 4; k++) begin
            level[k] = burst[12 * k +: 12];
            if (flip == "level") level[k] = level[k] + 16 > 4095 ? 4095 : level[k] + 16;
        end
        for (int p = 0; p < 2; p++) begin
            free_time[p].delete();
            free_after[p].delete();
            kept[p].delete();
            kept_at[p].delete();
        end
        pending.delete();
        strobe_time.delete();
        strobe_punted.delete();
    endtask

    // refill tick
    always @(posedge clk)
        if (rst) begin
            next_tick <= cycle + TICK;
        end else if (cycle == next_tick) begin
            for (int k = 0; k < 4; k++) begin
                int limit, added;
                limit = burst[12 * k +: 12];
                added = level[k] + rate[10 * k +: 10] + (flip == "refill" ? 1 : 0);
                if (flip == "clip" && level[k] > limit) limit = level[k];
                level[k] = added < limit ? added : limit;
            end
            next_tick <= next_tick + TICK;
        end

    // events
    always @(posedge clk)
        if (!rst) begin
            if (punted && refused) fail("event", "punted and refused in one cycle");
            if (punted || refused) begin
                strobe_time.push_back(cycle);
                strobe_punted.push_back(punted);
            end
        end

    function automatic string class_name(input int class_index);
        case (class_index)
            ARP:     return "arp";
            LOCAL:   return "local";
            TTL:     return "ttl";
            default: return "reserved";
        endcase
    endfunction

    task automatic evaluate(input Frame f);
        bit    wants_event, bucket_ok, tight_cut = 0, loose_cut = 0, tight_ok, loose_ok;
        int    expect_admit;
        string name;

        wants_event = f.decided && f.member != 0 && f.enables[f.class_index];
        if (flip == "event" && f.class_index == TTL) wants_event = 0;

        if (f.decided && f.member == 0 && flip == "rollback") begin
            write_pointer[0]++;
            write_pointer[1]++;
        end

        while (strobe_time.size() != 0 && strobe_time[0] < f.decide_time) begin
            fail("event", $sformatf("%s strobe at cycle %0d without a decision",
                                    strobe_punted[0] ? "punted" : "refused", strobe_time[0]));
            void'(strobe_time.pop_front());
            void'(strobe_punted.pop_front());
        end
        if (!wants_event) return;

        name = $sformatf("frame %0d (%s, %0d bytes, %0d words)", f.id, class_name(f.class_index),
                         f.length, f.needed);

        // space at every copied word and at the decision
        for (int k = 0; k < f.needed - 1; k++) begin
            if (k + 2 > free_space(f.part, f.word_time[k] - FREE_SLACK)) tight_cut = 1;
            if (k + 2 > free_space(f.part, f.word_time[k] + FREE_SLACK)) loose_cut = 1;
        end
        tight_ok  = !tight_cut && f.needed <= free_space(f.part, f.decide_time - FREE_SLACK);
        loose_ok  = !loose_cut && f.needed <= free_space(f.part, f.decide_time + FREE_SLACK);
        bucket_ok = level[f.class_index] >= f.needed;

        if (!bucket_ok)     expect_admit = 0;
        else if (tight_ok)  expect_admit = 1;
        else if (!loose_ok) expect_admit = 0;
        else                expect_admit = -1;

        if (strobe_time.size() == 0 || strobe_time[0] > f.decide_time + EVENT_WINDOW) begin
            fail("event", $sformatf("%s: no event within %0d cycles of its decision", name, EVENT_WINDOW));
            return;
        end

        if (expect_admit == 1 && f.needed == free_space(f.part, f.decide_time))
            boundary_count++;

        if (expect_admit == -1) begin
            either_count++;
        end else if (strobe_punted[0] != expect_admit) begin
            fail("event", $sformatf("%s: %s, expected %s (level %0d, free %0d)", name,
                                    strobe_punted[0] ? "punted" : "refused",
                                    expect_admit ? "punted" : "refused", level[f.class_index],
                                    free_space(f.part, f.decide_time)));
        end

        if (strobe_punted[0]) begin
            punted_count++;
            level[f.class_index] -= f.needed;
            if (level[f.class_index] < 0) level[f.class_index] = 0;
            kept[f.part].push_back(f);
            kept_at[f.part].push_back(write_pointer[f.part]);
            write_pointer[f.part] += f.needed;
        end else begin
            refused_count++;
            if (bucket_ok) refused_for_space++;
        end
        void'(strobe_time.pop_front());
        void'(strobe_punted.pop_front());
    endtask

    always @(posedge clk)
        if (!rst) begin
            while (pending.size() != 0 && pending[0].decide_time + 2 * EVENT_WINDOW <= cycle)
                evaluate(pending.pop_front());
            while (strobe_time.size() != 0 && strobe_time[0] + 2 * EVENT_WINDOW < cycle &&
                   (pending.size() == 0 || pending[0].decide_time > strobe_time[0])) begin
                fail("event", $sformatf("%s strobe at cycle %0d without a decision",
                                        strobe_punted[0] ? "punted" : "refused", strobe_time[0]));
                void'(strobe_time.pop_front());
                void'(strobe_punted.pop_front());
            end
        end

    // waits follows the kept frames of each part
    int waits_wrong [2] = '{0, 0};
    bit ever_kept [2] = '{0, 0};

    always @(posedge clk)
        for (int p = 0; p < 2; p++) begin
            bit expected;
            expected = kept[p].size() != 0;
            if (expected) ever_kept[p] = 1;
            if (flip == "waits" && ever_kept[p]) expected = 1;
            if (rst) begin
                waits_wrong[p] = 0;
            end else if (waits[p] != expected) begin
                waits_wrong[p]++;
                if (waits_wrong[p] == 3 * EVENT_WINDOW)
                    fail("waits", $sformatf("part %0d shows %0d for %0d cycles with %0d frames kept",
                                            p, waits[p], waits_wrong[p], kept[p].size()));
            end else begin
                waits_wrong[p] = 0;
            end
        end

    // parser side
    // Words come at most one per two cycles, the decision one step or more
    // after the last word and the next frame one step or more after that.
    int word_gap_max = 0;
    int decide_gap = 3;
    int next_gap = 2;
    bit stop_sending = 0;

    task automatic wait_tick_clear(input int cycles);
        longint start = cycle;
        longint boundary = next_tick;
        if (start + cycles + TICK_GUARD >= boundary && start <= boundary + TICK_GUARD)
            while (cycle <= boundary + TICK_GUARD) step();
    endtask

    task automatic send(input Frame f, input int free_part = -1, input int free_at_word = -1);
        int words = (f.length + 3) / 4;

        wait_tick_clear(words * (2 + word_gap_max) + 40);
        for (int k = 0; k < words && !stop_sending; k++) begin
            bit [31:0] data = $urandom;
            for (int b = 0; b < 4; b++)
                if (4 * k + b < f.length) data[8 * b +: 8] = f.bytes[4 * k + b];
            step();
            copy_valid <= 1;
            copy_sof   <= k == 0;
            copy_eof   <= k == words - 1;
            copy_bytes <= k == words - 1 ? 2'(f.length - 4 * k - 1) : 2'd3;
            copy_data  <= data;
            f.word_time.push_back(cycle + 1);
            if (k == free_at_word) free_oldest(free_part);
            step();
            copy_valid <= 0;
            repeat ($urandom_range(word_gap_max, 0)) step();
        end

        if (stop_sending) return;
        repeat (decide_gap + $urandom_range(word_gap_max, 0)) step();
        if (f.decided) begin
            decide       <= 1;
            decide_class <= f.member;
            f.enables     = enable;
            f.decide_time = cycle + 1;
            step();
            decide       <= 0;
            decide_class <= 0;
            pending.push_back(f);
        end
        repeat (next_gap) step();
    endtask

    // reader side
    // Data must be back three cycles after the address changes. It is
    // sampled at the falling edge, so the check does not depend on whether
    // the sampling process runs before or after the flops of the rising edge.
    int read_latency = 3;
    int stream_latency = 3;

    task automatic read_word(input bit [8:0] address, output bit [35:0] data);
        step();
        read_address <= address;
        repeat (read_latency) step();
        @(negedge clk);
        data = read_data;
    endtask

    // Frees the oldest frame of a part without reading it. Called from the
    // parser side in the middle of a frame, so it drives the strobe for one
    // cycle without waiting.
    task automatic free_oldest(input int part);
        Frame f = kept[part][0];
        free[part]  <= 1'b1;
        free_words  <= 9'(f.needed);
        free_time[part].push_back(cycle + 1);
        free_after[part].push_back(kept_at[part][0] + f.needed);
        void'(kept[part].pop_front());
        void'(kept_at[part].pop_front());
        fork
            begin
                step();
                free <= 2'b00;
            end
        join_none
    endtask

    bit reader_busy = 0;

    task automatic read_frame(input int part);
        Frame      f;
        int        at, old_head;
        bit [35:0] word, expected;
        bit [8:0]  base = {part[0], 8'd0};

        reader_busy = 1;
        f  = kept[part][0];
        at = kept_at[part][0];
        if (head[8 * part +: 8] != (at & 8'hFF))
            fail("head", $sformatf("part %0d head %0d, expected %0d for frame %0d", part,
                                   head[8 * part +: 8], at & 8'hFF, f.id));

        expected = {12'd0, 2'(f.class_index), 10'(f.copied), 12'(f.length)};
        if (flip == "descriptor") expected[23:22] = expected[23:22] + 2'd1;
        read_word(base | 9'(at & 8'hFF), word);
        if (word !== expected)
            fail("descriptor", $sformatf("frame %0d at %0d: %h, expected %h", f.id, at & 8'hFF, word, expected));

        for (int k = 0, bad = 0; k < f.needed - 1 && !bad; k++) begin
            read_word(base | 9'((at + 1 + k) & 8'hFF), word);
            for (int b = 0; b < 4 && 4 * k + b < f.copied; b++) begin
                bit [7:0] byte_expected = f.bytes[4 * k + b];
                if (flip == "copy" && k == 0 && b == 0) byte_expected ^= 8'h01;
                if (word[8 * b +: 8] !== byte_expected) begin
                    fail("copy", $sformatf("frame %0d (%s) word %0d byte %0d: %h, expected %h", f.id,
                                           class_name(f.class_index), k, b, word[8 * b +: 8], byte_expected));
                    bad = 1;
                    break;
                end
            end
        end

        step();
        old_head = at & 8'hFF;
        free[part] <= 1'b1;
        free_words <= 9'(f.needed);
        free_time[part].push_back(cycle + 1);
        free_after[part].push_back(at + f.needed);
        void'(kept[part].pop_front());
        void'(kept_at[part].pop_front());
        step();
        free <= 2'b00;
        repeat (3) step();
        if (head[8 * part +: 8] != ((old_head + f.needed + (flip == "free" ? 1 : 0)) & 8'hFF))
            fail("free", $sformatf("part %0d head %0d after freeing %0d words at %0d", part,
                                   head[8 * part +: 8], f.needed, old_head));
        reader_busy = 0;
    endtask

    // reads and frees every kept frame, then checks both parts are empty
    task automatic drain();
        repeat (3 * EVENT_WINDOW) step();
        while (kept[0].size() != 0 || kept[1].size() != 0) begin
            if (kept[0].size() != 0) read_frame(0);
            if (kept[1].size() != 0) read_frame(1);
        end
        repeat (4 * EVENT_WINDOW) step();
    endtask

    task automatic configure(input int class_index, input int class_rate, input int class_burst);
        rate[10 * class_index +: 10]  <= 10'(class_rate);
        burst[12 * class_index +: 12] <= 12'(class_burst);
        step();
    endtask

    task automatic reset_ring(input int cycles = 4);
        step();
        rst <= 1;
        repeat (cycles) step();
        model_reset();
        rst <= 0;
        step();
        for (int p = 0; p < 2; p++) begin
            write_pointer[p] = head[8 * p +: 8];
            base_read[p]     = head[8 * p +: 8];
        end
    endtask

    task automatic expect_outcomes(input string what, input int punted_expected, input int refused_expected,
                                   input int punted_before, input int refused_before);
        repeat (3 * EVENT_WINDOW) step();
        if (punted_count - punted_before != punted_expected || refused_count - refused_before != refused_expected)
            fail("event", $sformatf("%s: %0d punted and %0d refused, expected %0d and %0d", what,
                                    punted_count - punted_before, refused_count - refused_before,
                                    punted_expected, refused_expected));
    endtask

    // test steps
    task automatic copy_and_caps();
        int lengths [] = '{60, 61, 62, 63, 64, 255, 256, 257, 999, 1000, 1001, 2000};
        for (int k = 0; k < 4; k++)
            foreach (lengths[i]) begin
                send(new_frame(lengths[i], k, 1));
                drain();
            end
        $display("copy: %0d frames of every class, lengths 60 to 2000, %0d punted", 4 * lengths.size(), punted_count);
    endtask

    // kept frames behind rolled-back ones must sit back to back
    task automatic keep_and_roll_back();
        int punted_before, refused_before;
        reset_ring();
        punted_before = punted_count;
        refused_before = refused_count;
        send(new_frame(100, ARP, 1));
        send(new_frame(300, -1, 1));
        send(new_frame(80, TTL, 1));
        send(new_frame(500, RESERVED, 0));
        enable[LOCAL] <= 0;
        send(new_frame(200, LOCAL, 1));
        enable[LOCAL] <= 1;
        send(new_frame(64, LOCAL, 1));
        send(new_frame(1500, -1, 1));
        send(new_frame(90, RESERVED, 1));
        send(new_frame(700, TTL, 0));
        send(new_frame(61, ARP, 1));
        expect_outcomes("roll-back", 5, 0, punted_before, refused_before);
        drain();
        $display("roll-back: 5 frames kept between 5 rolled back");
    endtask

    // each part fills on its own, and a copy cut by the space stays refused
    task automatic part_space();
        int punted_before, refused_before;
        reset_ring();
        punted_before = punted_count;
        refused_before = refused_count;
        send(new_frame(1000, ARP, 1));
        send(new_frame(60, LOCAL, 1));
        for (int i = 0; i < 4; i++) send(new_frame(256, TTL, 1));
        send(new_frame(60, RESERVED, 1));
        send(new_frame(200, TTL, 1));
        expect_outcomes("space", 5, 3, punted_before, refused_before);

        // exactly the free space of the exception part, 45 words
        punted_before = punted_count;
        refused_before = refused_count;
        send(new_frame(176, RESERVED, 1));
        expect_outcomes("last 45 words", 1, 0, punted_before, refused_before);

        // the control part has 5 words free at the fifth word and all 256 at the decision
        punted_before = punted_count;
        refused_before = refused_count;
        send(new_frame(60, ARP, 1), 0, 10);
        expect_outcomes("cut copy", 0, 1, punted_before, refused_before);
        drain();
        $display("space: both parts filled, one of them to its last word");
    endtask

    // A part with one word free has room for a descriptor and no copy word,
    // so the next frame must be refused and the oldest frame left intact.
    task automatic one_word_free();
        int punted_before, refused_before;
        reset_ring();
        punted_before = punted_count;
        refused_before = refused_count;
        for (int i = 0; i < 3; i++) send(new_frame(256, TTL, 1));
        send(new_frame(60, RESERVED, 1));
        send(new_frame(172, TTL, 1));
        send(new_frame(952, ARP, 1));
        send(new_frame(60, LOCAL, 1));
        send(new_frame(60, TTL, 1));
        send(new_frame(60, ARP, 1));
        expect_outcomes("one word free", 7, 2, punted_before, refused_before);
        drain();
        $display("one word free: both parts at 255 words, the next frame refused");
    endtask

    // level, refill, burst clip, burst 0 and rate 0
    task automatic buckets();
        int     punted_before, refused_before;
        longint boundary;

        configure(ARP, 20, 100);
        configure(LOCAL, 1023, 4095);
        configure(TTL, 0, 40);
        configure(RESERVED, 5, 0);
        reset_ring();

        punted_before = punted_count;
        refused_before = refused_count;
        for (int i = 0; i < 7; i++) begin
            send(new_frame(60, ARP, 1));
            drain();
        end
        expect_outcomes("arp level 100", 6, 1, punted_before, refused_before);

        punted_before = punted_count;
        refused_before = refused_count;
        for (int i = 0; i < 3; i++) send(new_frame(60, TTL, 1));
        send(new_frame(60, RESERVED, 1));
        expect_outcomes("ttl level 40, reserved burst 0", 2, 2, punted_before, refused_before);
        drain();

        // a burst lowered under the level holds until the tick
        configure(LOCAL, 1023, 20);
        punted_before = punted_count;
        refused_before = refused_count;
        send(new_frame(60, LOCAL, 1));
        drain();
        expect_outcomes("local burst lowered before the tick", 1, 0, punted_before, refused_before);

        boundary = next_tick;
        while (cycle < boundary + TICK_GUARD) step();
        punted_before = punted_count;
        refused_before = refused_count;
        for (int i = 0; i < 2; i++) begin
            send(new_frame(60, ARP, 1));
            send(new_frame(60, LOCAL, 1));
            send(new_frame(60, TTL, 1));
            send(new_frame(60, RESERVED, 1));
            drain();
        end
        expect_outcomes("after one tick", 2, 6, punted_before, refused_before);

        // Two more ticks bring arp from 8 to 48, so 49 words are refused and
        // 48 taken. Local stays clipped at 20.
        boundary = next_tick + TICK;
        while (cycle < boundary + TICK_GUARD) step();
        punted_before = punted_count;
        refused_before = refused_count;
        send(new_frame(192, ARP, 1));
        send(new_frame(188, ARP, 1));
        send(new_frame(60, ARP, 1));
        drain();
        for (int i = 0; i < 3; i++) begin
            send(new_frame(60, LOCAL, 1));
            drain();
        end
        expect_outcomes("after three ticks", 2, 4, punted_before, refused_before);
        $display("buckets: level, refill, clip, burst 0 and rate 0 over three ticks");
    endtask

    // streaming reads at one address a cycle and a held address
    task automatic streaming_reads();
        Frame      f;
        int        at;
        bit [35:0] seen [$];
        bit [8:0]  address [$];

        configure(ARP, 0, 4095);
        reset_ring();
        send(new_frame(1000, ARP, 1));
        repeat (3 * EVENT_WINDOW) step();
        if (kept[0].size() != 1) begin
            fail("latency", "the frame for the read test was not kept");
            return;
        end
        f  = kept[0][0];
        at = kept_at[0][0];

        for (int k = 0; k < 250 + stream_latency; k++) begin
            step();
            if (k < 250) begin
                address.push_back(9'((at + 1 + k) & 8'hFF));
                read_address <= 9'((at + 1 + k) & 8'hFF);
            end
            @(negedge clk);
            if (k >= stream_latency) seen.push_back(read_data);
        end
        foreach (seen[k])
            if (seen[k][31:0] != {f.bytes[4 * k + 3], f.bytes[4 * k + 2], f.bytes[4 * k + 1], f.bytes[4 * k]}) begin
                fail("latency", $sformatf("streaming read of word %0d at %0d gave %h", k, address[k], seen[k]));
                break;
            end

        step();
        read_address <= 9'((at + 7) & 8'hFF);
        repeat (stream_latency) step();
        for (int n = 0; n < 20; n++) begin
            @(negedge clk);
            if (read_data[31:0] != {f.bytes[27], f.bytes[26], f.bytes[25], f.bytes[24]}) begin
                fail("latency", $sformatf("held read changed to %h after %0d cycles", read_data, n));
                break;
            end
        end
        drain();
        $display("latency: 250 streaming reads and a held read");
    endtask

    // reset in the middle of a frame with frames kept, and a frame on the first cycle after it
    task automatic reset_in_traffic();
        int   punted_before, refused_before;
        Frame first;

        configure(ARP, 0, 20);
        send(new_frame(300, TTL, 1));
        send(new_frame(400, ARP, 1));
        repeat (3 * EVENT_WINDOW) step();

        fork
            send(new_frame(800, ARP, 0));
            begin
                repeat (200) step();
                rst <= 1;
                stop_sending = 1;
            end
        join
        copy_valid <= 0;
        stop_sending = 0;
        repeat (4) step();
        if (waits != (flip == "reset" ? 2'b11 : 2'b00)) fail("reset", $sformatf("waits %b during the reset", waits));
        model_reset();

        // the release and the first word in one edge
        first = new_frame(60, ARP, 1);
        rst        <= 0;
        copy_valid <= 1;
        copy_sof   <= 1;
        copy_eof   <= 0;
        copy_bytes <= 2'd3;
        copy_data  <= {first.bytes[3], first.bytes[2], first.bytes[1], first.bytes[0]};
        first.word_time.push_back(cycle + 1);
        step();
        for (int p = 0; p < 2; p++) begin
            write_pointer[p] = head[8 * p +: 8];
            base_read[p]     = head[8 * p +: 8];
        end
        copy_valid <= 0;
        step();
        if (waits != 2'b00) fail("reset", $sformatf("waits %b after the reset", waits));

        punted_before = punted_count;
        refused_before = refused_count;
        first_after_reset(first);
        send(new_frame(60, ARP, 1));
        expect_outcomes("burst 20 after the reset", 1, 1, punted_before, refused_before);
        drain();
        $display("reset: waits clear, bucket at its burst, a frame on the first cycle after the release kept");
    endtask

    // rest of a frame whose first word went in with the release
    task automatic first_after_reset(input Frame f);
        for (int k = 1; k < 15; k++) begin
            step();
            copy_valid <= 1;
            copy_sof   <= 0;
            copy_eof   <= k == 14;
            copy_bytes <= 2'd3;
            copy_data  <= {f.bytes[4 * k + 3], f.bytes[4 * k + 2], f.bytes[4 * k + 1], f.bytes[4 * k]};
            f.word_time.push_back(cycle + 1);
            step();
            copy_valid <= 0;
        end
        repeat (decide_gap) step();
        decide       <= 1;
        decide_class <= f.member;
        f.enables     = enable;
        f.decide_time = cycle + 1;
        step();
        decide       <= 0;
        decide_class <= 0;
        pending.push_back(f);
        repeat (next_gap) step();
    endtask

    // random traffic with the reader running beside it
    bit reader_run = 0;
    int reader_pause = 40;

    initial forever begin
        step();
        if (reader_run && !rst) begin
            int part;
            part = $urandom_range(1, 0);
            if (kept[part].size() != 0 && waits[part]) read_frame(part);
            repeat ($urandom_range(reader_pause, 0)) step();
        end
    end

    task automatic random_traffic(input longint cycles);
        longint stop = cycle + cycles;
        int     frames = 0, punted_before = punted_count, refused_before = refused_count;
        int     either_before = either_count, space_before = refused_for_space;

        for (int k = 0; k < 4; k++) configure(k, $urandom_range(1023, 200), $urandom_range(4095, 300));
        enable <= 4'hF;
        reset_ring();
        word_gap_max = 2;
        reader_run = 1;
        while (cycle < stop) begin
            int length = $urandom_range(3, 0) == 0 ? $urandom_range(2000, 60) : $urandom_range(300, 60);
            int choice = $urandom_range(9, 0);
            int class_index = choice < 4 ? choice : choice < 6 ? -1 : $urandom_range(3, 0);
            if ($urandom_range(15, 0) == 0) enable <= 4'($urandom);
            send(new_frame(length, class_index, $urandom_range(4, 0) != 0));
            frames++;
        end
        enable <= 4'hF;
        while (reader_busy) step();
        reader_run = 0;
        if (flip != "end") drain();
        word_gap_max = 0;
        $display("random: %0d frames over %0d ticks, %0d punted, %0d refused (%0d for space), %0d decided by a free within %0d cycles",
                 frames, cycles / TICK, punted_count - punted_before, refused_count - refused_before,
                 refused_for_space - space_before, either_count - either_before, FREE_SLACK);
    endtask

    // sequence
    initial begin
        void'($value$plusargs("flip=%s", flip));
        void'($value$plusargs("decide_gap=%d", decide_gap));
        void'($value$plusargs("next_gap=%d", next_gap));
        if (flip == "latency") stream_latency = 2;

        enable <= 4'hF;
        for (int k = 0; k < 4; k++) configure(k, 0, 4095);
        reset_ring(8);

        copy_and_caps();
        keep_and_roll_back();
        part_space();
        one_word_free();
        buckets();
        streaming_reads();
        reset_in_traffic();
        random_traffic(4 * TICK);
        reader_pause = 1500;
        random_traffic(4 * TICK);

        if (pending.size() != 0 || kept[0].size() != 0 || kept[1].size() != 0)
            fail("end", "decisions or kept frames left over");
        $display("decisions: %0d punted, %0d refused, %0d of them filling a part to its last word",
                 punted_count, refused_count, boundary_count);
        if (failures == 0) $display("PASS");
        else               $display("FAIL %0d checks failed", failures);
        $finish;
    end

    initial begin
        #(64'd40_000_000);
        $display("FAIL time-out");
        $finish;
    end
endmodule
