// SRAM controller and delay arbiter
`default_nettype none

module dly_sram_ctrl (
    input  wire              clk_sys,
    input  wire              rst_sys,

    // Heads of the station request crossings
    input  wire  [3:0]       head_valid,
    output wire  [3:0]       head_ready,
    input  wire  [3:0][65:0] head_word,

    // Station response crossings
    output logic [3:0]       response_valid,
    input  wire  [3:0]       response_ready,
    output logic [46:0]      response_word,

    // Register target, offsets within the SRAM block
    input  wire              rb_req,
    input  wire              rb_we,
    input  wire  [7:0]       rb_addr,
    input  wire  [31:0]      rb_wdata,
    output wire              rb_ack,
    output wire  [31:0]      rb_rdata,
    output wire              rb_err,

    // I/O registers of the pins
    output logic [20:0]      pad_address,
    output logic             pad_ce_n,
    output logic             pad_we_n,
    output logic             pad_oe_n,
    output logic [35:0]      pad_dq_out,
    output logic             pad_dq_drive,
    input  wire  [35:0]      pad_dq_in
);

    localparam int RESPONSE_STAGE = 4;

    // Start-up after reset
    logic [3:0] start_count;
    logic       running;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            start_count <= '0;
            running <= 1'b0;
        end else if (!running) begin
            start_count <= start_count + 4'd1;
            running <= start_count == 4'hE;
        end
    end

    // Register block and test port
    logic [31:0] accesses;
    logic [15:0] dropped;
    wire  [7:0]  wait_max;
    wire         wait_clear;
    wire         test_request;
    wire         test_read;
    wire  [20:0] test_address;
    wire  [35:0] test_data;
    wire  [8:0]  grant;
    logic        test_done;
    logic [35:0] test_result;

    dly_sram_regs u_regs (
        .clk_sys           (clk_sys),
        .rst_sys           (rst_sys),
        .rb_req            (rb_req),
        .rb_we             (rb_we),
        .rb_addr           (rb_addr),
        .rb_wdata          (rb_wdata),
        .rb_ack            (rb_ack),
        .rb_rdata          (rb_rdata),
        .rb_err            (rb_err),
        .running           (running),
        .accesses          (accesses),
        .wait_max          (wait_max),
        .dropped           (dropped),
        .wait_clear        (wait_clear),
        .test_request      (test_request),
        .test_read         (test_read),
        .test_word_address (test_address),
        .test_word_data    (test_data),
        .test_grant        (grant[8]),
        .test_done         (test_done),
        .test_result       (test_result)
    );

    // Arbiter over the nine requesters
    logic [8:0] request;
    logic [8:0] request_read;

    always_comb begin
        for (int station = 0; station < 4; station++) begin
            request[2 * station] = head_valid[station] && !head_word[station][63];
            request[2 * station + 1] = head_valid[station] && head_word[station][63];
            request_read[2 * station] = 1'b0;
            request_read[2 * station + 1] = 1'b1;
        end
        request[8] = test_request;
        request_read[8] = test_read;
    end

    dly_arbiter u_arbiter (
        .clk_sys      (clk_sys),
        .rst_sys      (rst_sys),
        .running      (running),
        .request      (request),
        .request_read (request_read),
        .grant        (grant),
        .wait_clear   (wait_clear),
        .wait_max     (wait_max)
    );

    // Take the granted head one cycle after the grant
    wire [3:0] station_grant = {grant[7] | grant[6], grant[5] | grant[4], grant[3] | grant[2], grant[1] | grant[0]};
    wire [3:0] station_taken = station_grant & head_valid;
    wire       vanished = (station_grant & ~head_valid) != '0;

    assign head_ready = station_grant;

    // Command stage
    // A command carries valid, read, test, station and tag as its metadata,
    // which travel with it to the response stage.
    typedef struct packed {
        logic       valid;
        logic       read;
        logic       test;
        logic [1:0] station;
        logic [7:0] tag;
    } meta_t;

    meta_t       command;
    logic [35:0] command_data;
    logic [65:0] head_selected;

    always_comb begin
        head_selected = '0;
        for (int station = 0; station < 4; station++)
            if (station_grant[station]) head_selected = head_selected | head_word[station];
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            command <= '0;
            command_data <= '0;
            pad_address <= '0;
            pad_ce_n <= 1'b1;
            pad_we_n <= 1'b1;
            pad_oe_n <= 1'b1;
        end else begin
            pad_oe_n <= !running;
            command.valid <= station_taken != '0 || grant[8];
            command.test <= grant[8];
            if (grant[8]) begin
                command.read <= test_read;
                command.station <= test_address[20:19];
                command.tag <= '0;
                command_data <= test_data;
                pad_address <= test_address;
            end else begin
                command.read <= head_selected[63];
                command.station <= head_selected[65:64];
                command.tag <= head_selected[62:55];
                command_data <= head_selected[35:0];
                pad_address <= {head_selected[65:64], head_selected[54:36]};
            end
            pad_ce_n <= !(station_taken != '0 || grant[8]);
            pad_we_n <= !((station_taken != '0 && !head_selected[63]) || (grant[8] && !test_read));
        end
    end

    // Write data and the bus drive
    // The drive is a fabric register, because it cannot share the I/O cell
    // with the data registers. It is switched on a cycle before the data
    // reach the pads and off at the end of their cycle.
    logic        write_pads;
    logic        write_held;
    logic [35:0] write_data;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            write_pads <= 1'b0;
            write_held <= 1'b0;
            write_data <= '0;
            pad_dq_out <= '0;
            pad_dq_drive <= 1'b0;
        end else begin
            write_pads <= command.valid && !command.read;
            write_held <= write_pads;
            if (command.valid && !command.read) write_data <= command_data;
            if (write_pads) pad_dq_out <= write_data;
            pad_dq_drive <= write_pads || write_held;
        end
    end

    // Metadata pipeline to the response stage
    meta_t [RESPONSE_STAGE-1:0] stage;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) stage <= '0;
        else         stage <= {stage[RESPONSE_STAGE-2:0], command};
    end

    // Response stage
    meta_t       response;
    logic [35:0] response_data;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            response <= '0;
            response_data <= '0;
        end else begin
            response <= stage[RESPONSE_STAGE-1];
            response_data <= stage[RESPONSE_STAGE-1].read ? pad_dq_in : 36'd0;
        end
    end

    always_comb begin
        response_word = {response.station, response.read, response.tag, response_data};
        for (int station = 0; station < 4; station++)
            response_valid[station] = response.valid && !response.test && response.station == 2'(station);
    end

    wire response_lost = (response_valid & ~response_ready) != '0;

    // Counters and the test result
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            accesses <= '0;
            dropped <= '0;
            test_done <= 1'b0;
            test_result <= '0;
        end else begin
            if (response.valid) accesses <= accesses + 32'd1;
            dropped <= dropped + 16'(vanished) + 16'(response_lost);
            test_done <= response.valid && response.test;
            test_result <= response_data;
        end
    end

endmodule

`default_nettype wire
