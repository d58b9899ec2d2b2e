// DAC lane serializers
`default_nettype none

module dac_port (
    input  wire        sclk,
    input  wire        eclk,
    input  wire        oddr_rst,
    input  wire [15:0] sample,
    output wire [3:0]  dac_data,
    output wire        dac_word_clock
);

    // Send bits 4L+3 down to 4L on lane L
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        ODDRX2F lane_serializer (
            .D0(sample[4*lane+3]),
            .D1(sample[4*lane+2]),
            .D2(sample[4*lane+1]),
            .D3(sample[4*lane]),
            .SCLK(sclk),
            .ECLK(eclk),
            .RST(oddr_rst),
            .Q(dac_data[lane]));
    end

    // Forward the word clock as 1100
    ODDRX2F word_clock_serializer (
        .D0(1'b1),
        .D1(1'b1),
        .D2(1'b0),
        .D3(1'b0),
        .SCLK(sclk),
        .ECLK(eclk),
        .RST(oddr_rst),
        .Q(dac_word_clock));

endmodule

`default_nettype wire
