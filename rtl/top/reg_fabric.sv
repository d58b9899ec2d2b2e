// Register address decode
`default_nettype none

module reg_fabric #(
    parameter int TARGETS = 4,
    parameter int TIMEOUT = 254
) (
    input  wire                 clk_sys,
    input  wire                 rst_sys,

    // Register bus from the bridge
    input  wire                 rb_req,
    input  wire                 rb_we,
    input  wire  [15:0]         rb_addr,
    input  wire  [31:0]         rb_wdata,
    output logic                rb_ack,
    output logic [31:0]         rb_rdata,
    output logic                rb_err,

    // Blocks: 0 control, 1 time, 2 Ethernet ports, 3 crossing to clk_bb,
    // 4 SRAM and delay arbiter, 5 capture buffer, 6 clock monitors,
    // 7 DAC serial bus and PHY management
    output logic [TARGETS-1:0]       target_req,
    output logic                     target_we,
    output logic [15:0]              target_addr,
    output logic [31:0]              target_wdata,
    input  wire  [TARGETS-1:0]       target_ack,
    input  wire  [TARGETS-1:0][31:0] target_rdata,
    input  wire  [TARGETS-1:0]       target_err
);

    // Decode the block
    function automatic logic [TARGETS-1:0] select(input logic [15:8] block);
        select = '0;
        if (block == 8'h00 || block == 8'h01 || block == 8'h02)
            select[32'(block[9:8])] = 1'b1;
        else if (block == 8'h03 || block == 8'h04 || block[15:10] == 6'b0001_00)
            select[3] = 1'b1;
        else if (block >= 8'h05 && block <= 8'h08 && 32'(block) - 1 < TARGETS)
            select[32'(block) - 1] = 1'b1;
    endfunction

    // Serve one access at a time
    // The clk_bb crossing gives up after 200 cycles and resets itself, so it
    // always answers before this time-out and a late answer cannot be taken
    // for the next access.
    logic       busy;
    logic       decoded;
    logic       misaligned;
    logic [TARGETS-1:0] selection;
    logic [7:0] elapsed;
    wire        start = rb_req && !rb_ack && !busy;
    wire        done = |(target_req & target_ack);
    wire        timed_out = elapsed == 8'(TIMEOUT);

    // Decode the address a cycle before the request goes out
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            decoded <= 1'b0;
            misaligned <= 1'b0;
            selection <= '0;
            target_we <= 1'b0;
            target_addr <= '0;
            target_wdata <= '0;
        end else begin
            decoded <= start;
            if (!busy) begin
                misaligned <= rb_addr[1:0] != 2'b00;
                selection <= select(rb_addr[15:8]);
                target_we <= rb_we;
                target_addr <= rb_addr;
                target_wdata <= rb_wdata;
            end
        end
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            busy <= 1'b0;
            elapsed <= '0;
            target_req <= '0;
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
        end else begin
            rb_ack <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
            elapsed <= busy ? elapsed + 8'd1 : 8'd0;

            if (start) busy <= 1'b1;

            if (decoded) begin
                if (misaligned || selection == '0) begin
                    busy <= 1'b0;
                    rb_ack <= 1'b1;
                    rb_err <= 1'b1;
                end else begin
                    target_req <= selection;
                end
            end

            if (busy && (done || timed_out)) begin
                target_req <= '0;
                busy <= 1'b0;
                rb_ack <= 1'b1;
                rb_err <= 1'b1;
                for (int index = 0; index < TARGETS; index++)
                    if (target_req[index] && target_ack[index]) begin
                        rb_rdata <= target_err[index] ? 32'd0 : target_rdata[index];
                        rb_err <= target_err[index];
                    end
            end
        end
    end

endmodule

`default_nettype wire
