// Dual-clock FIFO
`default_nettype none

module async_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 4
) (
    input  wire              wclk,
    input  wire              wrst,
    input  wire              wvalid,
    output wire              wready,
    input  wire  [WIDTH-1:0] wdata,
    input  wire              rclk,
    input  wire              rrst,
    output wire              rvalid,
    input  wire              rready,
    output wire  [WIDTH-1:0] rdata
);

    localparam int PTR = DEPTH_LOG2 + 1;

    // Check the depth
    // The full flag compares the two top Gray bits, so at least four entries
    // are needed.
    if (DEPTH_LOG2 < 2) begin : g_depth_check
        $error("async_fifo needs DEPTH_LOG2 of 2 or more");
    end

    function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // Reset each half on its own clock
    // A reset of one side clears the other side through a synchronizer, so the
    // outputs of a side that is not in reset change on its own clock edges
    // only. The reset side stays held until the other side has cleared, so
    // neither pointer can survive a one-sided reset and expose stale entries.
    wire w_peer_hold;
    wire r_peer_hold;
    wire w_clear;
    wire r_clear;
    wire w_hold;
    wire r_hold;

    peer_reset u_w_peer_reset (.clk(wclk), .peer_rst(rrst), .hold(w_peer_hold), .clear(w_clear));
    peer_reset u_r_peer_reset (.clk(rclk), .peer_rst(wrst), .hold(r_peer_hold), .clear(r_clear));

    reset_sync u_w_reset (.clk(wclk), .arst(wrst | r_peer_hold), .rst(w_hold));
    reset_sync u_r_reset (.clk(rclk), .arst(rrst | w_peer_hold), .rst(r_hold));

    // Release handshake
    logic w_alive;
    logic r_alive;
    wire  w_peer_alive;
    wire  r_peer_alive;

    // Kept per instance: the alive flags of blocks that share their resets
    // are equal, and merged into one they gate every such block from one
    // place on the device
    (* keep *)
    always_ff @(posedge wclk or posedge w_hold) begin
        if (w_hold) w_alive <= 1'b0;
        else        w_alive <= ~w_clear;
    end

    (* keep *)
    always_ff @(posedge rclk or posedge r_hold) begin
        if (r_hold) r_alive <= 1'b0;
        else        r_alive <= ~r_clear;
    end

    sync_bit u_w_peer (.clk(wclk), .rst(w_hold), .d(r_alive), .q(w_peer_alive));
    sync_bit u_r_peer (.clk(rclk), .rst(r_hold), .d(w_alive), .q(r_peer_alive));

    wire w_open = w_alive & w_peer_alive;
    wire r_open = r_alive & r_peer_alive;

    // Write pointer and full flag
    // Both flags come from registers and compare Gray codes, so the ready and
    // valid outputs see no pointer arithmetic on their way out. The next
    // pointer and its Gray code are kept in registers as well, and each flag
    // is chosen between two compares that are ready early, so the write and
    // fetch strobes drive only the last multiplexer.
    logic [DEPTH_LOG2-1:0] wbin;
    logic [PTR-1:0]        wbin_plus;
    logic [PTR-1:0]        gray_wptr;
    logic [PTR-1:0]        gray_wplus;
    logic [PTR-1:0]        gray_rptr;
    logic                  full;
    wire  [PTR-1:0]        rptr_at_w;
    wire                   write = wvalid & wready;
    wire  [PTR-1:0]        wbin_after = wbin_plus + 1'b1;
    wire  [PTR-1:0]        full_pattern = {~rptr_at_w[PTR-1:PTR-2], rptr_at_w[PTR-3:0]};

    always_ff @(posedge wclk or posedge w_hold) begin
        if (w_hold) begin
            wbin       <= '0;
            wbin_plus  <= PTR'(1);
            gray_wptr  <= '0;
            gray_wplus <= PTR'(1);
            full       <= 1'b0;
        end else if (w_clear) begin
            wbin       <= '0;
            wbin_plus  <= PTR'(1);
            gray_wptr  <= '0;
            gray_wplus <= PTR'(1);
            full       <= 1'b0;
        end else begin
            if (write) begin
                wbin       <= wbin_plus[DEPTH_LOG2-1:0];
                wbin_plus  <= wbin_after;
                gray_wptr  <= gray_wplus;
                gray_wplus <= to_gray(wbin_after);
            end
            full <= write ? gray_wplus == full_pattern : gray_wptr == full_pattern;
        end
    end

    assign wready = w_open & ~full;

    // Synchronize pointers
    for (genvar i = 0; i < PTR; i++) begin : g_ptr_sync
        sync_bit u_rptr (.clk(wclk), .rst(w_hold), .d(gray_rptr[i]), .q(rptr_at_w[i]));
    end

    wire [PTR-1:0] wptr_at_r;

    for (genvar i = 0; i < PTR; i++) begin : g_wptr_sync
        sync_bit u_wptr (.clk(rclk), .rst(r_hold), .d(gray_wptr[i]), .q(wptr_at_r[i]));
    end

    // Read pointer and output stage
    logic [DEPTH_LOG2-1:0] rbin;
    logic [PTR-1:0]        rbin_plus;
    logic [PTR-1:0]        gray_rplus;
    logic                  empty;
    logic                  out_valid;
    wire                   fetch = r_open & ~empty & (~out_valid | rready);
    wire  [PTR-1:0]        rbin_after = rbin_plus + 1'b1;

    always_ff @(posedge rclk or posedge r_hold) begin
        if (r_hold) begin
            rbin       <= '0;
            rbin_plus  <= PTR'(1);
            gray_rptr  <= '0;
            gray_rplus <= PTR'(1);
            empty      <= 1'b1;
            out_valid  <= 1'b0;
        end else if (r_clear) begin
            rbin       <= '0;
            rbin_plus  <= PTR'(1);
            gray_rptr  <= '0;
            gray_rplus <= PTR'(1);
            empty      <= 1'b1;
            out_valid  <= 1'b0;
        end else begin
            if (fetch) begin
                rbin       <= rbin_plus[DEPTH_LOG2-1:0];
                rbin_plus  <= rbin_after;
                gray_rptr  <= gray_rplus;
                gray_rplus <= to_gray(rbin_after);
            end
            empty <= fetch ? gray_rplus == wptr_at_r : gray_rptr == wptr_at_r;
            if (fetch)       out_valid <= 1'b1;
            else if (rready) out_valid <= 1'b0;
        end
    end

    assign rvalid = out_valid;

    // Storage
    sdp_ram #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) u_ram (
        .wclk  (wclk),
        .we    (write),
        .waddr (wbin),
        .wdata (wdata),
        .rclk  (rclk),
        .re    (fetch),
        .raddr (rbin),
        .rdata (rdata)
    );

endmodule

`default_nettype wire
