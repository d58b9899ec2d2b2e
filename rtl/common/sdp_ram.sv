// Simple dual-port RAM
`default_nettype none

module sdp_ram #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 9
) (
    input  wire                  wclk,
    input  wire                  we,
    input  wire [DEPTH_LOG2-1:0] waddr,
    input  wire [WIDTH-1:0]      wdata,
    input  wire                  rclk,
    input  wire                  re,
    input  wire [DEPTH_LOG2-1:0] raddr,
    output logic [WIDTH-1:0]     rdata
);

    logic [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];

    always_ff @(posedge wclk) begin
        if (we) memory[waddr] <= wdata;
    end

    // Keep the read register free of reset so it maps onto the EBR output
    always_ff @(posedge rclk) begin
        if (re) rdata <= memory[raddr];
    end

endmodule

`default_nettype wire
