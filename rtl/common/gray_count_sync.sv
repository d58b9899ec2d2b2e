// Gray-coded counter crossing
`default_nettype none

module gray_count_sync #(
    parameter int WIDTH = 16
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  wire              dst_clk,
    input  wire              dst_rst,
    output logic [WIDTH-1:0] dst_count
);

    // Count in the source clock
    logic [WIDTH-1:0] count;
    logic [WIDTH-1:0] gray_count;
    wire  [WIDTH-1:0] count_next = count + 1'b1;

    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            count      <= '0;
            gray_count <= '0;
        end else begin
            count      <= count_next;
            gray_count <= count_next ^ (count_next >> 1);
        end
    end

    // Synchronize and decode
    wire [WIDTH-1:0] gray_at_dst;

    for (genvar i = 0; i < WIDTH; i++) begin : g_sync
        sync_bit u_bit (.clk(dst_clk), .rst(dst_rst), .d(gray_count[i]), .q(gray_at_dst[i]));
    end

    wire [WIDTH-1:0] decoded;

    for (genvar i = 0; i < WIDTH; i++) begin : g_decode
        assign decoded[i] = ^gray_at_dst[WIDTH-1:i];
    end

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) dst_count <= '0;
        else         dst_count <= decoded;
    end

endmodule

`default_nettype wire
