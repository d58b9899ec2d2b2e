// Toggle handshake crossing
`default_nettype none

module handshake_xfer #(
    parameter int WIDTH = 32
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  wire              src_valid,
    output wire              src_ready,
    input  wire  [WIDTH-1:0] src_data,
    input  wire              dst_clk,
    input  wire              dst_rst,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    // Reset each half on its own clock
    // A reset of one side clears the other side through a synchronizer, so the
    // outputs of a side that is not in reset change on its own clock edges
    // only. The reset side stays held until the other side has cleared.
    wire s_peer_hold;
    wire d_peer_hold;
    wire s_clear;
    wire d_clear;
    wire s_hold;
    wire d_hold;

    peer_reset u_s_peer_reset (.clk(src_clk), .peer_rst(dst_rst), .hold(s_peer_hold), .clear(s_clear));
    peer_reset u_d_peer_reset (.clk(dst_clk), .peer_rst(src_rst), .hold(d_peer_hold), .clear(d_clear));

    reset_sync u_s_reset (.clk(src_clk), .arst(src_rst | d_peer_hold), .rst(s_hold));
    reset_sync u_d_reset (.clk(dst_clk), .arst(dst_rst | s_peer_hold), .rst(d_hold));

    // Release handshake
    logic s_alive;
    logic d_alive;
    wire  s_peer_alive;
    wire  d_peer_alive;

    // Kept per instance: the alive flags of blocks that share their resets
    // are equal, and merged into one they gate every such block from one
    // place on the device
    (* keep *)
    always_ff @(posedge src_clk or posedge s_hold) begin
        if (s_hold) s_alive <= 1'b0;
        else        s_alive <= ~s_clear;
    end

    (* keep *)
    always_ff @(posedge dst_clk or posedge d_hold) begin
        if (d_hold) d_alive <= 1'b0;
        else        d_alive <= ~d_clear;
    end

    sync_bit u_s_peer (.clk(src_clk), .rst(s_hold), .d(d_alive), .q(s_peer_alive));
    sync_bit u_d_peer (.clk(dst_clk), .rst(d_hold), .d(s_alive), .q(d_peer_alive));

    // Source request
    // xfer_hold is sampled in dst_clk without a synchronizer. It is written
    // only while the toggles agree, so it is stable whenever the destination
    // can see a new request. It has no reset for the same reason, since a
    // source reset may come while the destination takes it.
    logic             req_toggle;
    logic [WIDTH-1:0] xfer_hold;
    wire              ack_at_src;

    assign src_ready = s_alive & s_peer_alive & ~s_clear & (req_toggle == ack_at_src);

    always_ff @(posedge src_clk or posedge s_hold) begin
        if (s_hold)                     req_toggle <= 1'b0;
        else if (s_clear)               req_toggle <= 1'b0;
        else if (src_valid & src_ready) req_toggle <= ~req_toggle;
    end

    always_ff @(posedge src_clk) begin
        if (src_valid & src_ready) xfer_hold <= src_data;
    end

    // Destination capture
    // The toggles pass three stages, one more than the alive flags, so the
    // toggle that a reset clears on one side is never taken as a request or
    // an acknowledge before the other side has seen that side go down.
    logic ack_toggle;
    wire  req_at_dst;
    wire  capture = d_alive & d_peer_alive & ~d_clear & (req_at_dst != ack_toggle);

    sync_bit #(.STAGES(3)) u_req (.clk(dst_clk), .rst(d_hold), .d(req_toggle), .q(req_at_dst));
    sync_bit #(.STAGES(3)) u_ack (.clk(src_clk), .rst(s_hold), .d(ack_toggle), .q(ack_at_src));

    always_ff @(posedge dst_clk or posedge d_hold) begin
        if (d_hold) begin
            ack_toggle <= 1'b0;
            dst_valid  <= 1'b0;
            dst_data   <= '0;
        end else if (d_clear) begin
            ack_toggle <= 1'b0;
            dst_valid  <= 1'b0;
            dst_data   <= '0;
        end else begin
            dst_valid <= capture;
            if (capture) begin
                ack_toggle <= ~ack_toggle;
                dst_data   <= xfer_hold;
            end
        end
    end

endmodule

`default_nettype wire
