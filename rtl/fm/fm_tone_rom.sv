// Pilot and subcarrier quarter sine
`default_nettype none

module fm_tone_rom (
    input  wire logic                      clk,
    input  wire logic [5:0]                address,
    output      logic signed [17:0]         data
);

    logic signed [17:0] contents [0:63];

    initial begin
        contents[0] = 18'h00000;
        contents[1] = 18'h00d67;
        contents[2] = 18'h01acc;
        contents[3] = 18'h0282c;
        contents[4] = 18'h03585;
        contents[5] = 18'h042d4;
        contents[6] = 18'h05018;
        contents[7] = 18'h05d4e;
        contents[8] = 18'h06a73;
        contents[9] = 18'h07786;
        contents[10] = 18'h08484;
        contents[11] = 18'h0916a;
        contents[12] = 18'h09e37;
        contents[13] = 18'h0aae8;
        contents[14] = 18'h0b77c;
        contents[15] = 18'h0c3ef;
        contents[16] = 18'h0d03f;
        contents[17] = 18'h0dc6c;
        contents[18] = 18'h0e871;
        contents[19] = 18'h0f44e;
        contents[20] = 18'h0ffff;
        contents[21] = 18'h10b84;
        contents[22] = 18'h116da;
        contents[23] = 18'h121ff;
        contents[24] = 18'h12cf2;
        contents[25] = 18'h137af;
        contents[26] = 18'h14236;
        contents[27] = 18'h14c84;
        contents[28] = 18'h15698;
        contents[29] = 18'h1606f;
        contents[30] = 18'h16a09;
        contents[31] = 18'h17364;
        contents[32] = 18'h17c7d;
        contents[33] = 18'h18553;
        contents[34] = 18'h18de5;
        contents[35] = 18'h19632;
        contents[36] = 18'h19e37;
        contents[37] = 18'h1a5f3;
        contents[38] = 18'h1ad65;
        contents[39] = 18'h1b48c;
        contents[40] = 18'h1bb67;
        contents[41] = 18'h1c1f3;
        contents[42] = 18'h1c831;
        contents[43] = 18'h1ce1f;
        contents[44] = 18'h1d3bb;
        contents[45] = 18'h1d906;
        contents[46] = 18'h1ddfd;
        contents[47] = 18'h1e2a1;
        contents[48] = 18'h1e6f0;
        contents[49] = 18'h1eae9;
        contents[50] = 18'h1ee8d;
        contents[51] = 18'h1f1d9;
        contents[52] = 18'h1f4cf;
        contents[53] = 18'h1f76c;
        contents[54] = 18'h1f9b1;
        contents[55] = 18'h1fb9e;
        contents[56] = 18'h1fd31;
        contents[57] = 18'h1fe6b;
        contents[58] = 18'h1ff4b;
        contents[59] = 18'h1ffd2;
        contents[60] = 18'h1ffff;
        contents[61] = 18'h00000;
        contents[62] = 18'h00000;
        contents[63] = 18'h00000;
    end

    always_ff @(posedge clk) data <= contents[address];

endmodule

`default_nettype wire
