// Shared blocks under test
`default_nettype none

module spec_common_top (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        rst_a,
    input  wire        rst_b,

    input  wire        fifo_wvalid,
    output wire        fifo_wready,
    input  wire [15:0] fifo_wdata,
    output wire        fifo_rvalid,
    input  wire        fifo_rready,
    output wire [15:0] fifo_rdata,

    input  wire        xfer_src_valid,
    output wire        xfer_src_ready,
    input  wire [15:0] xfer_src_data,
    output wire        xfer_dst_valid,
    output wire [15:0] xfer_dst_data,

    input  wire        ram_we,
    input  wire [5:0]  ram_waddr,
    input  wire [17:0] ram_wdata,
    input  wire        ram_re,
    input  wire [5:0]  ram_raddr,
    output wire [17:0] ram_rdata,

    input  wire        sync_d,
    output wire        sync_q,
    input  wire        reset_in,
    output wire        reset_out,
    input  wire        gray_reset,
    output wire [11:0] gray_count
);

    async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) fifo (
        .wclk(clk_a), .wrst(rst_a), .wvalid(fifo_wvalid), .wready(fifo_wready), .wdata(fifo_wdata),
        .rclk(clk_b), .rrst(rst_b), .rvalid(fifo_rvalid), .rready(fifo_rready), .rdata(fifo_rdata)
    );

    handshake_xfer #(.WIDTH(16)) xfer (
        .src_clk(clk_a), .src_rst(rst_a), .src_valid(xfer_src_valid), .src_ready(xfer_src_ready),
        .src_data(xfer_src_data), .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(xfer_dst_valid),
        .dst_data(xfer_dst_data)
    );

    sdp_ram #(.WIDTH(18), .DEPTH_LOG2(6)) ram (
        .wclk(clk_a), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(clk_b), .re(ram_re), .raddr(ram_raddr), .rdata(ram_rdata)
    );

    sync_bit #(.STAGES(2)) sync (.clk(clk_b), .rst(1'b0), .d(sync_d), .q(sync_q));

    reset_sync #(.STAGES(3)) reset_chain (.clk(clk_b), .arst(reset_in), .rst(reset_out));

    gray_count_sync #(.WIDTH(12)) gray (
        .src_clk(clk_a), .src_rst(gray_reset), .dst_clk(clk_b), .dst_rst(gray_reset), .dst_count(gray_count)
    );

endmodule

`default_nettype wire
