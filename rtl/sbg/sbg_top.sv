// Sideband generator
`default_nettype none

module sbg_top #(
    parameter int unsigned TICKS_PER_SECOND = 61_440_000
) (
    input  wire               clk_bb,
    input  wire               rst_bb,

    // Station time
    input  wire         [5:0] time_phase,
    input  wire               time_start,
    input  wire        [31:0] time_start_seconds,
    input  wire               time_running,

    // Register block 0x0400
    input  wire               bbr_req,
    input  wire               bbr_we,
    input  wire        [15:0] bbr_addr,
    input  wire        [31:0] bbr_wdata,
    output logic              bbr_ack,
    output logic       [31:0] bbr_rdata,
    output logic              bbr_err,

    // Carrier jitter buffer
    output logic              cbuf_rd_en,
    output logic        [1:0] cbuf_rd_station,
    output logic       [31:0] cbuf_rd_symbol,
    output logic        [9:0] cbuf_rd_position,
    input  wire        [31:0] cbuf_rd_data,
    input  wire               cbuf_rd_hit,

    // Streams to the combiners
    output logic        [3:0] sb_valid,
    output logic  [3:0][17:0] sb_i,
    output logic  [3:0][17:0] sb_q,
    output logic   [3:0][1:0] sb_state
);

    // Run control
    logic started;
    logic abort;

    assign abort = time_start || !time_running;

    always_ff @(posedge clk_bb) begin
        if (rst_bb || !time_running) started <= 1'b0;
        else if (time_start)         started <= 1'b1;
    end

    // Registers
    logic        [8:0] prefix;
    logic       [12:0] ratio_num;
    logic       [12:0] ratio_den;
    logic        [7:0] window;
    logic       [16:0] scale;
    logic [15:0][10:0] range_start;
    logic [15:0][9:0]      range_count;
    logic              apply_symbol;
    logic              seeded;
    logic              ratio_error;
    logic  [3:0][31:0] missed;

    sbg_regs u_regs (
        .clk          (clk_bb),
        .rst          (rst_bb),
        .bbr_req      (bbr_req),
        .bbr_we       (bbr_we),
        .bbr_addr     (bbr_addr),
        .bbr_wdata    (bbr_wdata),
        .bbr_ack      (bbr_ack),
        .bbr_rdata    (bbr_rdata),
        .bbr_err      (bbr_err),
        .apply_grid   (time_start),
        .apply_symbol (apply_symbol),
        .prefix       (prefix),
        .ratio_num    (ratio_num),
        .ratio_den    (ratio_den),
        .window       (window),
        .scale        (scale),
        .range_start  (range_start),
        .range_count  (range_count),
        .running      (seeded),
        .ratio_error  (ratio_error),
        .state        (sb_state),
        .missed       (missed)
    );

    // Grid
    logic [13:0] gain_step;
    logic [31:0] symbol;
    logic [11:0] address;
    logic [16:0] mu;
    logic        trigger;

    sbg_grid #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_grid (
        .clk           (clk_bb),
        .rst           (rst_bb),
        .time_phase    (time_phase),
        .start         (time_start),
        .start_seconds (time_start_seconds),
        .enable        (time_running),
        .prefix        (prefix),
        .ratio_num     (ratio_num),
        .ratio_den     (ratio_den),
        .seeded        (seeded),
        .ratio_error   (ratio_error),
        .gain_step     (gain_step),
        .symbol        (symbol),
        .address       (address),
        .mu            (mu),
        .trigger       (trigger)
    );

    // IFFT engine
    logic        [3:0] engine_we;
    logic       [11:0] engine_addr;
    logic       [35:0] engine_data;

    sbg_engine u_engine (
        .clk              (clk_bb),
        .rst              (rst_bb),
        .abort            (abort),
        .go               (trigger && seeded),
        .go_symbol        (symbol),
        .go_address       (address),
        .apply_symbol     (apply_symbol),
        .prefix           (prefix),
        .window           (window),
        .scale            (scale),
        .gain_step        (gain_step),
        .range_start      (range_start),
        .range_count      (range_count),
        .cbuf_rd_en       (cbuf_rd_en),
        .cbuf_rd_station  (cbuf_rd_station),
        .cbuf_rd_symbol   (cbuf_rd_symbol),
        .cbuf_rd_position (cbuf_rd_position),
        .cbuf_rd_data     (cbuf_rd_data),
        .cbuf_rd_hit      (cbuf_rd_hit),
        .buffer_we        (engine_we),
        .buffer_addr      (engine_addr),
        .buffer_data      (engine_data),
        .state            (sb_state),
        .missed           (missed)
    );

    // Clear the symbol buffers after each start
    logic [11:0] clear_count;
    logic        clearing;

    always_ff @(posedge clk_bb) begin
        if (rst_bb) begin
            clearing    <= 1'b0;
            clear_count <= '0;
        end else if (time_start) begin
            clearing    <= 1'b1;
            clear_count <= '0;
        end else if (clearing) begin
            clear_count <= clear_count + 12'd1;
            if (clear_count == 12'd3071) clearing <= 1'b0;
        end
    end

    // Symbol buffers
    logic [11:0]       read_addr;
    logic [3:0][35:0]  read_data;

    for (genvar s = 0; s < 4; s++) begin : g_buffer
        sbg_symbol_ram u_buffer (
            .clk   (clk_bb),
            .we    (clearing || engine_we[s]),
            .waddr (clearing ? clear_count : engine_addr),
            .wdata (clearing ? 36'd0 : engine_data),
            .raddr (read_addr),
            .rdata (read_data[s])
        );
    end

    // Resampler
    sbg_resampler u_resampler (
        .clk         (clk_bb),
        .rst         (rst_bb),
        .enable      (time_running && started),
        .restart     (time_start),
        .time_phase  (time_phase),
        .seeded      (seeded),
        .address     (address),
        .mu          (mu),
        .buffer_addr (read_addr),
        .buffer_data (read_data),
        .sb_valid    (sb_valid),
        .sb_i        (sb_i),
        .sb_q        (sb_q)
    );

endmodule

`default_nettype wire
