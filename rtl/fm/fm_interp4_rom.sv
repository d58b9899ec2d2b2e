// Interpolator by four coefficients
`default_nettype none

module fm_interp4_rom (
    input  wire logic                      clk,
    input  wire logic [5:0]                address,
    output      logic signed [17:0]         data
);

    logic signed [17:0] contents [0:63];

    initial begin
        contents[0] = 18'h3fff3;
        contents[1] = 18'h3ffec;
        contents[2] = 18'h3fff4;
        contents[3] = 18'h00012;
        contents[4] = 18'h0003c;
        contents[5] = 18'h00055;
        contents[6] = 18'h0003d;
        contents[7] = 18'h3ffea;
        contents[8] = 18'h3ff7b;
        contents[9] = 18'h3ff36;
        contents[10] = 18'h3ff63;
        contents[11] = 18'h00011;
        contents[12] = 18'h000fa;
        contents[13] = 18'h0018e;
        contents[14] = 18'h00148;
        contents[15] = 18'h0000a;
        contents[16] = 18'h3fe5b;
        contents[17] = 18'h3fd3e;
        contents[18] = 18'h3fda2;
        contents[19] = 18'h3ffb7;
        contents[20] = 18'h00294;
        contents[21] = 18'h0048b;
        contents[22] = 18'h0040c;
        contents[23] = 18'h000c6;
        contents[24] = 18'h3fc27;
        contents[25] = 18'h3f8e0;
        contents[26] = 18'h3f96b;
        contents[27] = 18'h3fe5e;
        contents[28] = 18'h00590;
        contents[29] = 18'h00ade;
        contents[30] = 18'h00a66;
        contents[31] = 18'h00319;
        contents[32] = 18'h3f810;
        contents[33] = 18'h3ef88;
        contents[34] = 18'h3ef9a;
        contents[35] = 18'h3fa59;
        contents[36] = 18'h00b86;
        contents[37] = 18'h019ba;
        contents[38] = 18'h01af5;
        contents[39] = 18'h00aa5;
        contents[40] = 18'h3ede1;
        contents[41] = 18'h3d31b;
        contents[42] = 18'h3cc99;
        contents[43] = 18'h3e7db;
        contents[44] = 18'h025e9;
        contents[45] = 18'h078a3;
        contents[46] = 18'h0c6f4;
        contents[47] = 18'h0f67e;
        contents[48] = 18'h00000;
        contents[49] = 18'h00000;
        contents[50] = 18'h00000;
        contents[51] = 18'h00000;
        contents[52] = 18'h00000;
        contents[53] = 18'h00000;
        contents[54] = 18'h00000;
        contents[55] = 18'h00000;
        contents[56] = 18'h00000;
        contents[57] = 18'h00000;
        contents[58] = 18'h00000;
        contents[59] = 18'h00000;
        contents[60] = 18'h00000;
        contents[61] = 18'h00000;
        contents[62] = 18'h00000;
        contents[63] = 18'h00000;
    end

    always_ff @(posedge clk) data <= contents[address];

endmodule

`default_nettype wire
