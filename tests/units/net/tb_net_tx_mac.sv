// Ethernet transmit MAC testbench
`timescale 1ns/1ps
`default_nettype none

module tb_net_tx_mac;

    localparam int          FIFO_WORDS = 1024;

    // Shortest frame is the Ethernet header
    // Entries with a shorter length word must be dropped whole, and case 7
    // offers them.
    localparam int          SHORTEST   = 14;
    localparam int          PADDED     = 60;
    localparam int          GAP        = 12;
    localparam int          LARGEST    = 1514;
    localparam int          WIRE_LIMIT = 8 + 2047 + 4;
    localparam logic [31:0] JUNK       = 32'hC35A_A53C;

    // Reset cut points other than a wire byte
    localparam int CUT_LOADED = -1;
    localparam int CUT_GAP    = -2;
    localparam int CUT_IDLE   = -3;

    // Clock and unit
    logic clk = 1'b0;
    always #4 clk = ~clk;

    logic        rst = 1'b1;
    logic        fifo_valid = 1'b0;
    wire         fifo_ready;
    logic [31:0] fifo_data = JUNK;
    wire         tx_valid;
    wire  [7:0]  tx_data;
    wire         short_dropped;

    net_tx_mac dut (
        .clk, .rst,
        .fifo_valid, .fifo_ready, .fifo_data,
        .short_dropped,
        .tx_valid, .tx_data
    );

    // Count dropped short entries
    int drops_seen = 0;

    always @(posedge clk) if (!rst && short_dropped === 1'b1) drops_seen++;

    // Check counts
    int passed = 0;
    int failed = 0;
    int case_checks = 0;
    int case_failed = 0;
    int case_frames = 0;
    bit stop_at_failure = 1'b0;
    bit length_failed [0:2047];

    task automatic check(input bit ok, input string what);
        case_checks++;
        if (ok) begin
            passed++;
        end else begin
            failed++;
            case_failed++;
            if (case_failed <= 40) $display("tx_mac: FAIL %s", what);
        end
    endtask

    task automatic begin_case(input string title);
        case_checks = 0;
        case_failed = 0;
        case_frames = 0;
        foreach (length_failed[i]) length_failed[i] = 1'b0;
        $display("tx_mac: case %s", title);
    endtask

    task automatic end_case(input string title);
        string text;
        int    first;

        // List the failing lengths as ranges
        text = "";
        first = -1;
        for (int i = 0; i <= 2048; i++) begin
            if (i < 2048 && length_failed[i]) begin
                if (first < 0) first = i;
            end else if (first >= 0) begin
                if (text != "") text = {text, ", "};
                if (first == i - 1) text = {text, $sformatf("%0d", first)};
                else text = {text, $sformatf("%0d to %0d", first, i - 1)};
                first = -1;
            end
        end
        if (text != "") $display("tx_mac: frame lengths with a failed check: %s", text);

        if (case_failed == 0)
            $display("tx_mac: PASS %s (%0d frames, %0d checks)", title, case_frames, case_checks);
        else
            $display("tx_mac: FAIL %s (%0d of %0d checks failed)", title, case_failed, case_checks);
        if (case_failed != 0 && stop_at_failure) begin
            $display("tx_mac: stopping after the first failing case");
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1);
        end
    endtask

    // Reference CRC-32, reflected, as Ethernet sends it
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] next;
        next = crc ^ {24'd0, value};
        for (int k = 0; k < 8; k++) next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
        return next;
    endfunction

    // Transmit FIFO model
    // A frame is pushed whole, so the FIFO never runs dry inside a frame, as
    // the frame FIFO shows a frame only once it is written. The output is
    // first-word fall-through and carries junk while fifo_valid is low.
    logic [31:0] fifo_store [$];
    int          words_taken = 0;

    function automatic void show();
        fifo_valid = !rst && fifo_store.size() != 0;
        fifo_data = fifo_valid ? fifo_store[0] : JUNK;
    endfunction

    always @(posedge clk) begin
        if (!rst && fifo_valid && fifo_ready) begin
            void'(fifo_store.pop_front());
            words_taken++;
            fifo_valid <= fifo_store.size() != 0;
            fifo_data <= fifo_store.size() != 0 ? fifo_store[0] : JUNK ^ words_taken;
        end
    end

    // Expected wire bytes, one entry per offered frame
    logic [7:0] expected_wire [$];
    int         expected_length [$];
    bit         expected_waiting [$];
    int         frames_offered = 0;

    // Monitor state
    logic [7:0] seen [0:WIRE_LIMIT-1];
    logic [7:0] reference [0:WIRE_LIMIT-1];
    int         seen_count = 0;
    int         idle_run = 0;
    bit         gap_judged = 1'b0;
    bit         cut_pending = 1'b0;
    int         cut_length = 0;
    int         cut_wire_length = 0;
    int         reset_run = 0;
    int         frames_ended = 0;
    int         frames_whole = 0;
    int         frames_cut = 0;
    int         unknown_count = 0;
    bit         checking = 1'b0;
    int         gap_least = 1 << 30;
    int         gap_most = 0;
    int         gap_after_reset = -1;
    int unsigned now = 0;

    function automatic int wire_length_of(input int length);
        return 8 + (length < PADDED ? PADDED : length) + 4;
    endfunction

    // Build one frame into the FIFO and the expectation
    // Bytes past the end of the frame in its last word are junk, and the
    // pad bytes on the wire must still be zero.
    task automatic offer(input int length, input bit junk_tail);
        logic [7:0]  lanes [0:2051];
        logic [31:0] crc;
        int          words;
        int          padded;

        words = 1 + (length + 2 + 3) / 4;
        while (fifo_store.size() + words > FIFO_WORDS) @(negedge clk);

        lanes[0] = 8'h00;
        lanes[1] = 8'h00;
        for (int i = 0; i < length; i++) lanes[2 + i] = 8'($urandom);
        for (int i = length + 2; i < 4 * (words - 1); i++)
            lanes[i] = junk_tail ? 8'($urandom_range(1, 255)) : 8'h00;

        fifo_store.push_back({21'd0, 11'(length)});
        for (int w = 0; w < words - 1; w++)
            fifo_store.push_back({lanes[4 * w], lanes[4 * w + 1], lanes[4 * w + 2], lanes[4 * w + 3]});

        // Wire bytes with pad and FCS
        padded = length < PADDED ? PADDED : length;
        crc = '1;
        repeat (7) expected_wire.push_back(8'h55);
        expected_wire.push_back(8'hD5);
        for (int i = 0; i < padded; i++) begin
            logic [7:0] value;
            value = i < length ? lanes[2 + i] : 8'h00;
            expected_wire.push_back(value);
            crc = crc_step(crc, value);
        end
        crc = ~crc;
        for (int k = 0; k < 4; k++) expected_wire.push_back(crc[8 * k +: 8]);

        expected_waiting.push_back(expected_length.size() != 0);
        expected_length.push_back(length);
        frames_offered++;
        case_frames++;
        show();
    endtask

    // Push an entry shorter than the header, which must not reach the wire
    task automatic offer_short(input int length);
        int words;

        words = 1 + (length + 2 + 3) / 4;
        while (fifo_store.size() + words > FIFO_WORDS) @(negedge clk);
        fifo_store.push_back({21'd0, 11'(length)});
        for (int w = 0; w < words - 1; w++) fifo_store.push_back($urandom);
        show();
    endtask

    // Compare one region of the frame on the wire with the reference
    task automatic compare(input int first, input int last, input int length, input string region);
        int    differ;
        int    where;
        string seen_text;

        differ = 0;
        where = -1;
        for (int i = first; i < last; i++)
            if (i >= seen_count || seen[i] !== reference[i]) begin
                differ++;
                if (where < 0) where = i;
            end
        if (differ == 0) begin
            check(1'b1, "");
            return;
        end
        seen_text = "no byte";
        if (where < seen_count) seen_text = $sformatf("0x%02h", seen[where]);
        check(1'b0, $sformatf("%s, length %0d: wire byte %0d (frame byte %0d) expected 0x%02h, seen %s, %0d of %0d bytes differ",
                              region, length, where, where - 8, reference[where], seen_text, differ, last - first));
    endtask

    // Judge a whole frame against the first one offered
    task automatic judge_frame();
        int length;
        int wire_length;
        int failed_before;

        if (expected_length.size() == 0) begin
            check(1'b0, $sformatf("frame of %0d wire bytes ended in cycle %0d but none was offered", seen_count, now));
            return;
        end
        length = expected_length.pop_front();
        void'(expected_waiting.pop_front());
        wire_length = wire_length_of(length);
        for (int i = 0; i < wire_length; i++) reference[i] = expected_wire.pop_front();
        failed_before = failed;

        compare(0, 8, length, "preamble and SFD");
        compare(8, 8 + length, length, "frame bytes");
        if (length < PADDED) compare(8 + length, 8 + PADDED, length, "padding");
        compare(wire_length - 4, wire_length, length, "FCS");
        check(seen_count == wire_length, $sformatf("wire length, length %0d: expected %0d bytes with tx_valid, seen %0d",
                                                   length, wire_length, seen_count));
        if (failed != failed_before) length_failed[length] = 1'b1;
        frames_whole++;
    endtask

    // Judge a frame cut by rst as a prefix of its reference
    task automatic judge_cut();
        int    where;
        string expected_text;

        where = -1;
        for (int i = 0; i < seen_count; i++)
            if (where < 0 && (i >= cut_wire_length || seen[i] !== reference[i])) where = i;
        expected_text = "no byte";
        if (where >= 0 && where < cut_wire_length) expected_text = $sformatf("0x%02h", reference[where]);
        check(where < 0, $sformatf("cut frame, length %0d: wire byte %0d expected %s, seen 0x%02h",
                                   cut_length, where, expected_text, where < 0 ? 8'h00 : seen[where]));
        $display("tx_mac: rst cut the frame of length %0d after %0d of its %0d wire bytes",
                 cut_length, seen_count, cut_wire_length);
        frames_cut++;
    endtask

    // Flush the expectation as rst empties the FIFO
    task automatic flush_expected();
        cut_pending = seen_count > 0 || tx_valid === 1'b1;
        if (cut_pending) begin
            if (expected_length.size() == 0) begin
                check(1'b0, $sformatf("frame on the wire at rst in cycle %0d but none was offered", now));
                cut_pending = 1'b0;
            end else begin
                cut_length = expected_length[0];
                cut_wire_length = wire_length_of(cut_length);
                for (int i = 0; i < cut_wire_length; i++) reference[i] = expected_wire[i];
            end
        end
        expected_wire.delete();
        expected_length.delete();
        expected_waiting.delete();
    endtask

    // Watch tx_valid and tx_data
    always @(posedge clk) begin
        now++;

        if (checking && (tx_valid === 1'bx || tx_valid === 1'bz || fifo_ready === 1'bx || fifo_ready === 1'bz
                         || (tx_valid === 1'b1 && ^tx_data === 1'bx))) begin
            unknown_count++;
            if (unknown_count <= 5)
                $display("tx_mac: FAIL unknown output in cycle %0d: tx_valid %b, tx_data %h, fifo_ready %b",
                         now, tx_valid, tx_data, fifo_ready);
        end

        // Reset cycles
        // Outputs are judged from the second cycle of rst, so that a
        // synchronous reset would pass as well as an asynchronous one.
        if (rst) begin
            reset_run++;
            if (reset_run == 1) begin
                flush_expected();
            end else if (checking) begin
                check(tx_valid === 1'b0, $sformatf("tx_valid high in cycle %0d, reset cycle %0d", now, reset_run));
                check(fifo_ready === 1'b0, $sformatf("fifo_ready high in cycle %0d, reset cycle %0d", now, reset_run));
            end
            gap_judged = 1'b0;
        end else begin
            reset_run = 0;
        end

        // Frame start, bytes and end
        if (tx_valid === 1'b1) begin
            if (seen_count == 0 && !rst) begin
                if (gap_judged) begin
                    check(idle_run >= GAP, $sformatf("gap of %0d byte times before the frame of length %0d in cycle %0d",
                                                     idle_run,
                                                     expected_length.size() != 0 ? expected_length[0] : -1, now));
                    if (expected_waiting.size() != 0 && expected_waiting[0]) begin
                        if (idle_run < gap_least) gap_least = idle_run;
                        if (idle_run > gap_most) gap_most = idle_run;
                    end
                end else if (frames_ended != 0) begin
                    gap_after_reset = idle_run;
                end
            end
            if (seen_count < WIRE_LIMIT) seen[seen_count] = tx_data;
            seen_count++;
        end else if (seen_count > 0) begin
            if (cut_pending) judge_cut();
            else judge_frame();
            gap_judged = !cut_pending && !rst;
            cut_pending = 1'b0;
            seen_count = 0;
            idle_run = 0;
            frames_ended++;
        end
        if (tx_valid !== 1'b1) idle_run++;
    end

    task automatic tick(input int cycles = 1);
        repeat (cycles) @(negedge clk);
    endtask

    // Wait until every offered frame has left
    task automatic drain(input string label);
        int waited;

        waited = 0;
        while ((expected_length.size() != 0 || seen_count != 0) && waited < 100_000) begin
            tick();
            waited++;
        end
        check(expected_length.size() == 0 && seen_count == 0,
              $sformatf("%s: %0d frames still unsent after %0d cycles", label, expected_length.size(), waited));
        tick(4);
        check(fifo_store.size() == 0, $sformatf("%s: %0d words left in the FIFO after the last frame went out",
                                                label, fifo_store.size()));
        if (expected_length.size() != 0) begin
            expected_wire.delete();
            expected_length.delete();
            expected_waiting.delete();
        end
    endtask

    task automatic wait_frame_end(input int count);
        int waited;

        waited = 0;
        while (frames_ended < count && waited < 100_000) begin
            tick();
            waited++;
        end
        check(frames_ended >= count, $sformatf("no frame ended within %0d cycles", waited));
    endtask

    task automatic check_unknown(input string label);
        check(unknown_count == 0, $sformatf("%s: %0d cycles with an unknown output", label, unknown_count));
        unknown_count = 0;
    endtask

    // Assert rst at a point of a frame, then offer a frame in the first cycle after it
    task automatic reset_during(input int length, input int cut, input int hold, input int next_length);
        int    taken;
        int    ended;
        string where;

        if (cut == CUT_IDLE) begin
            where = "with the MAC idle";
            length = 0;
        end else begin
            offer(length, 1'b1);
            offer(20, 1'b1);
            ended = frames_ended;
            taken = words_taken;
            if (cut == CUT_LOADED) begin
                where = "after the length word was read";
                while (words_taken == taken) tick();
            end else if (cut == CUT_GAP) begin
                where = "three cycles into the gap";
                wait_frame_end(ended + 1);
                tick(3);
            end else begin
                where = $sformatf("at wire byte %0d", cut);
                while (seen_count < cut && frames_ended == ended) tick();
                check(frames_ended == ended, $sformatf("reset at wire byte %0d, length %0d: frame ended first", cut, length));
            end
        end
        if (length != 0)
            $display("tx_mac: rst for %0d cycles %s of a frame of length %0d, then a frame of length %0d",
                     hold, where, length, next_length);
        else
            $display("tx_mac: rst for %0d cycles %s, then a frame of length %0d", hold, where, next_length);

        rst = 1'b1;
        fifo_store.delete();
        show();
        tick(hold);
        rst = 1'b0;
        offer(next_length, 1'b1);
        drain($sformatf("after rst %s", where));
        if (gap_after_reset >= 0)
            $display("tx_mac: %0d idle cycles between the last frame before rst and the first after it", gap_after_reset);
        gap_after_reset = -1;
    endtask

    initial begin
        int unsigned seed;
        int          ended;
        int          length;
        logic [31:0] crc;
        string       word;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) $display("tx_mac: seed %0d", seed);
        stop_at_failure = $test$plusargs("stop_at_failure");
        void'($urandom(seed));

        // Check the reference CRC
        word = "123456789";
        crc = '1;
        for (int i = 0; i < word.len(); i++) crc = crc_step(crc, word[i]);
        check(~crc == 32'hCBF4_3926, $sformatf("reference CRC-32 of \"123456789\" is 0x%08h, not 0xCBF43926", ~crc));

        // Reset from power-up
        show();
        tick(4);
        rst = 1'b0;
        show();
        tick(2);
        checking = 1'b1;

        // Case 1: every short length alone
        begin_case("1, lengths 14 to 80 alone");
        for (length = SHORTEST; length <= 80; length++) begin
            offer(length, 1'b1);
            drain($sformatf("length %0d alone", length));
            tick($urandom_range(0, 20));
        end
        check_unknown("lengths alone");
        end_case("lengths 14 to 80 alone");

        // Case 2: every short length back to back
        begin_case("2, lengths 14 to 80 back to back");
        gap_least = 1 << 30;
        gap_most = 0;
        for (length = SHORTEST; length <= 80; length++) offer(length, 1'b1);
        for (length = 80; length >= SHORTEST; length--) offer(length, 1'b0);
        for (length = SHORTEST; length <= 80; length++) offer(length % 2 ? length : SHORTEST + 80 - length, 1'b1);
        drain("lengths back to back");
        $display("tx_mac: gap with the next frame waiting, %0d to %0d byte times", gap_least, gap_most);
        check_unknown("lengths back to back");
        end_case("lengths 14 to 80 back to back");

        // Case 3: long frames alone and back to back
        begin_case("3, long frames");
        begin
            int long_lengths [19];

            long_lengths = '{100, 127, 128, 129, 255, 256, 257, 380, 511, 512, 513, 1023, 1024, 1025,
                             1500, 1511, 1512, 1513, 1514};
            foreach (long_lengths[i]) begin
                offer(long_lengths[i], 1'b1);
                drain($sformatf("length %0d alone", long_lengths[i]));
            end
        end
        gap_least = 1 << 30;
        gap_most = 0;
        repeat (3) begin
            offer(LARGEST, 1'b1);
            offer(LARGEST, 1'b1);
        end
        offer(LARGEST, 1'b1);
        offer(SHORTEST, 1'b1);
        offer(LARGEST, 1'b1);
        offer(59, 1'b1);
        offer(LARGEST - 1, 1'b1);
        drain("largest frames back to back");
        $display("tx_mac: gap with the next frame waiting, %0d to %0d byte times", gap_least, gap_most);
        check_unknown("long frames");
        end_case("long frames");

        // Case 4: next frame arriving at each cycle of the previous one
        // The second frame is offered k cycles after the first, which sweeps
        // its arrival over the first frame's preamble, data, pad, FCS and gap.
        begin_case("4, arrival of the next frame");
        begin
            int first_lengths [3];

            first_lengths = '{40, 60, 64};
            foreach (first_lengths[i])
                for (int k = 0; k <= wire_length_of(first_lengths[i]) + GAP + 6; k++) begin
                    offer(first_lengths[i], 1'b1);
                    tick(k);
                    offer($urandom_range(SHORTEST, 100), 1'b1);
                    drain($sformatf("length %0d, next offered %0d cycles later", first_lengths[i], k));
                    tick(GAP + 2);
                end
        end

        // Offer the next frame k cycles after the first has ended
        for (int k = 0; k <= GAP + 4; k++) begin
            ended = frames_ended;
            offer(45, 1'b1);
            wait_frame_end(ended + 1);
            tick(k);
            offer(61, 1'b1);
            drain($sformatf("next offered %0d cycles after the end", k));
            tick(GAP + 2);
        end
        check_unknown("arrival of the next frame");
        end_case("arrival of the next frame");

        // Case 5: random lengths and spacing
        begin_case("5, random traffic");
        for (int n = 0; n < 300; n++) begin
            int pick;
            pick = $urandom_range(0, 99);
            if (pick < 60)      length = $urandom_range(SHORTEST, 100);
            else if (pick < 75) length = $urandom_range(57, 63);
            else if (pick < 80) length = LARGEST;
            else                length = $urandom_range(101, LARGEST);
            offer(length, $urandom_range(0, 1));
            if ($urandom_range(0, 2) == 0) tick($urandom_range(0, 40));
        end
        drain("random traffic");
        check_unknown("random traffic");
        end_case("random traffic");

        // Case 6: rst in mid-frame and a frame in the first cycle after it
        begin_case("6, rst");
        begin
            int cut_points [12];
            int holds [4];
            int next_lengths [6];

            cut_points = '{1, 3, 7, 8, 9, 23, 37, 38, 53, 67, 68, 71};
            holds = '{1, 2, 5, 16};
            next_lengths = '{SHORTEST, 30, 59, 60, 61, LARGEST};
            foreach (cut_points[i])
                reset_during(30, cut_points[i], holds[i % 4], next_lengths[i % 6]);
            reset_during(200, 5, 3, 40);
            reset_during(200, 100, 1, 200);
            reset_during(200, 208, 2, SHORTEST);
            reset_during(200, 211, 16, 60);
            reset_during(LARGEST, 1000, 4, LARGEST);
            reset_during(30, CUT_LOADED, 1, 30);
            reset_during(30, CUT_LOADED, 8, 70);
            reset_during(30, CUT_GAP, 2, 30);
            reset_during(30, CUT_GAP, 16, 64);
            reset_during(0, CUT_IDLE, 1, 20);
            reset_during(0, CUT_IDLE, 4, 58);
        end
        $display("tx_mac: %0d frames cut by rst", frames_cut);
        check(frames_cut == 17, $sformatf("%0d of the 17 frames on the wire at rst were seen cut", frames_cut));
        check_unknown("rst");
        end_case("rst");

        // Case 7: entries below the header length
        // Each short entry is followed by a frame, alone or already waiting,
        // which must leave whole and on time. One short entry is cut by rst
        // after its length word was read.
        begin_case("7, lengths 0 to 13 dropped");
        drops_seen = 0;
        for (length = 0; length < SHORTEST; length++) begin
            int waited;

            offer_short(length);
            waited = 0;
            while (fifo_store.size() != 0 && waited < 200) begin
                tick();
                waited++;
            end
            drain($sformatf("short entry of length %0d alone", length));
            check(drops_seen == length + 1, $sformatf("length %0d alone: %0d drops counted, expected %0d",
                                                      length, drops_seen, length + 1));
        end
        gap_least = 1 << 30;
        gap_most = 0;
        for (length = 0; length < SHORTEST; length++) begin
            offer($urandom_range(SHORTEST, 70), 1'b1);
            offer_short(length);
            offer_short(SHORTEST - 1 - length);
            offer($urandom_range(SHORTEST, 70), 1'b1);
        end
        drain("short entries between frames");
        check(drops_seen == 3 * SHORTEST, $sformatf("short entries between frames: %0d drops counted, expected %0d",
                                                    drops_seen, 3 * SHORTEST));
        $display("tx_mac: gap between frames around short entries, %0d to %0d byte times", gap_least, gap_most);
        begin
            int taken;

            offer_short(13);
            taken = words_taken;
            while (words_taken == taken) tick();
            rst = 1'b1;
            fifo_store.delete();
            show();
            tick(2);
            rst = 1'b0;
            offer(30, 1'b1);
            drain("frame after rst cut a short entry");
            check(drops_seen == 3 * SHORTEST, $sformatf("short entry cut by rst: %0d drops counted, expected %0d",
                                                        drops_seen, 3 * SHORTEST));
        end
        check_unknown("short entries");
        end_case("lengths 0 to 13 dropped");

        $display("tx_mac: %0d frames offered, %0d sent whole, %0d cut by rst, %0d short entries dropped, %0d cycles",
                 frames_offered, frames_whole, frames_cut, drops_seen, now);
        if (passed + failed == 0) begin
            $display("tx_mac: FAIL no check ran");
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #40_000_000;
        $display("tx_mac: FAIL time-out in cycle %0d", now);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule

`default_nettype wire
