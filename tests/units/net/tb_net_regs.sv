// Ethernet port counter testbench
`timescale 1ns/1ps
`default_nettype none

module tb_net_regs;

    localparam logic [15:0] BASE     = 16'h0200;
    localparam int          COUNTERS = 16;
    localparam int          SPACING  = 20;
    localparam int          SETTLE   = 24;
    localparam logic [15:0] ALL_SIXTEEN = 16'hFFFF;

    // Counters in register order
    function automatic logic [7:0] offset_of(input int index);
        case (index)
            0:       return 8'h20;
            1:       return 8'h24;
            2:       return 8'h28;
            3:       return 8'h2C;
            4:       return 8'h34;
            5:       return 8'h38;
            6:       return 8'h3C;
            7:       return 8'h40;
            8:       return 8'h44;
            9:       return 8'h48;
            10:      return 8'h4C;
            11:      return 8'h50;
            12:      return 8'h54;
            13:      return 8'h58;
            14:      return 8'h5C;
            default: return 8'h60;
        endcase
    endfunction

    function automatic string name_of(input int index);
        case (index)
            0:       return "RX_GOOD";
            1:       return "RX_BAD_FCS";
            2:       return "RX_RUNT";
            3:       return "RX_LONG";
            4:       return "RX_ERROR";
            5:       return "DROP_OTHER";
            6:       return "DROP_ADDRESS";
            7:       return "DROP_HEADER";
            8:       return "DROP_PAYLOAD";
            9:       return "RX_STREAM";
            10:      return "RX_REQUEST";
            11:      return "TX_REPLY";
            12:      return "TX_ARP";
            13:      return "DROP_REPLY";
            14:      return "DROP_ARP";
            default: return "DROP_STREAM";
        endcase
    endfunction

    // Service order by register offset
    function automatic int entry_of(input int index);
        int unsigned word = offset_of(index);
        if (word >= 8'h40 && word <= 8'h5C) return (word - 8'h40) / 4;
        if (word >= 8'h20 && word <= 8'h2C) return 8 + (word - 8'h20) / 4;
        if (word == 8'h60) return 12;
        return 13 + (word - 8'h34) / 4;
    endfunction

    function automatic logic [31:0] mask_of(input int index);
        return (index == 0 || index == 9 || index == 10) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    endfunction

    // Clock and unit
    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic        rst = 1'b1;
    logic        rb_req = 1'b0;
    logic        rb_we = 1'b0;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    wire         rb_ack;
    wire  [31:0] rb_rdata;
    wire         rb_err;
    logic [15:0] rx_overflow = '0;
    logic [15:0] tx_short = '0;
    logic [15:0] events = '0;

    wire [47:0] local_mac;
    wire [31:0] local_ip;
    wire [15:0] local_port;
    wire        peer_valid;
    wire [47:0] learned_mac;
    wire [31:0] learned_ip;
    wire [15:0] learned_port;

    net_regs #(.BASE(BASE)) dut (
        .clk, .rst,
        .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
        .local_mac, .local_ip, .local_port,
        .peer_write (1'b0), .peer_mac (48'd0), .peer_ip (32'd0), .peer_port (16'd0),
        .peer_valid, .learned_mac, .learned_ip, .learned_port,
        .rx_overflow,
        .tx_short,
        .event_good        (events[0]),
        .event_bad_fcs     (events[1]),
        .event_runt        (events[2]),
        .event_long        (events[3]),
        .event_error       (events[4]),
        .event_other       (events[5]),
        .event_address     (events[6]),
        .event_header      (events[7]),
        .event_payload     (events[8]),
        .event_stream      (events[9]),
        .event_request     (events[10]),
        .event_reply       (events[11]),
        .event_arp         (events[12]),
        .event_reply_drop  (events[13]),
        .event_arp_drop    (events[14]),
        .event_stream_drop (events[15])
    );

    // Check counts
    int passed = 0;
    int failed = 0;
    int case_checks = 0;
    int case_failed = 0;

    task automatic check(input bit ok, input string what);
        case_checks++;
        if (ok) begin
            passed++;
        end else begin
            failed++;
            case_failed++;
            if (case_failed <= 40) $display("regs: FAIL %s", what);
        end
    endtask

    task automatic begin_case(input string title);
        case_checks = 0;
        case_failed = 0;
        $display("regs: case %s", title);
    endtask

    task automatic end_case(input string title);
        if (case_failed == 0)
            $display("regs: PASS %s (%0d checks)", title, case_checks);
        else
            $display("regs: FAIL %s (%0d of %0d checks failed)", title, case_failed, case_checks);
    endtask

    // Reference counts
    // Every event driven since the last reset is counted here in its own
    // cycle, and the ring keeps the last 32 cycles for the latency window.
    int unsigned now = 0;
    logic [15:0] history [0:31];
    logic [31:0] total [0:COUNTERS-1];
    int unsigned last_fire [0:COUNTERS-1];

    task automatic clear_reference();
        for (int i = 0; i < 32; i++) history[i] = '0;
        for (int i = 0; i < COUNTERS; i++) total[i] = '0;
    endtask

    // Count the events of one counter in cycles first to last
    function automatic int unsigned recent(input int index, input int first, input int last);
        int unsigned sum = 0;
        for (int cycle = (first < 0 ? 0 : first); cycle <= last; cycle++)
            if (history[cycle % 32][index]) sum++;
        return sum;
    endfunction

    // Bus state
    // A read is requested in bus_cycle, held through the answer in the next
    // cycle as the bus requires, and dropped in the cycle after.
    bit          reset_level = 1'b1;
    bit          bus_manual = 1'b0;
    bit          manual_req = 1'b0;
    logic [15:0] manual_addr = '0;
    bit          bus_start = 1'b0;
    bit          bus_active = 1'b0;
    bit          bus_bounds = 1'b0;
    bit          bus_write = 1'b0;
    int unsigned bus_cycle = 0;
    int          bus_index = 0;
    logic [15:0] bus_addr = '0;
    logic [31:0] bus_low = '0;
    logic [31:0] bus_high = '0;
    logic [31:0] bus_mask = '1;
    string       bus_label = "";
    logic [31:0] bus_data = '0;
    bit          seen_ack = 1'b0;
    bit          seen_err = 1'b0;
    logic [31:0] seen_data = '0;

    function automatic string range_text(input logic [31:0] low, input logic [31:0] high);
        if (low == high) return $sformatf("%0d", low);
        return $sformatf("%0d to %0d", low, high);
    endfunction

    // Advance one cycle, driving the events, the reset and the bus for it
    task automatic step(input logic [15:0] fire);
        bit value_ok;

        @(posedge clk);
        now++;
        rst <= reset_level;
        events <= fire;
        history[now % 32] = fire;
        for (int i = 0; i < COUNTERS; i++)
            if (fire[i]) begin
                total[i] = total[i] + 1;
                last_fire[i] = now;
            end

        if (bus_manual) begin
            rb_req <= manual_req;
            rb_we <= 1'b0;
            rb_addr <= manual_addr;
        end else if (bus_start) begin
            if (bus_active) check(1'b0, $sformatf("read started while another is open in cycle %0d", now));
            bus_start = 1'b0;
            bus_active = 1'b1;
            bus_cycle = now;
            if (bus_bounds) begin
                // Shown from c + 4, written by c + 18 with all sixteen ahead
                bus_low = total[bus_index] - recent(bus_index, int'(now) - 18, now);
                bus_high = total[bus_index] - recent(bus_index, int'(now) - 3, now);
            end
            rb_req <= 1'b1;
            rb_we <= bus_write;
            rb_addr <= bus_addr;
            rb_wdata <= 32'hFFFF_FFFF;
        end else if (bus_active && now == bus_cycle + 1) begin
            rb_req <= 1'b1;
        end else begin
            rb_req <= 1'b0;
        end

        @(negedge clk);
        seen_ack = rb_ack;
        seen_err = rb_err;
        seen_data = rb_rdata;
        if (bus_manual) return;

        if (bus_active && bus_write && now == bus_cycle + 1) begin
            check(rb_ack === 1'b1 && rb_err === 1'b1,
                  $sformatf("%s: write of 0x%04h in cycle %0d not refused with rb_err in the next cycle (ack %b, err %b)",
                            bus_label, bus_addr, bus_cycle, rb_ack, rb_err));
        end else if (bus_active && now == bus_cycle + 1) begin
            bus_data = rb_rdata;
            check(rb_ack === 1'b1 && rb_err === 1'b0,
                  $sformatf("%s: read of 0x%04h in cycle %0d not answered without error in the next cycle (ack %b, err %b)",
                            bus_label, bus_addr, bus_cycle, rb_ack, rb_err));
            value_ok = rb_rdata !== 'x && (rb_rdata & ~bus_mask) == 0
                       && ((rb_rdata - bus_low) & bus_mask) <= ((bus_high - bus_low) & bus_mask);
            check(value_ok, $sformatf("%s: read of 0x%04h in cycle %0d, expected %s, seen %0d (0x%08h)",
                                      bus_label, bus_addr, bus_cycle, range_text(bus_low, bus_high), rb_rdata, rb_rdata));

            // Take the count read after a miss, so later checks report only new faults
            if (!value_ok && bus_index >= 0 && bus_low == bus_high && rb_rdata !== 'x)
                total[bus_index] = total[bus_index] + rb_rdata - bus_high;
        end else if (bus_active && now == bus_cycle + 2) begin
            check(rb_ack === 1'b0, $sformatf("%s: answer to the read in cycle %0d lasts more than one cycle",
                                             bus_label, bus_cycle));
            bus_active = 1'b0;
        end else if (rb_ack !== 1'b0 && !reset_level) begin
            check(1'b0, $sformatf("answer without a request in cycle %0d", now));
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) step('0);
    endtask

    // Start a read of one counter in this cycle with a given expectation
    task automatic read_counter(input logic [15:0] fire, input int index, input logic [31:0] low,
                                input logic [31:0] high, input string label);
        while (bus_active) step('0);
        bus_start = 1'b1;
        bus_write = 1'b0;
        bus_bounds = 1'b0;
        bus_index = index;
        bus_addr = BASE + offset_of(index);
        bus_low = low & mask_of(index);
        bus_high = high & mask_of(index);
        bus_mask = mask_of(index);
        bus_label = $sformatf("%s %s", label, name_of(index));
        step(fire);
    endtask

    // Start a read judged by the reference and the documented latency
    task automatic read_reference(input logic [15:0] fire, input int index, input string label);
        while (bus_active) step('0);
        bus_start = 1'b1;
        bus_write = 1'b0;
        bus_bounds = 1'b1;
        bus_index = index;
        bus_addr = BASE + offset_of(index);
        bus_mask = mask_of(index);
        bus_label = $sformatf("%s %s", label, name_of(index));
        step(fire);
    endtask

    task automatic read_crossed(input logic [7:0] offset, input logic [15:0] expected, input string label);
        while (bus_active) step('0);
        bus_start = 1'b1;
        bus_write = 1'b0;
        bus_bounds = 1'b0;
        bus_index = -1;
        bus_addr = BASE + offset;
        bus_low = {16'd0, expected};
        bus_high = {16'd0, expected};
        bus_mask = 32'h0000_FFFF;
        bus_label = $sformatf("%s %s", label, offset == 8'h30 ? "RX_OVERFLOW" : "TX_SHORT");
        step('0);
    endtask

    task automatic read_overflow(input logic [15:0] expected, input string label);
        read_crossed(8'h30, expected, label);
    endtask

    task automatic read_tx_short(input logic [15:0] expected, input string label);
        read_crossed(8'h64, expected, label);
    endtask

    // Write all ones to a counter, which must be refused
    task automatic write_counter(input int index);
        while (bus_active) step('0);
        bus_start = 1'b1;
        bus_write = 1'b1;
        bus_bounds = 1'b0;
        bus_index = index;
        bus_addr = BASE + offset_of(index);
        bus_label = $sformatf("read-only %s", name_of(index));
        step('0);
    endtask

    task automatic finish_read();
        while (bus_active) step('0);
    endtask

    task automatic read_all(input string label);
        for (int i = 0; i < COUNTERS; i++) read_reference('0, i, label);
        finish_read();
    endtask

    // Random traffic within the documented bound
    // Each source fires at most once in SPACING cycles, and now and then all
    // sources that may fire do so together to queue many pending counters.
    int reads_in_window = 0;

    task automatic random_traffic(input int cycles, input int reads_percent);
        for (int n = 0; n < cycles; n++) begin
            logic [15:0] fire = '0;
            bit          crowd = $urandom_range(0, 199) == 0;
            for (int i = 0; i < COUNTERS; i++)
                if (now + 1 - last_fire[i] >= SPACING && (crowd || $urandom_range(0, 39) == 0))
                    fire[i] = 1'b1;
            if (!bus_active && !bus_start && $urandom_range(0, 99) < reads_percent) begin
                int index = $urandom_range(0, COUNTERS - 1);
                if (recent(index, int'(now) - 18, now) != 0) reads_in_window++;
                read_reference(fire, index, "random");
            end else begin
                step(fire);
            end
        end
        finish_read();
    endtask

    // Hold rst and restart the reference
    task automatic apply_reset(input int cycles);
        reset_level = 1'b1;
        repeat (cycles) step('0);
        reset_level = 1'b0;
        clear_reference();
    endtask

    initial begin
        int unsigned slot [0:COUNTERS-1];
        int unsigned start;
        int unsigned seed;
        bit          slot_used [0:COUNTERS-1];
        bit          covered;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) $display("regs: seed %0d", seed);
        void'($urandom(seed));
        clear_reference();
        for (int i = 0; i < COUNTERS; i++) last_fire[i] = 0;
        $display("regs: net_regs counters at base 0x%04h", BASE);

        // Reset from power-up
        bus_manual = 1'b1;
        idle(4);
        reset_level = 1'b0;
        bus_manual = 1'b0;

        // Case 1: zero before any event
        begin_case("1, every counter reads zero after reset");
        for (int i = 0; i < COUNTERS; i++) read_counter('0, i, 0, 0, "after reset");
        read_overflow(16'h0000, "after reset");
        read_tx_short(16'h0000, "after reset");
        finish_read();
        end_case("every counter reads zero after reset");

        // Case 2: one event on each input alone
        begin_case("2, one event on each input");
        rx_overflow <= 16'hA5C3;
        tx_short <= 16'h3C5A;
        idle(SETTLE);
        for (int k = 0; k < COUNTERS; k++) begin
            step(16'(1) << k);
            idle(SETTLE);
            for (int i = 0; i < COUNTERS; i++)
                read_counter('0, i, total[i], total[i], $sformatf("after an event on %s,", name_of(k)));
            read_overflow(16'hA5C3, $sformatf("after an event on %s,", name_of(k)));
            read_tx_short(16'h3C5A, $sformatf("after an event on %s,", name_of(k)));
            finish_read();
        end

        // Counters are read-only and keep their count
        for (int i = 0; i < COUNTERS; i++) write_counter(i);
        read_all("after writes to the counters,");
        end_case("one event on each input");

        // Case 3: latency of an event alone
        begin_case("3, latency");
        for (int k = 0; k < COUNTERS; k++) begin
            step(16'(1) << k);
            idle(2);
            read_counter('0, k, total[k] - 1, total[k] - 1, "latency, read in c + 3 of");
            idle(SETTLE);
            step(16'(1) << k);
            idle(3);
            read_counter('0, k, total[k], total[k], "latency, read in c + 4 of");
            idle(SETTLE);
        end
        end_case("latency of an event alone");

        // Case 3: latency with every counter pending
        // Find the first read cycle that shows the event, with all sixteen
        // events in cycle c. Entry e must be written at the end of c + 3 + e,
        // so reads up to c + 3 + e show the old count and from c + 4 + e on
        // the new one.
        begin_case("3, latency with all sixteen pending");

        // Check that the order gives each entry once
        for (int k = 0; k < COUNTERS; k++) slot_used[k] = 1'b0;
        for (int k = 0; k < COUNTERS; k++)
            if (entry_of(k) >= 0 && entry_of(k) < COUNTERS) slot_used[entry_of(k)] = 1'b1;
        covered = 1'b1;
        for (int k = 0; k < COUNTERS; k++) covered &= slot_used[k];
        check(covered, "all sixteen pending, the service order does not give each entry once");

        for (int k = 0; k < COUNTERS; k++) begin
            slot[k] = 99;
            slot_used[k] = 1'b0;
        end
        for (int k = 0; k < COUNTERS; k++) begin
            for (int s = 0; s <= 16 && slot[k] == 99; s++) begin
                step(ALL_SIXTEEN);
                start = now;
                idle(2 + s);
                read_counter('0, k, total[k] - 1, total[k], "all sixteen pending,");
                finish_read();
                if (bus_data == (total[k] & mask_of(k))) begin
                    slot[k] = s - 1;
                    check(s != 0, $sformatf("all sixteen pending, %s already new in cycle c + 3 (c = %0d)",
                                            name_of(k), start));
                end
                idle(SETTLE);
            end
            check(slot[k] != 99, $sformatf("all sixteen pending, %s still old in cycle c + 19", name_of(k)));
        end
        $write("regs: write cycle of each counter with all sixteen pending (c +):");
        for (int k = 0; k < COUNTERS; k++) $write(" %s %0d", name_of(k), slot[k] + 3);
        $write("\n");
        $write("regs: write cycle expected by service order (c +):");
        for (int k = 0; k < COUNTERS; k++) $write(" %s %0d", name_of(k), entry_of(k) + 3);
        $write("\n");
        for (int k = 0; k < COUNTERS; k++) begin
            if (slot[k] < COUNTERS) begin
                check(!slot_used[slot[k]], $sformatf("all sixteen pending, %s written in cycle c + %0d as another counter",
                                                     name_of(k), slot[k] + 3));
                slot_used[slot[k]] = 1'b1;
            end
        end
        for (int k = 0; k < COUNTERS; k++)
            check(slot[k] == entry_of(k), $sformatf({"lowest entry first, %s (entry %0d): ",
                                                    "expected old in c + %0d and new from c + %0d, seen new from c + %0d"},
                                                   name_of(k), entry_of(k), entry_of(k) + 3, entry_of(k) + 4,
                                                   slot[k] + 4));
        end_case("latency with all sixteen pending");

        // Case 4: one counter picked in consecutive cycles
        // The second event comes in the cycle that serves the first, so the
        // pending bit is set again at once and picked in the next cycle.
        begin_case("4, back to back");
        for (int k = 0; k < COUNTERS; k++) begin
            for (int spacing = 1; spacing <= 3; spacing++) begin
                step(16'(1) << k);
                idle(spacing - 1);
                step(16'(1) << k);
                idle(SETTLE);
                read_counter('0, k, total[k], total[k], $sformatf("back to back, spacing %0d,", spacing));
                finish_read();
            end
            repeat (3) step(16'(1) << k);
            idle(SETTLE);
            read_counter('0, k, total[k], total[k], "back to back, three in a row,");
            finish_read();
        end

        // Case 4: all sixteen in one cycle, several times
        for (int round = 1; round <= 5; round++) begin
            step(ALL_SIXTEEN);
            idle(SETTLE);
            read_all($sformatf("back to back, all sixteen, round %0d,", round));
            idle(SETTLE);
        end
        end_case("back to back");

        // Case 5: random traffic
        begin_case("5, random traffic");
        reads_in_window = 0;
        random_traffic(40000, 40);
        idle(SETTLE);
        read_all("random, at the end,");
        $display("regs: random traffic, %0d reads inside the latency window of an event", reads_in_window);
        end_case("random traffic");

        // Case 5: width and wrap
        // A stream of picks in consecutive cycles carries RX_GOOD past 16
        // bits and wraps RX_BAD_FCS, whose upper half must stay zero.
        begin_case("5, counter width");
        repeat (65541) step(16'h0001);
        idle(SETTLE);
        read_counter('0, 0, total[0], total[0], "width, 65,541 more events,");
        finish_read();
        check(bus_data[31:16] != 0, $sformatf("width, RX_GOOD reads 0x%08h after 65,541 more events, upper half empty",
                                              bus_data));
        repeat (65541) step(16'h0002);
        idle(SETTLE);
        read_counter('0, 1, total[1], total[1], "width, 65,541 more events,");
        finish_read();
        read_all("width, all counters,");
        end_case("counter width");

        // Case 6: reset with a read open and events in flight
        begin_case("6, reset");
        random_traffic(2000, 30);
        step(16'h8421);
        step(16'h1248);
        step(16'h0003);
        bus_manual = 1'b1;
        manual_req = 1'b1;
        manual_addr = BASE + offset_of(0);
        reset_level = 1'b1;
        for (int n = 0; n < 6; n++) begin
            step('0);
            check(!(seen_ack && !seen_err), $sformatf("reset, read of RX_GOOD answered without error in cycle %0d during rst",
                                                      now));
            if (seen_ack) manual_req = 1'b0;
        end
        if (manual_req)
            $display("regs: read during rst got no answer, request held into the first cycle after it");
        else
            $display("regs: read during rst ended with rb_err, new request in the first cycle after it");
        reset_level = 1'b0;
        clear_reference();

        // Access in the first cycle after the reset ends
        manual_req = 1'b1;
        step('0);
        start = now;
        step('0);
        check(seen_ack && !seen_err && seen_data === 32'd0,
              $sformatf("reset, read of RX_GOOD in cycle %0d, the first after rst: expected 0 in the next cycle, seen ack %b err %b data 0x%08h",
                        start, seen_ack, seen_err, seen_data));
        manual_req = 1'b0;
        step('0);
        bus_manual = 1'b0;
        read_all("reset, after rst,");

        // First increment after reset
        // Stale RAM words must not show, so one event reads as 1.
        step(ALL_SIXTEEN);
        idle(SETTLE);
        read_all("reset, one event after rst,");

        // Reset in mid-traffic and events in the first cycle after it
        random_traffic(1500, 30);
        bus_manual = 1'b1;
        manual_req = 1'b0;
        apply_reset(1);
        bus_manual = 1'b0;
        step(16'h5A5A);
        random_traffic(1500, 30);
        idle(SETTLE);
        read_all("reset, traffic after a one-cycle rst,");
        end_case("reset");

        $display("regs: %0d cycles", now);
        if (passed + failed == 0) begin
            $display("regs: FAIL no check ran");
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("regs: FAIL time-out in cycle %0d", now);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule

`default_nettype wire
