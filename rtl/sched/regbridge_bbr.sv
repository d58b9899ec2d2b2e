// Register bus crossing into clk_bb
`default_nettype none

module regbridge_bbr #(
    parameter int TIMEOUT    = 200,
    parameter int BB_TIMEOUT = 64
) (
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         req,
    input  wire         we,
    input  wire  [15:0] addr,
    input  wire  [31:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,
    output logic        err,

    input  wire         clk_bb,
    input  wire         rst_bb,
    output logic        bbr_req,
    output logic        bbr_we,
    output logic [15:0] bbr_addr,
    output logic [31:0] bbr_wdata,
    input  wire         bbr_ack,
    input  wire  [31:0] bbr_rdata,
    input  wire         bbr_err
);

    // Reset each half on its own clock, also when an access is abandoned
    // A reset of one side clears the other side through a synchronizer, so
    // that side's outputs change on its own clock edges only, and the reset
    // side stays held until the other has cleared. A timed-out access resets
    // the clk_sys half, so the clk_bb half drops a request still waiting in
    // its synchronizer on its first edges, also after its clock was stopped.
    logic [2:0] abandon;
    wire sys_rst = rst_sys | abandon[2];
    wire s_peer_hold;
    wire d_peer_hold;
    wire s_clear;
    wire d_clear;
    wire s_hold;
    wire d_hold;

    peer_reset u_s_peer_reset (.clk(clk_sys), .peer_rst(rst_bb), .hold(s_peer_hold), .clear(s_clear));
    peer_reset u_d_peer_reset (.clk(clk_bb), .peer_rst(sys_rst), .hold(d_peer_hold), .clear(d_clear));

    reset_sync u_s_reset (.clk(clk_sys), .arst(sys_rst | d_peer_hold), .rst(s_hold));
    reset_sync u_d_reset (.clk(clk_bb),  .arst(rst_bb | s_peer_hold), .rst(d_hold));

    // Release handshake
    logic s_alive;
    logic d_alive;
    wire  s_peer_alive;
    wire  d_peer_alive;

    always_ff @(posedge clk_sys or posedge s_hold) begin
        if (s_hold) s_alive <= 1'b0;
        else        s_alive <= ~s_clear;
    end

    always_ff @(posedge clk_bb or posedge d_hold) begin
        if (d_hold) d_alive <= 1'b0;
        else        d_alive <= ~d_clear;
    end

    sync_bit u_s_peer (.clk(clk_sys), .rst(s_hold), .d(d_alive), .q(s_peer_alive));
    sync_bit u_d_peer (.clk(clk_bb),  .rst(d_hold), .d(s_alive), .q(d_peer_alive));

    // Request side
    // The held request and the response are sampled in the other domain
    // without a synchronizer. Each is written only while the toggles agree,
    // so it is stable whenever the other side can see a new toggle, and has
    // no reset, since a reset may come while the other side samples it. The
    // toggles pass three stages, one more than the alive flags, so a toggle
    // that a reset clears is never taken before the other side has seen that
    // side go down.
    logic        req_toggle;
    logic        ack_toggle;
    logic        xfer_hold_we;
    logic [15:0] xfer_hold_addr;
    logic [31:0] xfer_hold_wdata;
    logic        busy;
    logic  [7:0] timer;
    wire         ack_at_sys;
    logic [31:0] xfer_hold_rdata;

    // Keep the error flag's flop under its own name. The LUT mapping of
    // synth_ecp5 renamed its output, and the crossing check knows the flag as
    // held data only by the xfer_hold prefix.
    (* keep *) logic xfer_hold_err;

    sync_bit #(.STAGES(3)) u_ack (.clk(clk_sys), .rst(s_hold), .d(ack_toggle), .q(ack_at_sys));

    always_ff @(posedge clk_sys) begin
        if (rst_sys) abandon <= '0;
        else         abandon <= {abandon[1:0], 1'b0} | {2'b00, busy && timer == 8'(TIMEOUT)};
    end

    // Track the access on rst_sys alone, so a reset of the far side ends it
    // with an error instead of losing it
    logic sent;

    always_ff @(posedge clk_sys) begin
        if (rst_sys) begin
            busy  <= 1'b0;
            timer <= '0;
            ack   <= 1'b0;
            err   <= 1'b0;
            rdata <= '0;
        end else begin
            ack <= 1'b0;
            err <= 1'b0;
            if (req && !busy && !ack) begin
                busy  <= 1'b1;
                timer <= '0;
            end else if (busy) begin
                timer <= timer + 8'd1;
            end

            if (busy && sent && s_peer_alive && req_toggle == ack_at_sys) begin
                busy  <= 1'b0;
                ack   <= 1'b1;
                err   <= xfer_hold_err;
                rdata <= xfer_hold_rdata;
            end else if (busy && timer == 8'(TIMEOUT)) begin
                busy <= 1'b0;
                ack  <= 1'b1;
                err  <= 1'b1;
            end
        end
    end

    // Send the access once both halves are out of reset
    always_ff @(posedge clk_sys or posedge s_hold) begin
        if (s_hold) begin
            req_toggle <= 1'b0;
            sent       <= 1'b0;
        end else if (s_clear) begin
            req_toggle <= 1'b0;
            sent       <= 1'b0;
        end else if (busy && s_alive && s_peer_alive && req_toggle == ack_at_sys && !sent) begin
            req_toggle <= !req_toggle;
            sent       <= 1'b1;
        end else if (!busy) begin
            sent <= 1'b0;
        end
    end

    always_ff @(posedge clk_sys) begin
        if (busy && s_alive && s_peer_alive && !s_clear && req_toggle == ack_at_sys && !sent) begin
            xfer_hold_we    <= we;
            xfer_hold_addr  <= addr;
            xfer_hold_wdata <= wdata;
        end
    end

    // Far side
    wire  req_at_bb;
    logic running;
    logic [6:0] bb_timer;

    sync_bit #(.STAGES(3)) u_req (.clk(clk_bb), .rst(d_hold), .d(req_toggle), .q(req_at_bb));

    always_ff @(posedge clk_bb or posedge d_hold) begin
        if (d_hold) begin
            ack_toggle <= 1'b0;
            running    <= 1'b0;
            bb_timer   <= '0;
            bbr_req    <= 1'b0;
        end else if (d_clear) begin
            ack_toggle <= 1'b0;
            running    <= 1'b0;
            bb_timer   <= '0;
            bbr_req    <= 1'b0;
        end else if (!running) begin
            if (d_alive && d_peer_alive && req_at_bb != ack_toggle) begin
                running   <= 1'b1;
                bb_timer  <= '0;
                bbr_req   <= 1'b1;
            end
        end else begin
            bb_timer <= bb_timer + 7'd1;
            if (bbr_ack || bb_timer == 7'(BB_TIMEOUT)) begin
                running    <= 1'b0;
                bbr_req    <= 1'b0;
                ack_toggle <= !ack_toggle;
            end
        end
    end

    always_ff @(posedge clk_bb) begin
        if (!d_clear && running && (bbr_ack || bb_timer == 7'(BB_TIMEOUT))) begin
            xfer_hold_err   <= !bbr_ack || bbr_err;
            xfer_hold_rdata <= bbr_ack ? bbr_rdata : 32'd0;
        end
    end

    // Keep the fields out of the crossing reset
    // A reset that meets the last cycle of a write then clears only bbr_req,
    // so the target writes the whole word or nothing.
    always_ff @(posedge clk_bb) begin
        if (!d_clear && !running && d_alive && d_peer_alive && req_at_bb != ack_toggle) begin
            bbr_we    <= xfer_hold_we;
            bbr_addr  <= xfer_hold_addr;
            bbr_wdata <= xfer_hold_wdata;
        end
    end

endmodule

`default_nettype wire
