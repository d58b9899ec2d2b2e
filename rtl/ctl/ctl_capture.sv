// Capture buffer
`default_nettype none

module ctl_capture (
    input  wire                clk_sys,
    input  wire                rst_sys,

    // Register target, offsets within the block
    input  wire                rb_req,
    input  wire                rb_we,
    input  wire  [7:0]         rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [31:0]        rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               rb_ack,
    output logic [31:0]        rb_rdata,
    output logic               rb_err,
    output logic               aborted,

    // Capture points on clk_bb
    input  wire                clk_bb,
    input  wire                rst_bb,
    input  wire  [31:0]        time_seconds,
    input  wire  [25:0]        time_ticks,
    input  wire  [3:0]         fm_valid,
    input  wire  [3:0][17:0]   fm_i,
    input  wire  [3:0][17:0]   fm_q,
    input  wire  [3:0]         sb_valid,
    input  wire  [3:0][17:0]   sb_i,
    input  wire  [3:0][17:0]   sb_q,
    input  wire  [3:0]         comb_valid,
    input  wire  [3:0][17:0]   comb_i,
    input  wire  [3:0][17:0]   comb_q,
    input  wire  [3:0][15:0]   if_even,
    input  wire  [3:0][15:0]   if_odd
);

    localparam int WORDS = 12_288;
    localparam int BANKS = 6;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] ARMED = 2'd1;
    localparam logic [1:0] CAPTURING = 2'd2;
    localparam logic [1:0] DONE = 2'd3;

    localparam logic [1:0] OP_ARM = 2'd1;
    localparam logic [1:0] OP_TRIGGER = 2'd2;
    localparam logic [1:0] OP_ABORT = 2'd3;

    // Command: op, tag, station, source, mode, trigger seconds and ticks
    localparam int COMMAND_BITS = 2 + 4 + 2 + 2 + 1 + 32 + 26;
    // Report: tag, done, start seconds and ticks
    localparam int REPORT_BITS = 4 + 1 + 32 + 26;

    // ---------------------------------------------------------------
    // clk_bb half
    // ---------------------------------------------------------------

    wire                    command_valid_bb;
    wire [COMMAND_BITS-1:0] command_bb;
    wire                    sys_in_reset;

    // Each half shows the other a flop that is low while its domain is in reset
    logic bb_alive;
    logic sys_alive;
    wire  sys_alive_bb;

    always_ff @(posedge clk_bb or posedge rst_bb)
        if (rst_bb) bb_alive <= 1'b0;
        else        bb_alive <= 1'b1;

    sync_bit u_sys_alive (.clk(clk_bb), .rst(rst_bb), .d(sys_alive), .q(sys_alive_bb));
    assign sys_in_reset = !sys_alive_bb;

    wire [1:0]  command_op = command_bb[COMMAND_BITS-1 -: 2];
    wire [3:0]  command_tag = command_bb[COMMAND_BITS-3 -: 4];
    wire [4:0]  command_setup = command_bb[COMMAND_BITS-7 -: 5];
    wire [57:0] command_time = command_bb[57:0];

    // Hold the settings of the armed capture
    logic [1:0]  state_bb;
    logic [3:0]  tag_bb;
    logic [1:0]  station;
    logic [1:0]  source;
    logic        timed;
    logic [57:0] trigger_time;
    logic        trigger_now;
    logic [1:0]  fill;

    // Select the capture point, with station time in step
    logic        point_valid;
    logic [35:0] point_word;
    logic [57:0] point_time;
    logic        stage_valid;
    logic [35:0] stage_word;
    logic [57:0] stage_time;
    logic        stage_match;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            point_valid <= 1'b0;
            point_word <= '0;
            point_time <= '0;
            stage_valid <= 1'b0;
            stage_word <= '0;
            stage_time <= '0;
            stage_match <= 1'b0;
        end else begin
            case (source)
                2'd0: begin
                    point_valid <= fm_valid[station];
                    point_word <= {fm_i[station], fm_q[station]};
                end
                2'd1: begin
                    point_valid <= sb_valid[station];
                    point_word <= {sb_i[station], sb_q[station]};
                end
                2'd2: begin
                    point_valid <= comb_valid[station];
                    point_word <= {comb_i[station], comb_q[station]};
                end
                default: begin
                    point_valid <= 1'b1;
                    point_word <= {4'b0, if_odd[station], if_even[station]};
                end
            endcase
            point_time <= {time_seconds, time_ticks};

            stage_valid <= point_valid;
            stage_word <= point_word;
            stage_time <= point_time;
            stage_match <= point_time == trigger_time;
        end
    end

    // Run the capture
    logic [13:0] write_address;
    logic        report_valid;
    logic [REPORT_BITS-1:0] report;
    logic [57:0] start_time;
    wire         report_ready;

    // Hold every trigger until the new capture point has filled both input
    // registers, so word 0 never comes from the selection before the arm.
    wire triggered = state_bb == ARMED && fill == '0 && (trigger_now || (timed && stage_match));
    wire capturing = state_bb == CAPTURING || triggered;
    wire write = capturing && stage_valid && !sys_in_reset;
    wire last_word = write_address == 14'(WORDS - 1);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            state_bb <= IDLE;
            tag_bb <= '0;
            station <= '0;
            source <= '0;
            timed <= 1'b0;
            trigger_time <= '0;
            trigger_now <= 1'b0;
            fill <= '0;
            write_address <= '0;
            start_time <= '0;
            report_valid <= 1'b0;
            report <= '0;
        end else begin
            if (fill != '0)
                fill <= fill - 1'b1;
            if (triggered)
                trigger_now <= 1'b0;
            if (report_valid && report_ready)
                report_valid <= 1'b0;

            // Step the capture
            if (triggered) begin
                state_bb <= CAPTURING;
                report_valid <= 1'b1;
                report <= {tag_bb, 1'b0, 58'b0};
            end
            if (write) begin
                write_address <= write_address + 1'b1;
                if (write_address == '0)
                    start_time <= stage_time;
                if (last_word) begin
                    state_bb <= IDLE;
                    report_valid <= 1'b1;
                    report <= {tag_bb, 1'b1, write_address == '0 ? stage_time : start_time};
                end
            end

            // Take a command
            if (command_valid_bb) begin
                case (command_op)
                    OP_ARM: begin
                        state_bb <= ARMED;
                        tag_bb <= command_tag;
                        {station, source, timed} <= command_setup;
                        trigger_time <= command_time;
                        trigger_now <= !command_setup[0];
                        fill <= 2'd2;
                        write_address <= '0;
                        report_valid <= 1'b0;
                    end
                    OP_TRIGGER: begin
                        if (state_bb == ARMED && command_tag == tag_bb)
                            trigger_now <= 1'b1;
                    end
                    OP_ABORT: begin
                        state_bb <= IDLE;
                        report_valid <= 1'b0;
                    end
                    default: ;
                endcase
            end

            // Stop while clk_sys is in reset
            if (sys_in_reset) begin
                state_bb <= IDLE;
                report_valid <= 1'b0;
            end
        end
    end

    // Store the words
    wire [BANKS-1:0][35:0] bank_data;
    logic [13:0] read_address;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        sdp_ram #(.WIDTH(36), .DEPTH_LOG2(11)) u_ram (
            .wclk  (clk_bb),
            .we    (write && write_address[13:11] == 3'(bank)),
            .waddr (write_address[10:0]),
            .wdata (stage_word),
            .rclk  (clk_sys),
            .re    (1'b1),
            .raddr (read_address[10:0]),
            .rdata (bank_data[bank])
        );
    end

    // ---------------------------------------------------------------
    // clk_sys half
    // ---------------------------------------------------------------

    wire                   report_valid_sys;
    wire [REPORT_BITS-1:0] report_sys;
    wire                   bb_in_reset;

    wire  bb_alive_sys;

    always_ff @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) sys_alive <= 1'b0;
        else         sys_alive <= 1'b1;

    sync_bit u_bb_alive (.clk(clk_sys), .rst(rst_sys), .d(bb_alive), .q(bb_alive_sys));
    assign bb_in_reset = !bb_alive_sys;

    handshake_xfer #(.WIDTH(REPORT_BITS)) u_report (
        .src_clk   (clk_bb),
        .src_rst   (rst_bb),
        .src_valid (report_valid),
        .src_ready (report_ready),
        .src_data  (report),
        .dst_clk   (clk_sys),
        .dst_rst   (rst_sys),
        .dst_valid (report_valid_sys),
        .dst_data  (report_sys)
    );

    // Settings and state
    logic [1:0]  setup_station;
    logic [1:0]  setup_source;
    logic        setup_timed;
    logic [31:0] trigger_seconds;
    logic [25:0] trigger_ticks;
    logic [1:0]  state;
    logic [3:0]  tag;
    logic [15:0] ignored;
    logic [31:0] start_seconds;
    logic [25:0] start_ticks;
    logic [3:0]  data_high;

    // Send one command at a time
    // A command that has not come back within 64 cycles is dropped by a reset
    // of the crossing's clk_sys half. The clk_bb half clears on its first
    // edges, also after clk_bb was stopped, before it can take a command
    // that was sent while it was stopped.
    logic                    command_valid;
    logic                    command_sent;
    logic                    command_abandon;
    logic [COMMAND_BITS-1:0] command;
    logic [5:0]              command_wait;
    wire                     command_ready;

    handshake_xfer #(.WIDTH(COMMAND_BITS)) u_command (
        .src_clk   (clk_sys),
        .src_rst   (rst_sys || command_abandon),
        .src_valid (command_valid),
        .src_ready (command_ready),
        .src_data  (command),
        .dst_clk   (clk_bb),
        .dst_rst   (rst_bb),
        .dst_valid (command_valid_bb),
        .dst_data  (command_bb)
    );

    // Read the banks
    // The EBR output has a slow clock-to-out, so the bank data are registered
    // once more ahead of the bank select. A DATA read therefore waits until
    // the address has settled for three cycles.
    logic [BANKS-1:0][35:0] bank_held;
    logic [1:0][2:0] read_bank;
    logic [35:0] read_word;
    logic [1:0]  settle;

    always_ff @(posedge clk_sys) begin
        bank_held <= bank_data;
        read_bank <= {read_bank[0], read_address[13:11]};
        read_word <= bank_held[read_bank[1]];
    end

    // Serve the registers
    wire        access = rb_req && !rb_ack;
    wire [2:0]  command_bits = rb_wdata[2:0];
    wire        one_bit = command_bits == 3'b001 || command_bits == 3'b010 || command_bits == 3'b100;
    wire [1:0]  write_op = command_bits[0] ? OP_ARM : command_bits[1] ? OP_TRIGGER : OP_ABORT;
    wire [3:0]  next_tag = tag + 4'd1;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            setup_station <= '0;
            setup_source <= '0;
            setup_timed <= 1'b0;
            trigger_seconds <= '0;
            trigger_ticks <= '0;
            state <= IDLE;
            tag <= '0;
            aborted <= 1'b0;
            ignored <= '0;
            start_seconds <= '0;
            start_ticks <= '0;
            read_address <= '0;
            data_high <= '0;
            settle <= 2'd3;
            command_valid <= 1'b0;
            command_sent <= 1'b0;
            command_abandon <= 1'b0;
            command <= '0;
            command_wait <= '0;
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
        end else begin
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
            command_abandon <= 1'b0;
            if (settle != '0)
                settle <= settle - 1'b1;

            // Follow the clk_bb half
            if (report_valid_sys && report_sys[REPORT_BITS-1 -: 4] == tag &&
                (state == ARMED || state == CAPTURING)) begin
                if (report_sys[58]) begin
                    state <= DONE;
                    {start_seconds, start_ticks} <= report_sys[57:0];
                    read_address <= '0;
                    settle <= 2'd3;
                end else begin
                    state <= CAPTURING;
                end
            end

            // Issue a command and answer once clk_bb has taken it
            if (command_valid || command_sent) begin
                command_wait <= command_wait + 1'b1;
                if (command_valid && command_ready) begin
                    command_valid <= 1'b0;
                    command_sent <= 1'b1;
                end else if (command_sent && command_ready) begin
                    command_sent <= 1'b0;
                    command_wait <= '0;
                    rb_ack <= 1'b1;
                    case (command[COMMAND_BITS-1 -: 2])
                        OP_ARM: begin
                            state <= ARMED;
                            tag <= command[COMMAND_BITS-3 -: 4];
                            aborted <= 1'b0;
                        end
                        OP_ABORT: state <= IDLE;
                        default: ;
                    endcase
                end else if (command_wait == 6'd63) begin
                    command_valid <= 1'b0;
                    command_sent <= 1'b0;
                    command_abandon <= 1'b1;
                    command_wait <= '0;
                    rb_ack <= 1'b1;
                    rb_err <= 1'b1;
                end
            end else if (access && rb_we) begin
                case (rb_addr)
                    8'h00: begin
                        rb_ack <= 1'b1;
                        {setup_timed, setup_source, setup_station} <= {rb_wdata[8], rb_wdata[5:4], rb_wdata[1:0]};
                    end
                    8'h04: begin
                        if (!one_bit) begin
                            rb_ack <= 1'b1;
                            rb_err <= 1'b1;
                        end else if (write_op == OP_TRIGGER && state != ARMED) begin
                            rb_ack <= 1'b1;
                            if (ignored != 16'hffff)
                                ignored <= ignored + 1'b1;
                        end else begin
                            command_valid <= 1'b1;
                            command <= {write_op, write_op == OP_ARM ? next_tag : tag, setup_station, setup_source,
                                        setup_timed, trigger_seconds, trigger_ticks};
                        end
                    end
                    8'h10: begin
                        rb_ack <= 1'b1;
                        trigger_seconds <= rb_wdata;
                    end
                    8'h14: begin
                        rb_ack <= 1'b1;
                        trigger_ticks <= rb_wdata[25:0];
                    end
                    8'h20: begin
                        rb_ack <= 1'b1;
                        if (rb_wdata >= 32'(WORDS)) begin
                            rb_err <= 1'b1;
                        end else begin
                            read_address <= rb_wdata[13:0];
                            settle <= 2'd3;
                        end
                    end
                    default: begin
                        rb_ack <= 1'b1;
                        rb_err <= 1'b1;
                    end
                endcase
            end else if (access) begin
                case (rb_addr)
                    8'h00: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= {23'b0, setup_timed, 2'b0, setup_source, 2'b0, setup_station};
                    end
                    8'h04: rb_ack <= 1'b1;
                    8'h08: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= {ignored, 11'b0, aborted, 2'b0, state};
                    end
                    8'h10: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= trigger_seconds;
                    end
                    8'h14: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= {6'b0, trigger_ticks};
                    end
                    8'h18: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= start_seconds;
                    end
                    8'h1C: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= {6'b0, start_ticks};
                    end
                    8'h20: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= {18'b0, read_address};
                    end
                    8'h24: begin
                        if (state != DONE) begin
                            rb_ack <= 1'b1;
                            rb_err <= 1'b1;
                        end else if (settle == '0 && !report_valid_sys) begin
                            rb_ack <= 1'b1;
                            rb_rdata <= read_word[31:0];
                            data_high <= read_word[35:32];
                            read_address <= read_address == 14'(WORDS - 1) ? 14'd0 : read_address + 1'b1;
                            settle <= 2'd3;
                        end
                    end
                    8'h28: begin
                        rb_ack <= 1'b1;
                        rb_rdata <= {28'b0, data_high};
                    end
                    default: begin
                        rb_ack <= 1'b1;
                        rb_err <= 1'b1;
                    end
                endcase
            end

            // End a capture on a clk_bb reset
            if (bb_in_reset && (state == ARMED || state == CAPTURING)) begin
                state <= IDLE;
                aborted <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
