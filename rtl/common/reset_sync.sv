// Reset synchronizer
`default_nettype none

module reset_sync #(
    parameter int STAGES = 3
) (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    (* async_reg = "true" *) logic [STAGES-1:0] reset_stage;

    // Assert at once, release after STAGES edges
    // The keep attribute stops synthesis from merging the synchronizers of
    // different blocks that share a reset into one chain, which it then
    // places beside one of them and routes across the device to the others
    // (clk_sys paths of the release run of 5c2fb4e and of 163d486).
    (* keep *)
    always_ff @(posedge clk or posedge arst) begin
        if (arst) reset_stage <= '1;
        else      reset_stage <= STAGES'({reset_stage, 1'b0});
    end

    assign rst = reset_stage[STAGES-1];

endmodule

`default_nettype wire
