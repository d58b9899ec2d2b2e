// Dual-clock frame FIFO
`default_nettype none

module net_frame_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 11,
    // 1: a fabric register behind the block RAM output, so the reader's
    // logic starts from a flop and not from the EBR clock-to-output
    parameter bit OUT_REG    = 1'b0
) (
    input  wire              wclk,
    input  wire              wrst,
    output wire              write_open,
    output wire              write_room,
    input  wire              write_valid,
    input  wire              write_first,
    input  wire  [WIDTH-1:0] write_data,
    input  wire              write_commit,
    input  wire              commit_first,
    input  wire  [WIDTH-1:0] commit_data,
    input  wire              write_abort,
    input  wire              rclk,
    input  wire              rrst,
    input  wire              read_busy,
    output wire              read_valid,
    input  wire              read_ready,
    output wire  [WIDTH-1:0] read_data
);

    localparam int PTR = DEPTH_LOG2 + 1;

    function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] value);
        logic [PTR-1:0] result;
        result[PTR-1] = value[PTR-1];
        for (int i = PTR - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    // Reset as a unit, keeping the frame being read
    // A write-side reset closes the write side at once but leaves both
    // pointer sets alone. The read side learns of it through a synchronizer,
    // lets the reader finish the frame it has begun, and then clears both
    // halves with one flush pulse. The pointers therefore never jump while
    // the other side is still using them. A read-side reset or a flush
    // reaches the write side through a synchronizer and clears it on its own
    // clock edges, so the write side's outputs never change between them,
    // and the read side stays held until the write side has cleared.
    logic flush;
    wire  unit_rst = rrst | flush;
    wire  w_peer_hold;
    wire  w_clear;
    wire  w_hold;
    wire  r_down;
    wire  r_unit;
    wire  r_wrst;

    peer_reset u_w_peer_reset (.clk(wclk), .peer_rst(unit_rst), .hold(w_peer_hold), .clear(w_clear));

    reset_sync u_w_hold (.clk(wclk), .arst(wrst), .rst(w_hold));
    reset_sync u_r_down (.clk(rclk), .arst(wrst | unit_rst | w_peer_hold), .rst(r_down));
    reset_sync u_r_unit (.clk(rclk), .arst(unit_rst | w_peer_hold), .rst(r_unit));
    reset_sync u_r_wrst (.clk(rclk), .arst(wrst), .rst(r_wrst));

    // Owe a flush from each write-side reset until the reader is between frames
    wire  write_reset_seen;
    logic write_reset_before;
    logic owe;

    sync_bit u_wrst_seen (.clk(rclk), .rst(rrst), .d(r_wrst), .q(write_reset_seen));

    always_ff @(posedge rclk or posedge rrst) begin
        if (rrst) begin
            write_reset_before <= 1'b0;
            owe                <= 1'b0;
            flush              <= 1'b0;
        end else begin
            write_reset_before <= write_reset_seen;
            owe                <= (write_reset_seen & ~write_reset_before) | (owe & ~flush);
            flush              <= owe & ~read_busy & ~flush;
        end
    end

    // Release handshake
    // r_alive drops at once on a write-side reset, so the write side cannot
    // reopen on a stale peer flag before the flush. The write side's open
    // flag is the second stage of its peer synchronizer, so write_open leaves
    // a flop and reaches the writer's decisions without a gate.
    logic w_alive;
    logic w_open;
    logic r_alive;
    wire  w_peer_seen;
    wire  r_peer_alive;

    always_ff @(posedge wclk or posedge w_hold) begin
        if (w_hold) begin
            w_alive <= 1'b0;
            w_open  <= 1'b0;
        end else begin
            w_alive <= ~w_clear;
            w_open  <= ~w_clear & w_peer_seen;
        end
    end

    always_ff @(posedge rclk or posedge r_down) begin
        if (r_down) r_alive <= 1'b0;
        else        r_alive <= ~owe;
    end

    sync_bit #(.STAGES(1)) u_w_peer (.clk(wclk), .rst(w_hold), .d(r_alive), .q(w_peer_seen));
    sync_bit u_r_peer (.clk(rclk), .rst(r_unit), .d(w_alive), .q(r_peer_alive));

    // Give the writer a copy of the open flag
    // The framer that writes both transmit FIFOs sits between them, so the
    // copy is placed beside it while the FIFO's own logic keeps w_open. The
    // copy has the same input and reset, so it equals w_open in every cycle.
    logic w_open_writer;

    (* keep *)
    always_ff @(posedge wclk or posedge w_hold) begin
        if (w_hold) w_open_writer <= 1'b0;
        else        w_open_writer <= ~w_clear & w_peer_seen;
    end

    assign write_open = w_open_writer;

    // Open the read side from synchronized flags only
    // A write-side reset drops r_alive between rclk edges, so r_open and the
    // pointer registers, which are not in that reset, see it through a
    // synchronizer.
    wire  r_alive_seen;
    logic r_open;

    sync_bit u_r_alive (.clk(rclk), .rst(r_unit), .d(r_alive), .q(r_alive_seen));

    always_ff @(posedge rclk or posedge r_unit) begin
        if (r_unit) r_open <= 1'b0;
        else        r_open <= ~owe & ~write_reset_seen & (r_open | (r_alive_seen & r_peer_alive));
    end

    // Write pointers
    // The writer appends at fill, a commit moves the frame end to fill, and
    // the Gray pointer seen by the reader follows the frame end one step per
    // cycle, so it never changes by more than one bit at a time.
    logic [PTR-1:0]        fill;
    logic [PTR-1:0]        frame_end;
    logic [PTR-1:0]        shown;
    logic [PTR-1:0]        gray_shown;
    logic [PTR-1:0]        frame_base;
    logic [PTR-1:0]        rptr_bin;
    logic                  room;
    wire  [PTR-1:0]        rptr_at_w;
    logic [PTR-1:0]        gray_rptr;
    wire                   append = w_open & write_valid;
    wire  [PTR-1:0]        shown_next = shown + 1'b1;

    // Report room from registers with four words to spare
    // The flag lags the fill pointer by a cycle and a writer may register
    // its write a cycle after looking, so up to three writes can be in
    // flight when it is read. A writer must not append without it.
    always_ff @(posedge wclk or posedge w_hold) begin
        if (w_hold) begin
            rptr_bin <= '0;
            room     <= 1'b0;
        end else if (w_clear) begin
            rptr_bin <= '0;
            room     <= 1'b0;
        end else begin
            rptr_bin <= from_gray(rptr_at_w);
            room     <= (fill - rptr_bin) < PTR'((1 << DEPTH_LOG2) - 4);
        end
    end

    assign write_room = room;

    // Keep the frame end and the shown pointer through a write-side reset
    // The reader may still be using them, so only the flush clears them.
    always_ff @(posedge wclk or posedge w_hold) begin
        if (w_hold) begin
            fill       <= '0;
            frame_base <= '0;
        end else if (w_clear) begin
            fill       <= '0;
            frame_base <= '0;
        end else if (w_open & write_abort) begin
            fill <= frame_end;
        end else if (w_open & write_commit & commit_first) begin
            fill <= frame_base + 1'b1;
        end else if (append) begin
            fill <= fill + 1'b1;
            if (write_first) frame_base <= fill;
        end
    end

    always_ff @(posedge wclk) begin
        if (w_clear) begin
            frame_end  <= '0;
            shown      <= '0;
            gray_shown <= '0;
        end else begin
            if (w_open & write_commit & commit_first) frame_end <= frame_base + 1'b1;
            else if (w_open & write_commit & ~write_abort) frame_end <= fill;

            if (shown != frame_end) begin
                shown      <= shown_next;
                gray_shown <= to_gray(shown_next);
            end
        end
    end

    // Synchronize pointers
    for (genvar i = 0; i < PTR; i++) begin : g_rptr_sync
        sync_bit u_rptr (.clk(wclk), .rst(w_hold), .d(gray_rptr[i]), .q(rptr_at_w[i]));
    end

    wire [PTR-1:0] wptr_at_r;

    for (genvar i = 0; i < PTR; i++) begin : g_wptr_sync
        sync_bit u_wptr (.clk(rclk), .rst(r_unit), .d(gray_shown[i]), .q(wptr_at_r[i]));
    end

    // Read pointer and output stage
    // The next pointer and its Gray code are kept in registers, and empty is
    // chosen between two ready compares, so the read enable only drives
    // multiplexer selects and clock enables. While a flush is owed, the
    // reader may finish its frame without the empty flag, because a frame is
    // shown only after it has been written whole. ram_valid marks a word at
    // the block RAM output; with OUT_REG it moves into a fabric register
    // whenever that register is empty or being read, so the two stages keep
    // one word a cycle and the reader never sees the RAM output itself.
    logic [DEPTH_LOG2-1:0] rbin;
    logic [PTR-1:0]        rbin_plus;
    logic [PTR-1:0]        gray_plus;
    logic                  empty;
    logic                  ram_valid;
    wire  [WIDTH-1:0]      ram_data;
    logic                  out_valid;
    wire                   ram_ready;
    wire                   fetch = ((r_open & ~empty) | (owe & read_busy)) & (~ram_valid | ram_ready);
    wire  [PTR-1:0]        rbin_after = rbin_plus + 1'b1;

    always_ff @(posedge rclk or posedge r_unit) begin
        if (r_unit) begin
            rbin      <= '0;
            rbin_plus <= PTR'(1);
            gray_plus <= PTR'(1);
            gray_rptr <= '0;
            empty     <= 1'b1;
            ram_valid <= 1'b0;
        end else begin
            if (fetch) begin
                rbin      <= rbin_plus[DEPTH_LOG2-1:0];
                gray_rptr <= gray_plus;
                rbin_plus <= rbin_after;
                gray_plus <= to_gray(rbin_after);
            end
            empty <= fetch ? gray_plus == wptr_at_r : gray_rptr == wptr_at_r;
            if (fetch)          ram_valid <= 1'b1;
            else if (ram_ready) ram_valid <= 1'b0;
        end
    end

    if (OUT_REG) begin : g_out_reg
        logic [WIDTH-1:0] out_data;
        wire              move = ram_valid & ram_ready;

        assign ram_ready = ~out_valid | read_ready;

        always_ff @(posedge rclk or posedge r_unit) begin
            if (r_unit)          out_valid <= 1'b0;
            else if (move)       out_valid <= 1'b1;
            else if (read_ready) out_valid <= 1'b0;
        end

        // Data only, no reset: out_valid qualifies it
        always_ff @(posedge rclk) begin
            if (move) out_data <= ram_data;
        end

        assign read_data = out_data;
    end else begin : g_out_ram
        assign ram_ready = read_ready;
        assign out_valid = ram_valid;
        assign read_data = ram_data;
    end

    // Offer no new frame once a flush is owed
    assign read_valid = out_valid & (r_open | read_busy);

    // Storage
    // A commit writes the frame's first word, which was reserved when the
    // frame started, so the reader learns the frame length before its data.
    // A commit of the first word alone keeps just that word as a record.
    wire                  commit_write = w_open & write_commit & ~write_abort;
    wire                  ram_we = append | commit_write;
    wire [DEPTH_LOG2-1:0] ram_waddr = commit_write ? frame_base[DEPTH_LOG2-1:0] : fill[DEPTH_LOG2-1:0];
    wire [WIDTH-1:0]      ram_wdata = commit_write ? commit_data : write_data;

    sdp_ram #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) u_ram (
        .wclk  (wclk),
        .we    (ram_we),
        .waddr (ram_waddr),
        .wdata (ram_wdata),
        .rclk  (rclk),
        .re    (fetch),
        .raddr (rbin),
        .rdata (ram_data)
    );

endmodule

`default_nettype wire
