// Register decode on clk_bb
`default_nettype none

module reg_fabric_bb #(
    parameter int TARGETS = 6
) (
    input  wire                       clk_bb,
    input  wire                       rst_bb,

    // Accesses from the crossing
    input  wire                       bbr_req,
    input  wire  [15:6]               bbr_addr,
    output logic                      bbr_ack,
    output logic [31:0]               bbr_rdata,
    output logic                      bbr_err,

    // Blocks: 0 sideband numerology, 1 scheduler, 2 + s station s units,
    // 6 + s station s rate tracker and delay line
    output logic [TARGETS-1:0]        target_req,
    input  wire  [TARGETS-1:0]        target_ack,
    input  wire  [TARGETS-1:0][31:0]  target_rdata,
    input  wire  [TARGETS-1:0]        target_err
);

    // Decode the block
    // A block above TARGETS - 1 is dropped, so its accesses end with an error.
    logic [TARGETS-1:0] selection;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] decoded;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        decoded = '0;
        if (bbr_addr[15:8] == 8'h04)
            decoded[0] = 1'b1;
        else if (bbr_addr[15:8] == 8'h03)
            decoded[1] = 1'b1;
        else if (bbr_addr[15:10] == 6'b0001_00 && bbr_addr[7:6] != 2'd0)
            decoded[2 + bbr_addr[9:8]] = 1'b1;
        else if (bbr_addr[15:10] == 6'b0001_00)
            decoded[6 + bbr_addr[9:8]] = 1'b1;
    end

    assign selection = decoded[TARGETS-1:0];

    // Register the block request, and drop it with the answer
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) target_req <= '0;
        else        target_req <= (bbr_req && !bbr_ack) ? selection : '0;
    end

    // Answer an unmapped access at once
    logic unmapped_ack;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) unmapped_ack <= 1'b0;
        else        unmapped_ack <= bbr_req && selection == '0 && !unmapped_ack;
    end

    // Return the answer of the selected block
    always_comb begin
        bbr_ack = unmapped_ack;
        bbr_rdata = '0;
        bbr_err = unmapped_ack;
        for (int index = 0; index < TARGETS; index++)
            if (target_req[index] && target_ack[index]) begin
                bbr_ack = 1'b1;
                bbr_rdata = target_rdata[index];
                bbr_err = target_err[index];
            end
    end

endmodule

`default_nettype wire
