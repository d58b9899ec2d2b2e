// CRC-32 byte step
`default_nettype none

module net_crc32_byte (
    input  wire  [31:0] crc,
    input  wire  [7:0]  data,
    output logic [31:0] next
);

    // Shift the reflected polynomial in, least significant bit first
    always_comb begin
        next = crc;
        for (int i = 0; i < 8; i++) begin
            next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
        end
    end

endmodule

`default_nettype wire
