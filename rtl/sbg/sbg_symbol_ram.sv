// Symbol buffer of one station
`default_nettype none

module sbg_symbol_ram (
    input  wire         clk,
    input  wire         we,
    input  wire  [11:0] waddr,
    input  wire  [35:0] wdata,
    input  wire  [11:0] raddr,
    output logic [35:0] rdata
);

    logic [35:0] memory [0:3071];

    always_ff @(posedge clk) begin
        if (we) memory[waddr] <= wdata;
    end

    always_ff @(posedge clk) begin
        rdata <= memory[raddr];
    end

endmodule

`default_nettype wire
