// Scheduler and bridge bench top
`default_nettype none

module spec2_sched_top #(
    parameter int TICKS_PER_SECOND = 655360,
    parameter int QUIET_CYCLES     = 2000
) (
    input  wire          clk_bb,
    input  wire          rst_bb,
    input  wire          clk_sys,
    input  wire          rst_sys,

    input  wire          time_start,
    input  wire          time_running,
    input  wire   [31:0] time_seconds,
    input  wire   [25:0] time_ticks,

    input  wire          stream_valid,
    output wire          stream_ready,
    input  wire   [33:0] stream_word,

    output wire    [3:0] audio_valid,
    output wire   [71:0] audio_left,
    output wire   [71:0] audio_right,
    output wire    [3:0] station_lost,
    input  wire    [3:0] pull_request,
    output wire    [3:0] pull_answer,
    output wire    [3:0] concealing,
    output wire    [3:0] aux_valid,
    output wire   [63:0] aux_i,
    output wire   [63:0] aux_q,

    output wire    [3:0] rds_write_valid,
    output wire   [25:0] rds_write_block,
    input  wire    [3:0] rds_write_ready,

    input  wire          cbuf_rd_en,
    input  wire    [1:0] cbuf_rd_station,
    input  wire   [31:0] cbuf_rd_symbol,
    input  wire    [9:0] cbuf_rd_position,
    output wire   [31:0] cbuf_rd_data,
    output wire          cbuf_rd_hit,

    input  wire          request_valid,
    output wire          request_ready,
    input  wire   [33:0] request_word,
    output wire          reply_valid,
    input  wire          reply_ready,
    output wire   [33:0] reply_word,

    // Bus of the bridge, and the targets outside block 0x0300, served by the bench
    output wire          bus_req,
    output wire          bus_ack,
    output wire          target_req,
    output wire          target_we,
    output wire   [15:0] target_addr,
    output wire   [31:0] target_wdata,
    input  wire          target_ack,
    input  wire   [31:0] target_rdata,
    input  wire          target_err
);

    wire        rb_req, rb_we, rb_ack, rb_err;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;

    regbridge #(.QUIET_CYCLES(QUIET_CYCLES)) u_bridge (
        .clk (clk_sys), .rst (rst_sys),
        .request_valid (request_valid), .request_ready (request_ready), .request_word (request_word),
        .reply_valid (reply_valid), .reply_ready (reply_ready), .reply_word (reply_word),
        .rb_req (rb_req), .rb_we (rb_we), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
        .rb_ack (rb_ack), .rb_rdata (rb_rdata), .rb_err (rb_err)
    );

    // Route block 0x0300 through the clk_bb crossing
    wire scheduler_block = rb_addr[15:8] == 8'h03;
    wire        cross_ack, cross_err;
    wire [31:0] cross_rdata;
    wire        bbr_req, bbr_we, bbr_ack, bbr_err;
    wire [15:0] bbr_addr;
    wire [31:0] bbr_wdata, bbr_rdata;

    regbridge_bbr u_crossing (
        .clk_sys (clk_sys), .rst_sys (rst_sys),
        .req (rb_req && scheduler_block), .we (rb_we), .addr (rb_addr), .wdata (rb_wdata),
        .ack (cross_ack), .rdata (cross_rdata), .err (cross_err),
        .clk_bb (clk_bb), .rst_bb (rst_bb),
        .bbr_req (bbr_req), .bbr_we (bbr_we), .bbr_addr (bbr_addr), .bbr_wdata (bbr_wdata),
        .bbr_ack (bbr_ack), .bbr_rdata (bbr_rdata), .bbr_err (bbr_err)
    );

    assign bus_req      = rb_req;
    assign bus_ack      = rb_ack;
    assign target_req   = rb_req && !scheduler_block;
    assign target_we    = rb_we;
    assign target_addr  = rb_addr;
    assign target_wdata = rb_wdata;
    assign rb_ack   = scheduler_block ? cross_ack : target_ack;
    assign rb_rdata = scheduler_block ? cross_rdata : target_rdata;
    assign rb_err   = scheduler_block ? cross_err : target_err;

    // Scheduler under test
    wire [3:0][17:0] left_words;
    wire [3:0][17:0] right_words;
    wire [3:0][15:0] aux_i_words;
    wire [3:0][15:0] aux_q_words;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0][11:0] audio_error;
    wire [1:0]       pull_status;
    wire [17:0]      pull_left, pull_right;
    wire [31:0]      pull_seconds;
    wire [25:0]      pull_ticks;
    /* verilator lint_on UNUSEDSIGNAL */

    sched_top #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_scheduler (
        .clk_bb (clk_bb), .rst_bb (rst_bb),
        .time_start (time_start), .time_running (time_running), .time_seconds (time_seconds),
        .time_ticks (time_ticks),
        .stream_valid (stream_valid), .stream_ready (stream_ready), .stream_word (stream_word),
        .audio_valid (audio_valid), .audio_left (left_words), .audio_right (right_words),
        .audio_error (audio_error),
        .aux_valid (aux_valid), .aux_i (aux_i_words), .aux_q (aux_q_words),
        .pull_request (pull_request), .pull_answer (pull_answer), .pull_status (pull_status),
        .pull_left (pull_left), .pull_right (pull_right), .pull_seconds (pull_seconds), .pull_ticks (pull_ticks),
        .rds_write_valid (rds_write_valid), .rds_write_block (rds_write_block), .rds_write_ready (rds_write_ready),
        .cbuf_rd_en (cbuf_rd_en), .cbuf_rd_station (cbuf_rd_station), .cbuf_rd_symbol (cbuf_rd_symbol),
        .cbuf_rd_position (cbuf_rd_position), .cbuf_rd_data (cbuf_rd_data), .cbuf_rd_hit (cbuf_rd_hit),
        .station_lost (station_lost), .concealing (concealing),
        .bbr_req (bbr_req), .bbr_we (bbr_we), .bbr_addr (bbr_addr), .bbr_wdata (bbr_wdata),
        .bbr_ack (bbr_ack), .bbr_rdata (bbr_rdata), .bbr_err (bbr_err)
    );

    assign audio_left  = left_words;
    assign audio_right = right_words;
    assign aux_i       = aux_i_words;
    assign aux_q       = aux_q_words;

endmodule

`default_nettype wire
