// Control and status registers
`default_nettype none

module control_regs #(
    parameter int TICKS_PER_SECOND = 61_440_000,
    parameter logic [15:0] BUILD_TAG = 16'h0000,
    parameter int SUMMARY_HOLD_LOG2 = 23
) (
    input  wire         clk_sys,
    input  wire         rst_sys_por,

    // Register target, offsets within the block
    input  wire         rb_req,
    input  wire         rb_we,
    input  wire  [7:0]  rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [31:0] rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    // Clock status from other domains
    input  wire  [8:0]  clock_flags,
    input  wire  [7:0]  attempts_r,
    input  wire  [7:0]  attempts_l,

    // Alarm summary, levels of clk_sys and registered levels of clk_bb
    input  wire         monitor_alarm,
    input  wire         capture_aborted,
    input  wire  [17:0] summary_bb,

    // Ethernet levels and events of clk_sys
    input  wire  [1:0]  rx_clock_bad,
    input  wire  [1:0]  rx_error_seen,
    input  wire  [1:0]  overflow_seen,

    // Domain holds, bit 1 is clk_sys
    output logic [6:0]  domain_hold,
    output logic        phy_main_reset,
    output logic        phy_backup_reset,
    output logic [3:0]  dac_reset
);

    localparam logic [31:0] IDENTIFICATION = 32'h4e58_4531;
    localparam logic [7:0]  VERSION_MAJOR = 8'd1;
    localparam logic [7:0]  VERSION_MINOR = 8'd1;
    localparam logic [31:0] BUILD_INFO = {VERSION_MAJOR, VERSION_MINOR, 1'b0, 3'b111, 4'd4, 8'd2};

    // Bring the status into clk_sys
    // attempts_r and attempts_l change only during start-up, so a read taken
    // while they count may mix two values.
    wire [8:0] flags;
    wire [7:0] attempts_r_sys;
    wire [7:0] attempts_l_sys;

    for (genvar index = 0; index < 9; index++) begin : g_flag
        sync_bit u_sync (.clk(clk_sys), .rst(rst_sys_por), .d(clock_flags[index]), .q(flags[index]));
    end

    for (genvar index = 0; index < 8; index++) begin : g_attempts
        sync_bit u_sync_r (.clk(clk_sys), .rst(rst_sys_por), .d(attempts_r[index]), .q(attempts_r_sys[index]));
        sync_bit u_sync_l (.clk(clk_sys), .rst(rst_sys_por), .d(attempts_l[index]), .q(attempts_l_sys[index]));
    end

    wire [17:0] summary_sys;

    for (genvar index = 0; index < 18; index++) begin : g_summary
        sync_bit u_sync (.clk(clk_sys), .rst(rst_sys_por), .d(summary_bb[index]), .q(summary_sys[index]));
    end

    // Hold each receive event in the summary for one to two hold periods
    logic [SUMMARY_HOLD_LOG2-1:0] hold_timer;
    logic [3:0] events_now;
    logic [3:0] events_before;

    wire [3:0] receive_events = {overflow_seen, rx_error_seen};

    always_ff @(posedge clk_sys or posedge rst_sys_por) begin
        if (rst_sys_por) begin
            hold_timer <= '0;
            events_now <= '0;
            events_before <= '0;
        end else begin
            hold_timer <= hold_timer + 1'b1;
            if (hold_timer == '1) begin
                events_before <= events_now | receive_events;
                events_now <= receive_events;
            end else begin
                events_now <= events_now | receive_events;
            end
        end
    end

    wire [3:0]  receive_recent = events_now | events_before;
    wire [29:0] alarm_summary = {summary_sys[17:14], receive_recent, rx_clock_bad, summary_sys[13:2], 3'b0,
                                 |flags[8:5], summary_sys[1:0], capture_aborted, monitor_alarm};

    // Hold clk_sys in reset for a fixed time, since its own bus goes down with it
    logic [9:0] sys_hold_count;
    logic [6:0] hold_bits;

    assign domain_hold = {hold_bits[6:2], sys_hold_count != '0, hold_bits[0]};

    always_ff @(posedge clk_sys or posedge rst_sys_por) begin
        if (rst_sys_por) begin
            hold_bits <= '0;
            sys_hold_count <= '0;
            phy_main_reset <= 1'b0;
            phy_backup_reset <= 1'b0;
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
        end else begin
            rb_ack <= 1'b0;
            rb_err <= 1'b0;
            rb_rdata <= '0;
            if (sys_hold_count != '0)
                sys_hold_count <= sys_hold_count + 1'b1;

            if (rb_req && !rb_ack) begin
                rb_ack <= 1'b1;
                if (rb_we) begin
                    case (rb_addr)
                        8'h08: begin
                            hold_bits <= rb_wdata[6:0] & 7'b1111101;
                            if (rb_wdata[1])
                                sys_hold_count <= 10'd1;
                        end
                        8'h0C: begin
                            phy_main_reset <= rb_wdata[0];
                            phy_backup_reset <= rb_wdata[1];
                        end
                        default: rb_err <= 1'b1;
                    endcase
                end else begin
                    case (rb_addr)
                        8'h00: rb_rdata <= IDENTIFICATION;
                        8'h04: rb_rdata <= {attempts_l_sys, attempts_r_sys, 7'b0, flags};
                        8'h08: rb_rdata <= {25'b0, hold_bits};
                        8'h0C: rb_rdata <= {24'b0, dac_reset, 2'b0, phy_backup_reset, phy_main_reset};
                        8'h10: rb_rdata <= BUILD_INFO;
                        8'h14: rb_rdata <= 32'(TICKS_PER_SECOND);
                        8'h18: rb_rdata <= {16'b0, BUILD_TAG};
                        8'h20: rb_rdata <= {2'b0, alarm_summary};
                        default: rb_err <= 1'b1;
                    endcase
                end
            end
        end
    end

    // Keep the DAC holds through a PLL_S unlock
    // The DACs must stay out of reset while the oscillator is down, so the
    // carrier stays on the air, and a hold set by the host must stay set.
    initial dac_reset = '0;

    always_ff @(posedge clk_sys)
        if (rb_req && !rb_ack && rb_we && rb_addr == 8'h0C)
            dac_reset <= rb_wdata[7:4];

endmodule

`default_nettype wire
