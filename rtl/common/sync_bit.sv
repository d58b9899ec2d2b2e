// Single-bit synchronizer
`default_nettype none

module sync_bit #(
    parameter int STAGES = 2
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *) logic [STAGES-1:0] sync_stage;

    // Kept per instance, so that two blocks synchronizing the same signal
    // each have their own stages beside them
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) sync_stage <= '0;
        else     sync_stage <= STAGES'({sync_stage, d});
    end

    assign q = sync_stage[STAGES-1];

endmodule

`default_nettype wire
