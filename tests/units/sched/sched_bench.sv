// Scheduler and bridge bench
`default_nettype none

module sched_bench #(
    parameter int TICKS_PER_SECOND = 655360,
    parameter int MS_TICKS         = 61440,
    parameter int QUIET_CYCLES     = 2000
) (
    input  wire         clk_bb,
    input  wire         rst_bb,
    input  wire         clk_sys,
    input  wire         rst_sys,

    input  wire         time_start,
    input  wire         time_running,
    input  wire  [31:0] time_seconds,
    input  wire  [25:0] time_ticks,

    input  wire         stream_valid,
    output wire         stream_ready,
    input  wire  [33:0] stream_word,

    output wire   [3:0] audio_valid,
    output wire  [71:0] audio_left,
    output wire  [71:0] audio_right,
    output wire  [47:0] audio_error,

    output wire   [3:0] aux_valid,
    output wire  [63:0] aux_i,
    output wire  [63:0] aux_q,
    output wire   [3:0] aux_missing,

    input  wire   [3:0] pull_request,
    output wire   [3:0] pull_answer,
    output wire   [1:0] pull_status,
    output wire  [17:0] pull_left,
    output wire  [17:0] pull_right,
    output wire  [31:0] pull_seconds,
    output wire  [25:0] pull_ticks,

    output wire   [3:0] rds_write_valid,
    output wire  [25:0] rds_write_block,
    input  wire   [3:0] rds_write_ready,

    input  wire         cbuf_rd_en,
    input  wire   [1:0] cbuf_rd_station,
    input  wire  [31:0] cbuf_rd_symbol,
    input  wire   [9:0] cbuf_rd_position,
    output wire  [31:0] cbuf_rd_data,
    output wire         cbuf_rd_hit,

    output wire   [3:0] station_lost,
    output wire   [3:0] concealing,

    input  wire         request_valid,
    output wire         request_ready,
    input  wire  [33:0] request_word,
    output wire         reply_valid,
    input  wire         reply_ready,
    output wire  [33:0] reply_word,

    output logic [31:0] accumulator,
    output wire [207:0] counters,

    // register bus, seen by the testbench
    output wire         rb_req,
    output wire         rb_we,
    output wire  [15:0] rb_addr,
    output wire  [31:0] rb_wdata,
    output wire         rb_ack,
    output wire  [31:0] rb_rdata,
    output wire         rb_err,

    // held inputs of the bridge's compares
    output logic [31:0] bridge_verdicts,
    output logic [31:0] bridge_stale
);

    regbridge #(
        .QUIET_CYCLES (QUIET_CYCLES)
    ) u_bridge (
        .clk           (clk_sys),
        .rst           (rst_sys),
        .request_valid (request_valid),
        .request_ready (request_ready),
        .request_word  (request_word),
        .reply_valid   (reply_valid),
        .reply_ready   (reply_ready),
        .reply_word    (reply_word),
        .rb_req        (rb_req),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack),
        .rb_rdata      (rb_rdata),
        .rb_err        (rb_err)
    );

    // Decode the scheduler block onto the crossing, keep two local registers
    wire        to_bb = rb_addr[15:7] == 9'h006;
    wire        x_ack;
    wire [31:0] x_rdata;
    wire        x_err;
    logic       local_ack;
    logic       local_err;
    logic [31:0] local_rdata;
    logic [31:0] scratch;

    always_ff @(posedge clk_sys) begin
        if (rst_sys) begin
            local_ack   <= 1'b0;
            local_err   <= 1'b0;
            local_rdata <= '0;
            scratch     <= '0;
            accumulator <= '0;
        end else begin
            local_ack <= rb_req && !to_bb && !local_ack;
            local_err <= 1'b0;
            if (rb_req && !to_bb && !local_ack) begin
                case (rb_addr)
                    16'h0000: begin
                        local_rdata <= scratch;
                        if (rb_we) scratch <= rb_wdata;
                    end
                    16'h0004: begin
                        local_rdata <= accumulator;
                        if (rb_we) accumulator <= accumulator + rb_wdata;
                    end
                    default: begin
                        local_rdata <= 32'hDEAD0000;
                        local_err   <= 1'b1;
                    end
                endcase
            end
        end
    end

    assign rb_ack   = local_ack | x_ack;
    assign rb_rdata = x_ack ? x_rdata : local_rdata;
    assign rb_err   = x_ack ? x_err : local_err;

    wire        bbr_req, bbr_we, bbr_ack, bbr_err;
    wire [15:0] bbr_addr;
    wire [31:0] bbr_wdata, bbr_rdata;

    regbridge_bbr u_crossing (
        .clk_sys   (clk_sys),
        .rst_sys   (rst_sys),
        .req       (rb_req && to_bb),
        .we        (rb_we),
        .addr      (rb_addr),
        .wdata     (rb_wdata),
        .ack       (x_ack),
        .rdata     (x_rdata),
        .err       (x_err),
        .clk_bb    (clk_bb),
        .rst_bb    (rst_bb),
        .bbr_req   (bbr_req),
        .bbr_we    (bbr_we),
        .bbr_addr  (bbr_addr),
        .bbr_wdata (bbr_wdata),
        .bbr_ack   (bbr_ack),
        .bbr_rdata (bbr_rdata),
        .bbr_err   (bbr_err)
    );

    assign counters    = u_sched.counter;
    assign aux_missing = u_sched.aux_missing;

    sched_top #(
        .TICKS_PER_SECOND (TICKS_PER_SECOND),
        .MS_TICKS         (MS_TICKS)
    ) u_sched (
        .clk_bb           (clk_bb),
        .rst_bb           (rst_bb),
        .time_start       (time_start),
        .time_running     (time_running),
        .time_seconds     (time_seconds),
        .time_ticks       (time_ticks),
        .stream_valid     (stream_valid),
        .stream_ready     (stream_ready),
        .stream_word      (stream_word),
        .audio_valid      (audio_valid),
        .audio_left       (audio_left),
        .audio_right      (audio_right),
        .audio_error      (audio_error),
        .aux_valid        (aux_valid),
        .aux_i            (aux_i),
        .aux_q            (aux_q),
        .pull_request     (pull_request),
        .pull_answer      (pull_answer),
        .pull_status      (pull_status),
        .pull_left        (pull_left),
        .pull_right       (pull_right),
        .pull_seconds     (pull_seconds),
        .pull_ticks       (pull_ticks),
        .rds_write_valid  (rds_write_valid),
        .rds_write_block  (rds_write_block),
        .rds_write_ready  (rds_write_ready),
        .cbuf_rd_en       (cbuf_rd_en),
        .cbuf_rd_station  (cbuf_rd_station),
        .cbuf_rd_symbol   (cbuf_rd_symbol),
        .cbuf_rd_position (cbuf_rd_position),
        .cbuf_rd_data     (cbuf_rd_data),
        .cbuf_rd_hit      (cbuf_rd_hit),
        .station_lost     (station_lost),
        .concealing       (concealing),
        .bbr_req          (bbr_req),
        .bbr_we           (bbr_we),
        .bbr_addr         (bbr_addr),
        .bbr_wdata        (bbr_wdata),
        .bbr_ack          (bbr_ack),
        .bbr_rdata        (bbr_rdata),
        .bbr_err          (bbr_err)
    );

    // Check the bridge's compare inputs at every verdict
    // The session flags are taken in two steps from the session word and the
    // tag compare a cycle early, which is right only while the header, the
    // session, the floor and the tags hold until COMPARE.
    // COMPARE is the third state of the bridge, and Verilator cannot name an
    // enum item through the hierarchy.
    localparam logic [3:0] BRIDGE_COMPARE = 4'd2;

    wire [31:0] held_session_difference = u_bridge.session_number - u_bridge.session;
    wire [31:0] held_floor_difference   = u_bridge.session_number - u_bridge.floor;
    wire [38:0] held_tag = {7'((u_bridge.count - 16'd5) >> 1), u_bridge.sequence_number};
    wire held_same  = held_session_difference == 32'd0;
    wire held_above = !held_same && !held_session_difference[31];
    wire held_floor = u_bridge.floor_valid && held_floor_difference != 32'd0 && !held_floor_difference[31];
    wire held_cache = u_bridge.behind <= 32'd8 && u_bridge.tag_valid
                      && u_bridge.cache_tag[u_bridge.sequence_number[2:0]] == held_tag;

    initial begin
        bridge_verdicts = '0;
        bridge_stale    = '0;
    end

    always_ff @(posedge clk_sys) begin
        if (!rst_sys && u_bridge.state == BRIDGE_COMPARE) begin
            bridge_verdicts <= bridge_verdicts + 32'd1;
            if (u_bridge.same_session != held_same || u_bridge.above_session != held_above
                || u_bridge.above_floor != held_floor || u_bridge.in_cache != held_cache) begin
                bridge_stale <= bridge_stale + 32'd1;
                $display("sched_bench: bridge flags differ from their held inputs at COMPARE");
            end
        end
    end

endmodule

`default_nettype wire
