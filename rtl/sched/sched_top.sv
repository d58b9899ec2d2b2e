// Stream scheduler
`default_nettype none

module sched_top
    import sched_pkg::*;
#(
    parameter int TICKS_PER_SECOND = 61440000,
    parameter int MS_TICKS         = 61440
) (
    input  wire                clk_bb,
    input  wire                rst_bb,

    input  wire                time_start,
    input  wire                time_running,
    input  wire         [31:0] time_seconds,
    input  wire         [25:0] time_ticks,

    input  wire                stream_valid,
    output wire                stream_ready,
    input  wire         [33:0] stream_word,

    output wire          [3:0] audio_valid,
    output wire [STATIONS-1:0][17:0] audio_left,
    output wire [STATIONS-1:0][17:0] audio_right,
    output wire [STATIONS-1:0][11:0] audio_error,

    output wire          [3:0] aux_valid,
    output wire [STATIONS-1:0][15:0] aux_i,
    output wire [STATIONS-1:0][15:0] aux_q,

    input  wire          [3:0] pull_request,
    output wire          [3:0] pull_answer,
    output wire          [1:0] pull_status,
    output wire         [17:0] pull_left,
    output wire         [17:0] pull_right,
    output wire         [31:0] pull_seconds,
    output wire         [25:0] pull_ticks,

    output wire          [3:0] rds_write_valid,
    output wire         [25:0] rds_write_block,
    input  wire          [3:0] rds_write_ready,

    input  wire                cbuf_rd_en,
    input  wire          [1:0] cbuf_rd_station,
    input  wire         [31:0] cbuf_rd_symbol,
    input  wire          [9:0] cbuf_rd_position,
    output wire         [31:0] cbuf_rd_data,
    output wire                cbuf_rd_hit,

    output wire          [3:0] station_lost,
    output wire          [3:0] active_port,
    output wire          [3:0] concealing,

    input  wire                bbr_req,
    input  wire                bbr_we,
    input  wire         [15:0] bbr_addr,
    input  wire         [31:0] bbr_wdata,
    output logic               bbr_ack,
    output logic        [31:0] bbr_rdata,
    output logic               bbr_err
);

    // Registers
    logic  [3:0] stall_ms;
    logic [23:0] site_id;

    wire  [1:0] packet_station;
    wire  [3:0] clear_station;
    wire  [3:0] reader_running;
    wire  [3:0] audio_stop;
    wire [COUNTERS-1:0] stream_event;
    wire [COUNTERS-1:0] count_event;

    // Audio buffer wiring
    wire  [1:0] audio_look_status;
    wire  [7:0] audio_look_tag;
    wire  [1:0] audio_look_station;
    wire  [2:0] audio_look_slot;
    wire        audio_claim_en;
    wire  [7:0] audio_claim_tag;
    wire [31:0] audio_claim_seconds;
    wire [25:0] audio_claim_ticks;
    wire        audio_write_en;
    wire  [6:0] audio_write_index;
    wire [35:0] audio_write_data;
    wire        audio_done_en;
    wire        audio_done_full;
    wire        audio_arm_en;

    // Subcarrier buffer wiring
    wire [31:0] aux_packet;
    wire [31:0] aux_position;
    wire        aux_ready;
    wire        aux_look_duplicate;
    wire        aux_claim_en;
    wire        aux_write_en;
    wire  [6:0] aux_write_index;
    wire [31:0] aux_write_data;
    wire        aux_done_en;
    wire        aux_done_full;
    wire  [3:0] aux_accept;
    wire  [3:0] aux_copy;
    wire        ms_strobe;
    wire  [3:0] aux_missing;
    wire        aux_empty;

    // Carrier buffer wiring
    wire [31:0] carrier_symbol;
    wire        carrier_half;
    wire        carrier_look_match;
    wire  [3:0] carrier_look_halves;
    wire        carrier_claim_en;
    wire        carrier_write_en;
    wire  [9:0] carrier_write_position;
    wire [31:0] carrier_write_data;
    wire        carrier_done_en;
    wire        carrier_done_full;

    sched_stream #(
        .TICKS_PER_SECOND (TICKS_PER_SECOND),
        .MS_TICKS         (MS_TICKS)
    ) u_stream (
        .clk                   (clk_bb),
        .rst                   (rst_bb),
        .time_running          (time_running),
        .time_seconds          (time_seconds),
        .time_ticks            (time_ticks),
        .stream_valid          (stream_valid),
        .stream_ready          (stream_ready),
        .stream_word           (stream_word),
        .site_id               (site_id),
        .stall_ms              (stall_ms),
        .audio_look_station    (audio_look_station),
        .audio_look_slot       (audio_look_slot),
        .audio_look_status     (audio_look_status),
        .audio_look_tag        (audio_look_tag),
        .audio_claim_en        (audio_claim_en),
        .audio_claim_tag       (audio_claim_tag),
        .audio_claim_seconds   (audio_claim_seconds),
        .audio_claim_ticks     (audio_claim_ticks),
        .audio_write_en        (audio_write_en),
        .audio_write_index     (audio_write_index),
        .audio_write_data      (audio_write_data),
        .audio_done_en         (audio_done_en),
        .audio_done_full       (audio_done_full),
        .audio_arm_en          (audio_arm_en),
        .reader_running        (reader_running),
        .concealing            (concealing),
        .audio_stop            (audio_stop),
        .carrier_symbol        (carrier_symbol),
        .carrier_half          (carrier_half),
        .carrier_look_match    (carrier_look_match),
        .carrier_look_halves   (carrier_look_halves),
        .carrier_claim_en      (carrier_claim_en),
        .carrier_write_en      (carrier_write_en),
        .carrier_write_position(carrier_write_position),
        .carrier_write_data    (carrier_write_data),
        .carrier_done_en       (carrier_done_en),
        .carrier_done_full     (carrier_done_full),
        .aux_packet            (aux_packet),
        .aux_position          (aux_position),
        .aux_ready             (aux_ready),
        .aux_look_duplicate    (aux_look_duplicate),
        .aux_claim_en          (aux_claim_en),
        .aux_write_en          (aux_write_en),
        .aux_write_index       (aux_write_index),
        .aux_write_data        (aux_write_data),
        .aux_done_en           (aux_done_en),
        .aux_done_full         (aux_done_full),
        .aux_accept            (aux_accept),
        .aux_copy              (aux_copy),
        .ms_strobe             (ms_strobe),
        .rds_write_valid       (rds_write_valid),
        .rds_write_block       (rds_write_block),
        .rds_write_ready       (rds_write_ready),
        .packet_station        (packet_station),
        .station_lost          (station_lost),
        .active_port           (active_port),
        .clear_station         (clear_station),
        .count_event           (stream_event)
    );

    sched_audio #(
        .TICKS_PER_SECOND (TICKS_PER_SECOND)
    ) u_audio (
        .clk            (clk_bb),
        .rst            (rst_bb),
        .time_start     (time_start),
        .time_running   (time_running),
        .time_seconds   (time_seconds),
        .time_ticks     (time_ticks),
        .look_station   (audio_look_station),
        .look_slot      (audio_look_slot),
        .look_status    (audio_look_status),
        .look_tag       (audio_look_tag),
        .claim_en       (audio_claim_en),
        .claim_tag      (audio_claim_tag),
        .claim_seconds  (audio_claim_seconds[1:0]),
        .claim_ticks    (audio_claim_ticks),
        .write_en       (audio_write_en),
        .write_index    (audio_write_index),
        .write_data     (audio_write_data),
        .done_en        (audio_done_en),
        .done_full      (audio_done_full),
        .arm_en         (audio_arm_en),
        .arm_station    (packet_station),
        .arm_tag        (audio_claim_tag),
        .arm_seconds    (audio_claim_seconds),
        .arm_ticks      (audio_claim_ticks),
        .clear          (clear_station),
        .stop           (audio_stop),
        .reader_running (reader_running),
        .concealing     (concealing),
        .audio_valid    (audio_valid),
        .audio_left     (audio_left),
        .audio_right    (audio_right),
        .audio_error    (audio_error),
        .pull_request   (pull_request),
        .pull_answer    (pull_answer),
        .pull_status    (pull_status),
        .pull_left      (pull_left),
        .pull_right     (pull_right),
        .pull_seconds   (pull_seconds),
        .pull_ticks     (pull_ticks)
    );

    carrier_buffer #(
        .STATIONS (STATIONS)
    ) u_carrier (
        .clk            (clk_bb),
        .rst            (rst_bb),
        .station        (packet_station),
        .symbol         (carrier_symbol),
        .look_match     (carrier_look_match),
        .look_halves    (carrier_look_halves),
        .claim_en       (carrier_claim_en),
        .claim_half     (carrier_half),
        .write_en       (carrier_write_en),
        .write_position (carrier_write_position),
        .write_data     (carrier_write_data),
        .done_en        (carrier_done_en),
        .done_full      (carrier_done_full),
        .done_half      (carrier_half),
        .clear          (clear_station),
        .read_en        (cbuf_rd_en),
        .read_station   (cbuf_rd_station),
        .read_symbol    (cbuf_rd_symbol),
        .read_position  (cbuf_rd_position),
        .read_data      (cbuf_rd_data),
        .read_hit       (cbuf_rd_hit)
    );

    sched_aux #(
        .TICKS_PER_SECOND (TICKS_PER_SECOND)
    ) u_aux (
        .clk            (clk_bb),
        .rst            (rst_bb),
        .time_start     (time_start),
        .time_running   (time_running),
        .time_seconds   (time_seconds),
        .look_station   (packet_station),
        .look_packet    (aux_packet),
        .look_duplicate (aux_look_duplicate),
        .claim_en       (aux_claim_en),
        .write_en       (aux_write_en),
        .write_index    (aux_write_index),
        .write_data     (aux_write_data),
        .done_en        (aux_done_en),
        .done_full      (aux_done_full),
        .accept         (aux_accept),
        .copy           (aux_copy),
        .ms_tick        (ms_strobe),
        .stall_ms       (stall_ms),
        .station_lost   (station_lost),
        .clear          (clear_station),
        .position       (aux_position),
        .ready          (aux_ready),
        .missing        (aux_missing),
        .empty_event    (aux_empty),
        .aux_valid      (aux_valid),
        .aux_i          (aux_i),
        .aux_q          (aux_q)
    );

    assign count_event = stream_event | (COUNTERS'(aux_empty) << COUNT_AUX_EMPTY);

    // Counters
    logic [COUNTERS-1:0][15:0] counter;

    always_ff @(posedge clk_bb) begin
        if (rst_bb) begin
            for (int i = 0; i < COUNTERS; i++) counter[i] <= '0;
        end else begin
            for (int i = 0; i < COUNTERS; i++)
                if (count_event[i]) counter[i] <= counter[i] + 16'd1;
        end
    end

    // Register block 0x0300 to 0x037F
    wire  [4:0] offset = bbr_addr[6:2];
    logic [STATIONS-1:0][7:0] status_byte;

    always_comb begin
        for (int s = 0; s < STATIONS; s++)
            status_byte[s] = {3'd0, aux_missing[s], concealing[s], reader_running[s], active_port[s], station_lost[s]};
    end

    always_ff @(posedge clk_bb) begin
        if (rst_bb) begin
            bbr_ack   <= 1'b0;
            bbr_err   <= 1'b0;
            bbr_rdata <= '0;
        end else begin
            bbr_ack   <= bbr_req && !bbr_ack;
            bbr_err   <= 1'b0;
            bbr_rdata <= '0;
            if (bbr_req && !bbr_ack) begin
                case (offset)
                    5'h00: bbr_rdata <= {28'd0, stall_ms};
                    5'h01: bbr_rdata <= {8'd0, site_id};
                    5'h02: begin
                        bbr_rdata <= {status_byte[3], status_byte[2], status_byte[1], status_byte[0]};
                        bbr_err   <= bbr_we;
                    end
                    5'h04, 5'h05, 5'h06, 5'h07, 5'h08, 5'h09, 5'h0A: begin
                        bbr_rdata <= {16'd0, counter[4'(offset - 5'h04)]};
                        bbr_err   <= bbr_we;
                    end
                    5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15: begin
                        bbr_rdata <= {16'd0, counter[4'(offset - 5'h10) + 4'(COUNT_AUX_ACCEPTED)]};
                        bbr_err   <= bbr_we;
                    end
                    default: bbr_err <= 1'b1;
                endcase
                if (bbr_addr[15:7] != 9'h006 || bbr_addr[1:0] != 2'd0) bbr_err <= 1'b1;
            end
        end
    end

    // Keep the settings through rst_bb
    // Their reset values come from the bitstream only, so a station restarts
    // with the host's stall time and site even while clk_sys is down.
    initial begin
        stall_ms = 4'd10;
        site_id = 24'h4E5658;
    end

    always_ff @(posedge clk_bb) begin
        if (bbr_req && !bbr_ack && bbr_we && offset == 5'h00)
            stall_ms <= (bbr_wdata < 32'd9) ? 4'd9 : (bbr_wdata > 32'd15) ? 4'd15 : bbr_wdata[3:0];
        if (bbr_req && !bbr_ack && bbr_we && offset == 5'h01)
            site_id <= bbr_wdata[23:0];
    end

endmodule

`default_nettype wire
