// Register address decode
`default_nettype none

module reg_fabric #(
    parameter int SYS_TARGETS = 3,
    parameter int BB_TARGETS  = 6,
    parameter int TIMEOUT     = 254
) (
    input  wire                             clk_sys,
    input  wire                             rst_sys,

    // Register bus from the bridge
    input  wire                             rb_req,
    input  wire                             rb_we,
    input  wire  [15:0]                     rb_addr,
    input  wire  [31:0]                     rb_wdata,
    output logic                            rb_ack,
    output logic [31:0]                     rb_rdata,
    output logic                            rb_err,

    // clk_sys blocks: 0 control, 1 time, 2 Ethernet ports
    output logic [SYS_TARGETS-1:0]          sys_req,
    output logic                            sys_we,
    output logic [15:0]                     sys_addr,
    output logic [31:0]                     sys_wdata,
    input  wire  [SYS_TARGETS-1:0]          sys_ack,
    input  wire  [SYS_TARGETS-1:0][31:0]    sys_rdata,
    input  wire  [SYS_TARGETS-1:0]          sys_err,

    // clk_bb blocks: 0 sideband numerology, 1 scheduler, 2 + s station s units
    input  wire                             clk_bb,
    input  wire                             rst_bb,
    output logic [BB_TARGETS-1:0]           bbr_req,
    output logic                            bbr_we,
    output logic [15:0]                     bbr_addr,
    output logic [31:0]                     bbr_wdata,
    input  wire  [BB_TARGETS-1:0]           bbr_ack,
    input  wire  [BB_TARGETS-1:0][31:0]     bbr_rdata,
    input  wire  [BB_TARGETS-1:0]           bbr_err
);

    localparam int TAG_BITS = 2;
    localparam int REQUEST_BITS = TAG_BITS + 1 + 16 + 32;
    localparam int RESPONSE_BITS = TAG_BITS + 1 + 32;

    typedef enum logic [1:0] {
        IDLE,
        SYS_WAIT,
        BB_SEND,
        BB_WAIT
    } state_t;

    // Decode the clk_sys address
    function automatic logic [SYS_TARGETS-1:0] sys_select(input logic [15:8] block);
        sys_select = '0;
        if (block[15:10] == 6'd0 && 3'(block[9:8]) < 3'(SYS_TARGETS))
            sys_select[block[9:8]] = 1'b1;
    endfunction

    function automatic logic on_bb(input logic [15:8] block);
        return block == 8'h03 || block == 8'h04 || block[15:10] == 6'b0001_00;
    endfunction

    // Serve one access at a time
    state_t               state;
    logic                 abort;
    logic [7:0]           elapsed;
    logic [TAG_BITS-1:0]  tag;
    wire                  request_ready;
    wire                  response_valid;
    wire [RESPONSE_BITS-1:0] response_word;
    wire [TAG_BITS-1:0]   response_tag = response_word[RESPONSE_BITS-1 -: TAG_BITS];
    wire                  timed_out = elapsed == 8'(TIMEOUT);
    wire                  start = rb_req && !rb_ack && state == IDLE;
    wire                  sys_done = |(sys_req & sys_ack);

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state <= IDLE;
            abort <= 1'b0;
            elapsed <= '0;
            tag <= '0;
            sys_req <= '0;
            sys_we <= 1'b0;
            sys_addr <= '0;
            sys_wdata <= '0;
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
        end else begin
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
            abort <= 1'b0;
            elapsed <= state == IDLE ? 8'd0 : elapsed + 8'd1;

            case (state)
                IDLE: begin
                    if (start) begin
                        sys_we <= rb_we;
                        sys_addr <= rb_addr;
                        sys_wdata <= rb_wdata;
                        if (rb_addr[1:0] != 2'b00) begin
                            rb_ack <= 1'b1;
                            rb_err <= 1'b1;
                        end else if (sys_select(rb_addr[15:8]) != '0) begin
                            sys_req <= sys_select(rb_addr[15:8]);
                            state <= SYS_WAIT;
                        end else if (on_bb(rb_addr[15:8])) begin
                            tag <= tag + 1'b1;
                            state <= BB_SEND;
                        end else begin
                            rb_ack <= 1'b1;
                            rb_err <= 1'b1;
                        end
                    end
                end

                SYS_WAIT: begin
                    if (sys_done || timed_out) begin
                        sys_req <= '0;
                        rb_ack <= 1'b1;
                        rb_err <= !sys_done;
                        state <= IDLE;
                        for (int index = 0; index < SYS_TARGETS; index++)
                            if (sys_req[index] && sys_ack[index]) begin
                                rb_rdata <= sys_err[index] ? 32'd0 : sys_rdata[index];
                                rb_err <= sys_err[index];
                            end
                    end
                end

                BB_SEND: begin
                    if (request_ready) begin
                        state <= BB_WAIT;
                    end else if (timed_out) begin
                        rb_ack <= 1'b1;
                        rb_err <= 1'b1;
                        abort <= 1'b1;
                        state <= IDLE;
                    end
                end

                BB_WAIT: begin
                    if (response_valid && response_tag == tag) begin
                        rb_ack <= 1'b1;
                        rb_err <= response_word[32];
                        rb_rdata <= response_word[32] ? 32'd0 : response_word[31:0];
                        state <= IDLE;
                    end else if (timed_out) begin
                        rb_ack <= 1'b1;
                        rb_err <= 1'b1;
                        abort <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Cross to clk_bb and back
    // Both crossings reset as a unit, so an access cut by a reset of either
    // domain is dropped on both sides and never runs after the release. A
    // time-out resets them too, because a request that waits in the crossing
    // for a stopped clk_bb would otherwise run once the clock returns, after
    // the host was told it failed.
    wire crossing_reset_sys = rst_sys || abort;
    wire                     bb_request_valid;
    wire [REQUEST_BITS-1:0]  bb_request_word;
    logic                    bb_response_valid;
    wire                     bb_response_ready;
    logic [RESPONSE_BITS-1:0] bb_response_word;

    handshake_xfer #(.WIDTH(REQUEST_BITS)) u_request (
        .src_clk   (clk_sys),
        .src_rst   (crossing_reset_sys),
        .src_valid (state == BB_SEND),
        .src_ready (request_ready),
        .src_data  ({tag, sys_we, sys_addr, sys_wdata}),
        .dst_clk   (clk_bb),
        .dst_rst   (rst_bb),
        .dst_valid (bb_request_valid),
        .dst_data  (bb_request_word)
    );

    handshake_xfer #(.WIDTH(RESPONSE_BITS)) u_response (
        .src_clk   (clk_bb),
        .src_rst   (rst_bb),
        .src_valid (bb_response_valid),
        .src_ready (bb_response_ready),
        .src_data  (bb_response_word),
        .dst_clk   (clk_sys),
        .dst_rst   (crossing_reset_sys),
        .dst_valid (response_valid),
        .dst_data  (response_word)
    );

    // Hold the clk_bb side in reset with the crossings
    wire bb_side_reset;

    reset_sync u_bb_side_reset (.clk(clk_bb), .arst(rst_bb || crossing_reset_sys), .rst(bb_side_reset));

    // Decode the clk_bb address
    function automatic logic [BB_TARGETS-1:0] bb_select(input logic [15:6] block);
        bb_select = '0;
        if (block[15:8] == 8'h04)
            bb_select[0] = 1'b1;
        else if (block[15:8] == 8'h03)
            bb_select[1] = 1'b1;
        else if (block[15:10] == 6'b0001_00 && block[7:6] != 2'd0 && 3'(block[9:8]) < 3'(BB_TARGETS - 2))
            bb_select[2 + block[9:8]] = 1'b1;
    endfunction

    // Run the access on clk_bb and send the answer back
    logic [TAG_BITS-1:0] bb_tag;
    wire                 bb_done = |(bbr_req & bbr_ack);

    always_ff @(posedge clk_bb or posedge bb_side_reset) begin
        if (bb_side_reset) begin
            bbr_req <= '0;
            bbr_we <= 1'b0;
            bbr_addr <= '0;
            bbr_wdata <= '0;
            bb_tag <= '0;
            bb_response_valid <= 1'b0;
            bb_response_word <= '0;
        end else begin
            if (bb_response_valid && bb_response_ready)
                bb_response_valid <= 1'b0;

            if (bb_request_valid) begin
                {bb_tag, bbr_we, bbr_addr, bbr_wdata} <= bb_request_word;
                bbr_req <= bb_select(bb_request_word[47:38]);
                if (bb_select(bb_request_word[47:38]) == '0) begin
                    bb_response_valid <= 1'b1;
                    bb_response_word <= {bb_request_word[REQUEST_BITS-1 -: TAG_BITS], 1'b1, 32'd0};
                end
            end else if (bb_done) begin
                bbr_req <= '0;
                bb_response_valid <= 1'b1;
                for (int index = 0; index < BB_TARGETS; index++)
                    if (bbr_req[index])
                        bb_response_word <= {bb_tag, bbr_err[index], bbr_rdata[index]};
            end
        end
    end

endmodule

`default_nettype wire
