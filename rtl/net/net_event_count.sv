// Event counter crossing
`default_nettype none

module net_event_count #(
    parameter int WIDTH = 16
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  wire              src_event,
    input  wire              dst_clk,
    input  wire              dst_rst,
    output logic [WIDTH-1:0] dst_count
);

    // Count in Gray code so each step changes one bit
    logic [WIDTH-1:0] count;
    logic [WIDTH-1:0] gray_count;
    wire  [WIDTH-1:0] count_next = count + 1'b1;

    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            count      <= '0;
            gray_count <= '0;
        end else if (src_event) begin
            count      <= count_next;
            gray_count <= count_next ^ (count_next >> 1);
        end
    end

    // Synchronize and decode
    wire [WIDTH-1:0] gray_at_dst;

    for (genvar i = 0; i < WIDTH; i++) begin : g_sync
        sync_bit u_bit (.clk(dst_clk), .rst(dst_rst), .d(gray_count[i]), .q(gray_at_dst[i]));
    end

    logic [WIDTH-1:0] decoded;

    always_comb begin
        decoded[WIDTH-1] = gray_at_dst[WIDTH-1];
        for (int i = WIDTH - 2; i >= 0; i--) decoded[i] = decoded[i+1] ^ gray_at_dst[i];
    end

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) dst_count <= '0;
        else         dst_count <= decoded;
    end

endmodule

`default_nettype wire
