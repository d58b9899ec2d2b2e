// Buffer memory without collision logic
`default_nettype none

module sched_ram #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  we,
    input  wire [DEPTH_LOG2-1:0] waddr,
    input  wire [WIDTH-1:0]      wdata,
    input  wire                  re,
    input  wire                  rclear,
    input  wire [DEPTH_LOG2-1:0] raddr,
    output logic [WIDTH-1:0]     rdata
);

    // The write pipeline never reads and writes one word in the same cycle,
    // so Yosys is told to leave out the logic that would resolve it.
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];

    always_ff @(posedge clk) begin
        if (we) memory[waddr] <= wdata;
    end

    always_ff @(posedge clk) begin
        if (rclear)  rdata <= '0;
        else if (re) rdata <= memory[raddr];
    end

endmodule

`default_nettype wire
