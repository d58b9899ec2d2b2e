// Shared IFFT engine and symbol writer
`default_nettype none

module sbg_engine (
    input  wire               clk,
    input  wire               rst,
    input  wire               abort,

    // Batch request from the grid
    input  wire               go,
    input  wire        [31:0] go_symbol,
    input  wire        [11:0] go_address,
    output logic              apply_symbol,

    // Numerology
    input  wire         [8:0] prefix,
    input  wire         [7:0] window,
    input  wire        [16:0] scale,
    input  wire        [13:0] gain_step,
    input  wire [15:0][10:0] range_start,
    input  wire [15:0][9:0]      range_count,

    // Carrier buffer
    output logic              cbuf_rd_en,
    output logic        [1:0] cbuf_rd_station,
    output logic       [31:0] cbuf_rd_symbol,
    output logic        [9:0] cbuf_rd_position,
    input  wire        [31:0] cbuf_rd_data,
    input  wire               cbuf_rd_hit,

    // Symbol buffer writes
    output logic        [3:0] buffer_we,
    output logic       [11:0] buffer_addr,
    output logic       [35:0] buffer_data,

    // Status
    output logic   [3:0][1:0] state,
    output logic  [3:0][31:0] missed
);

    localparam logic [1:0] RUN  = 2'd0;
    localparam logic [1:0] RISE = 2'd1;
    localparam logic [1:0] FALL = 2'd2;
    localparam logic [1:0] MUTE = 2'd3;

    localparam int LOAD_FIRST   = 2;
    localparam int LOAD_LAST    = 2049;
    localparam int FFT_START    = 2055;
    localparam int UNLOAD_START = 13495;
    localparam int JOB_LAST     = 16383;
    localparam int ADVANCE         = 840;

    // Job sequencing
    logic        busy;
    logic [1:0]  station;
    logic [13:0] cycle;
    logic [31:0] job_symbol;
    logic [11:0] base;
    logic        probe;

    assign probe = go && !busy || busy && cycle == 14'(JOB_LAST) && station != 2'd3;

    // Take the symbol registers in the cycle of the request
    assign apply_symbol = go && !busy;

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            busy    <= 1'b0;
            station <= '0;
            cycle   <= '0;
        end else begin
            if (go && !busy) begin
                busy       <= 1'b1;
                station    <= '0;
                cycle      <= '0;
                job_symbol <= go_symbol + 32'd1;
                base       <= go_address + 12'(ADVANCE) >= 12'd3072 ? go_address + 12'(ADVANCE) - 12'd3072
                                                                : go_address + 12'(ADVANCE);
            end else if (busy) begin
                cycle <= cycle + 14'd1;
                if (cycle == 14'(JOB_LAST)) begin
                    station <= station + 2'd1;
                    if (station == 2'd3) busy <= 1'b0;
                end
            end
        end
    end

    // Station ranges for the job
    logic signed [11:0] job_start [4];
    logic signed [11:0] job_end   [4];
    logic signed [12:0] job_base  [4];

    logic signed [11:0] station_start [4];
    logic        [11:0] station_count [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            station_start[r] = 12'(signed'(range_start[{station, 2'(r)}]));
            station_count[r] = {2'd0, range_count[{station, 2'(r)}]};
        end
    end

    always_ff @(posedge clk) begin
        logic [11:0] first;
        if (cycle == 14'd0) begin
            first = '0;
            for (int r = 0; r < 4; r++) begin
                job_start[r] <= station_start[r];
                job_end[r]   <= station_start[r] + station_count[r];
                job_base[r]  <= {1'b0, first} - 13'(station_start[r]);
                first = first + station_count[r];
            end
        end
    end


    // Window step floor(2^20 / W)
    logic [7:0]  window_used;
    logic [20:0] window_step;
    logic [7:0]  window_remainder;
    logic [4:0]  window_count;
    logic [8:0]  window_shifted;

    assign window_shifted = {window_remainder, window_step[20]};

    // Start one cycle after the active copy is taken
    logic apply_delayed;

    always_ff @(posedge clk) begin
        apply_delayed <= apply_symbol;
        if (apply_delayed) begin
            window_used      <= {1'b0, window} > prefix ? prefix[7:0] : window;
            window_step      <= 21'h100000;
            window_remainder <= '0;
            window_count     <= 5'd21;
        end else if (window_count != 5'd0) begin
            window_count <= window_count - 5'd1;
            if (window_shifted >= {1'b0, window_used}) begin
                window_remainder <= 8'(window_shifted - {1'b0, window_used});
                window_step      <= {window_step[19:0], 1'b1};
            end else begin
                window_remainder <= window_shifted[7:0];
                window_step      <= {window_step[19:0], 1'b0};
            end
        end
    end

    // Concealment decision on the probe
    logic [1:0]  previous;
    logic        was_on;
    logic [1:0]  decided;
    logic [1:0]  job_state;
    logic        tail_on;
    logic [31:0] load_symbol;

    assign previous = state[station];
    assign was_on   = previous == RUN || previous == RISE;
    assign decided  = cbuf_rd_hit ? (was_on ? RUN : RISE) : (was_on ? FALL : MUTE);

    always_ff @(posedge clk) begin
        if (rst) begin
            state  <= {4{MUTE}};
            missed <= '0;
        end else if (abort) begin
            state <= {4{MUTE}};
        end else if (busy && cycle == 14'd2) begin
            state[station] <= decided;
            job_state      <= decided;
            tail_on        <= was_on;
            load_symbol    <= decided == FALL ? job_symbol - 32'd1 : job_symbol;
            if (!cbuf_rd_hit) missed[station] <= missed[station] + 32'd1;
        end
    end

    // Bin to list position, one cycle ahead of the read
    logic [10:0]        scan_index;
    logic signed [11:0] scan_bin;
    logic               scan_matched;
    logic signed [12:0] scan_position;
    logic [10:0]        load_index;
    logic               matched;
    logic signed [12:0] position;
    logic               load_mute;
    logic [31:0]        load_from;

    assign scan_bin = {scan_index[10], scan_index};

    always_comb begin
        scan_matched  = 1'b0;
        scan_position = '0;
        for (int r = 3; r >= 0; r--) begin
            if (scan_bin >= job_start[r] && scan_bin < job_end[r]) begin
                scan_matched  = 1'b1;
                scan_position = {scan_bin[11], scan_bin} + job_base[r];
            end
        end
    end

    always_ff @(posedge clk) begin
        scan_index <= cycle == 14'd0 ? 11'd0 : scan_index + 11'd1;
        load_index <= scan_index;
        matched    <= scan_matched;
        position   <= scan_position;
    end

    assign load_mute = cycle == 14'(LOAD_FIRST) ? decided == MUTE : job_state == MUTE;
    assign load_from = cycle == 14'(LOAD_FIRST) ? (decided == FALL ? job_symbol - 32'd1 : job_symbol) : load_symbol;

    // Carrier reads
    logic       loading;
    logic [2:0] load_valid;
    logic [2:0] load_asked;
    logic [10:0] load_index_d [3];

    assign loading = busy && cycle >= 14'(LOAD_FIRST) && cycle <= 14'(LOAD_LAST);

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            cbuf_rd_en <= 1'b0;
            load_valid <= '0;
        end else begin
            cbuf_rd_en <= 1'b0;
            if (probe) begin
                cbuf_rd_en       <= 1'b1;
                cbuf_rd_station  <= go && !busy ? 2'd0 : station + 2'd1;
                cbuf_rd_symbol   <= go && !busy ? go_symbol + 32'd1 : job_symbol;
                cbuf_rd_position <= '0;
            end else if (loading) begin
                cbuf_rd_en       <= matched && position < 13'sd640 && !load_mute;
                cbuf_rd_symbol   <= load_from;
                cbuf_rd_position <= position[9:0];
            end
            load_valid <= {load_valid[1:0], loading};
        end
        load_asked <= {load_asked[1:0], loading && matched && position < 13'sd640 && !load_mute};
        load_index_d[0] <= load_index;
        load_index_d[1] <= load_index_d[0];
        load_index_d[2] <= load_index_d[1];
    end

    // IFFT memory, two banks by address parity
    logic        bank_we    [2];
    logic [9:0]  bank_waddr [2];
    logic [35:0] bank_wdata [2];
    logic [9:0]  bank_raddr [2];
    logic [35:0] bank_rdata [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        sdp_ram #(.WIDTH(36), .DEPTH_LOG2(10)) u_bank (
            .wclk  (clk),
            .we    (bank_we[b]),
            .waddr (bank_waddr[b]),
            .wdata (bank_wdata[b]),
            .rclk  (clk),
            .re    (1'b1),
            .raddr (bank_raddr[b]),
            .rdata (bank_rdata[b])
        );
    end

    // Twiddle and window cosine table
    logic [8:0]         twiddle_addr;
    logic signed [17:0] twiddle_cos;
    logic signed [17:0] twiddle_sin;

    sbg_twiddle_rom u_twiddle (
        .clk    (clk),
        .addr   (twiddle_addr),
        .cosine (twiddle_cos),
        .sine   (twiddle_sin)
    );

    // Butterfly counters
    logic        fft_run;
    logic [3:0]  fft_stage;
    logic [10:0] fft_count;
    logic        fly;
    logic [9:0]  fly_t;
    logic [9:0]  fly_mask;
    logic [10:0] fly_a;
    logic [10:0] fly_b;
    logic [9:0]  fly_e;
    logic        fly_parity;

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            fft_run <= 1'b0;
        end else if (busy && cycle == 14'(FFT_START)) begin
            fft_run   <= 1'b1;
            fft_stage <= '0;
            fft_count <= '0;
        end else if (fft_run) begin
            if (fft_count == 11'd1039) begin
                fft_count <= '0;
                fft_stage <= fft_stage + 4'd1;
                if (fft_stage == 4'd10) fft_run <= 1'b0;
            end else begin
                fft_count <= fft_count + 11'd1;
            end
        end
    end

    assign fly        = fft_run && !fft_count[10];
    assign fly_t      = fft_count[9:0];
    assign fly_mask   = 10'((11'd1 << fft_stage) - 11'd1);
    assign fly_a      = {fly_t & ~fly_mask, 1'b0} | {1'b0, fly_t & fly_mask};
    assign fly_b      = fly_a | 11'(11'd1 << fft_stage);
    assign fly_e      = 10'((fly_t & fly_mask) << (4'd10 - fft_stage));
    assign fly_parity = ^fly_a;

    // Unload counters
    logic        unload_run;
    logic [11:0] unload_offset;
    logic [11:0] length;
    logic [10:0] unload_index;
    logic [28:0] window_phase;
    logic [23:0] ramp;
    logic [16:0] ramp_gain;

    assign length       = 12'd2048 + {3'd0, prefix};
    assign unload_index = 11'(unload_offset - {3'd0, prefix});

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            unload_run <= 1'b0;
        end else if (busy && cycle == 14'(UNLOAD_START)) begin
            unload_run    <= 1'b1;
            unload_offset <= '0;
            window_phase  <= {8'd0, window_step} + 29'd1024;
            ramp          <= '0;
        end else if (unload_run) begin
            unload_offset <= unload_offset + 12'd1;
            window_phase  <= window_phase + {7'd0, window_step, 1'b0};
            ramp          <= ramp + {10'd0, gain_step};
            if (unload_offset == length - 12'd1) unload_run <= 1'b0;
        end
    end

    always_comb begin
        case (job_state)
            RUN:     ramp_gain = 17'd65536;
            RISE:    ramp_gain = {1'b0, ramp[23:8]};
            FALL:    ramp_gain = 17'd65536 - {1'b0, ramp[23:8]};
            default: ramp_gain = '0;
        endcase
    end

    // Memory read addresses
    always_comb begin
        if (unload_run) begin
            bank_raddr[0] = unload_index[10:1];
            bank_raddr[1] = unload_index[10:1];
            twiddle_addr  = window_phase[19:11];
        end else begin
            bank_raddr[0] = fly_parity ? fly_b[10:1] : fly_a[10:1];
            bank_raddr[1] = fly_parity ? fly_a[10:1] : fly_b[10:1];
            twiddle_addr  = fly_e[8:0];
        end
    end

    // Butterfly pipeline
    logic [5:1]  fly_valid;
    logic        fly_parity_d [5:1];
    logic [10:0] fly_a_d      [5:1];
    logic [10:0] fly_b_d      [5:1];
    logic        fly_high_d1;
    logic        fly_last_d   [5:1];

    logic signed [17:0] a_re, a_im, b_re, b_im, w_re, w_im;
    logic signed [35:0] p_rr, p_ii, p_ri, p_ir;
    logic signed [39:0] a_shift_re, a_shift_im, p_re, p_im;
    logic signed [17:0] out_a_re, out_a_im, out_b_re, out_b_im;
    logic signed [17:0] a2_re, a2_im;

    always_ff @(posedge clk) begin
        if (rst || abort) fly_valid <= '0;
        else              fly_valid <= {fly_valid[4:1], fly};
        fly_parity_d[1] <= fly_parity;
        fly_a_d[1]      <= fly_a;
        fly_b_d[1]      <= fly_b;
        fly_high_d1     <= fly_e[9];
        fly_last_d[1]   <= fft_stage == 4'd10;
        for (int k = 2; k <= 5; k++) begin
            fly_parity_d[k] <= fly_parity_d[k-1];
            fly_a_d[k]      <= fly_a_d[k-1];
            fly_b_d[k]      <= fly_b_d[k-1];
            fly_last_d[k]   <= fly_last_d[k-1];
        end

        // Select operands and twiddle
        a_re <= fly_parity_d[1] ? bank_rdata[1][35:18] : bank_rdata[0][35:18];
        a_im <= fly_parity_d[1] ? bank_rdata[1][17:0]  : bank_rdata[0][17:0];
        b_re <= fly_parity_d[1] ? bank_rdata[0][35:18] : bank_rdata[1][35:18];
        b_im <= fly_parity_d[1] ? bank_rdata[0][17:0]  : bank_rdata[1][17:0];
        w_re <= fly_high_d1 ? -twiddle_sin : twiddle_cos;
        w_im <= fly_high_d1 ? twiddle_cos  : twiddle_sin;

        // Multiply
        p_rr  <= b_re * w_re;
        p_ii  <= b_im * w_im;
        p_ri  <= b_re * w_im;
        p_ir  <= b_im * w_re;
        a2_re <= a_re;
        a2_im <= a_im;

        // Complex product and aligned A
        p_re       <= 40'(p_rr) - 40'(p_ii);
        p_im       <= 40'(p_ri) + 40'(p_ir);
        a_shift_re <= 40'(a2_re) <<< 17;
        a_shift_im <= 40'(a2_im) <<< 17;
    end

    // Sum, round and scale
    // The bound on the word growth makes the dropped top bits redundant
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [39:0] sum_a_re, sum_a_im, sum_b_re, sum_b_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [39:0] rounding;

    assign rounding = fly_last_d[4] ? 40'sd32768 : 40'sd131072;
    assign sum_a_re = a_shift_re + p_re + rounding;
    assign sum_a_im = a_shift_im + p_im + rounding;
    assign sum_b_re = a_shift_re - p_re + rounding;
    assign sum_b_im = a_shift_im - p_im + rounding;

    always_ff @(posedge clk) begin
        if (fly_last_d[4]) begin
            out_a_re <= sum_a_re[33:16];
            out_a_im <= sum_a_im[33:16];
            out_b_re <= sum_b_re[33:16];
            out_b_im <= sum_b_im[33:16];
        end else begin
            out_a_re <= sum_a_re[35:18];
            out_a_im <= sum_a_im[35:18];
            out_b_re <= sum_b_re[35:18];
            out_b_im <= sum_b_im[35:18];
        end
    end

    // Memory writes from the load and the butterflies
    logic [9:0]  load_word;
    logic [35:0] load_data;

    always_comb begin
        for (int k = 0; k < 10; k++) load_word[k] = load_index_d[2][9 - k];
        load_data = load_asked[2] && cbuf_rd_hit
                  ? {cbuf_rd_data[31], cbuf_rd_data[31:16], 1'b0, cbuf_rd_data[15], cbuf_rd_data[15:0], 1'b0}
                  : '0;
        for (int b = 0; b < 2; b++) begin
            bank_we[b]    = 1'b0;
            bank_waddr[b] = '0;
            bank_wdata[b] = '0;
        end
        if (load_valid[2]) begin
            bank_we[^load_index_d[2]]    = 1'b1;
            bank_waddr[^load_index_d[2]] = load_word;
            bank_wdata[^load_index_d[2]] = load_data;
        end else if (fly_valid[5]) begin
            bank_we[0]    = 1'b1;
            bank_we[1]    = 1'b1;
            bank_waddr[0] = fly_parity_d[5] ? fly_b_d[5][10:1] : fly_a_d[5][10:1];
            bank_waddr[1] = fly_parity_d[5] ? fly_a_d[5][10:1] : fly_b_d[5][10:1];
            bank_wdata[0] = fly_parity_d[5] ? {out_b_re, out_b_im} : {out_a_re, out_a_im};
            bank_wdata[1] = fly_parity_d[5] ? {out_a_re, out_a_im} : {out_b_re, out_b_im};
        end
    end

    // Tail memory of the previous symbol
    logic        tail_we;
    logic [8:0]  tail_waddr;
    logic [35:0] tail_wdata;
    logic [35:0] tail_rdata;

    sdp_ram #(.WIDTH(36), .DEPTH_LOG2(9)) u_tail (
        .wclk  (clk),
        .we    (tail_we),
        .waddr (tail_waddr),
        .wdata (tail_wdata),
        .rclk  (clk),
        .re    (1'b1),
        .raddr ({station, unload_offset[6:0]}),
        .rdata (tail_rdata)
    );

    // Unload pipeline
    logic [8:1]  un_valid;
    logic [11:0] un_offset [8:1];
    logic        un_parity_d1;
    logic        un_high_d1;
    logic        un_window_d1;
    logic        un_tail_write_d1;
    logic [16:0] un_gain_d1;
    logic [7:0]  tail_limit;

    logic signed [17:0] x_re [4:2];
    logic signed [17:0] x_im [4:2];
    logic signed [17:0] t_re [4:2];
    logic signed [17:0] t_im [4:2];
    logic [16:0]        rise_weight;
    logic [16:0]        fall_weight [4:3];
    logic [16:0]        gain_d2;
    logic [33:0]        gain_product;
    logic [16:0]        gain_used;
    logic signed [35:0] m_xr, m_xi, m_tr, m_ti;
    logic signed [17:0] v_re, v_im;
    logic signed [35:0] s_re, s_im;
    logic signed [17:0] y_re, y_im;
    logic signed [17:0] cosine_used;
    logic signed [19:0] rise_sum;

    assign tail_limit = window_used;

    always_ff @(posedge clk) begin
        if (rst || abort) un_valid <= '0;
        else              un_valid <= {un_valid[7:1], unload_run};
        un_offset[1] <= unload_offset;
        for (int k = 2; k <= 8; k++) un_offset[k] <= un_offset[k-1];
        un_parity_d1     <= ^unload_index;
        un_high_d1       <= window_phase[20];
        un_window_d1     <= unload_offset < {4'd0, tail_limit};
        un_tail_write_d1 <= unload_offset >= {3'd0, prefix} && unload_offset < {3'd0, prefix} + {4'd0, tail_limit};
        un_gain_d1       <= ramp_gain;
    end

    assign cosine_used = un_high_d1 ? -twiddle_sin : twiddle_cos;
    assign rise_sum    = 20'sd131074 - 20'(cosine_used);

    always_ff @(posedge clk) begin
        // Operands and window weight
        x_re[2]     <= un_parity_d1 ? bank_rdata[1][35:18] : bank_rdata[0][35:18];
        x_im[2]     <= un_parity_d1 ? bank_rdata[1][17:0]  : bank_rdata[0][17:0];
        t_re[2]     <= un_window_d1 && tail_on ? tail_rdata[35:18] : '0;
        t_im[2]     <= un_window_d1 && tail_on ? tail_rdata[17:0]  : '0;
        rise_weight <= un_window_d1 ? 17'(rise_sum >>> 2) : 17'd65536;
        gain_d2     <= un_gain_d1;

        // Gain times window
        gain_product   <= gain_d2 * rise_weight;
        fall_weight[3] <= 17'd65536 - rise_weight;
        x_re[3] <= x_re[2];
        x_im[3] <= x_im[2];
        t_re[3] <= t_re[2];
        t_im[3] <= t_im[2];

        gain_used      <= 17'((gain_product + 34'd32768) >> 16);
        fall_weight[4] <= fall_weight[3];
        x_re[4] <= x_re[3];
        x_im[4] <= x_im[3];
        t_re[4] <= t_re[3];
        t_im[4] <= t_im[3];

        // Weighted sum of this symbol and the tail
        m_xr <= x_re[4] * $signed({1'b0, gain_used});
        m_xi <= x_im[4] * $signed({1'b0, gain_used});
        m_tr <= t_re[4] * $signed({1'b0, fall_weight[4]});
        m_ti <= t_im[4] * $signed({1'b0, fall_weight[4]});

        v_re <= 18'((37'(m_xr) + 37'(m_tr) + 37'sd32768) >>> 16);
        v_im <= 18'((37'(m_xi) + 37'(m_ti) + 37'sd32768) >>> 16);

        // Output scale and saturation
        s_re <= v_re * $signed({1'b0, scale});
        s_im <= v_im * $signed({1'b0, scale});
        y_re <= saturate((s_re + 36'sd4096) >>> 13);
        y_im <= saturate((s_im + 36'sd4096) >>> 13);
    end

    function automatic logic signed [17:0] saturate(input logic signed [35:0] value);
        if (value > 36'sd131071) return 18'sd131071;
        if (value < -36'sd131072) return -18'sd131072;
        return value[17:0];
    endfunction

    // Tail write one cycle after the read
    assign tail_we    = un_valid[1] && un_tail_write_d1;
    assign tail_waddr = {station, 7'(un_offset[1] - {3'd0, prefix})};
    assign tail_wdata = un_parity_d1 ? bank_rdata[1] : bank_rdata[0];

    // Symbol buffer write
    logic [12:0] write_sum;

    assign write_sum = {1'b0, base} + {1'b0, un_offset[8]};

    always_comb begin
        buffer_we   = '0;
        buffer_we[station] = un_valid[8];
        buffer_addr = write_sum >= 13'd3072 ? 12'(write_sum - 13'd3072) : write_sum[11:0];
        buffer_data = {y_re, y_im};
    end

endmodule

`default_nettype wire
