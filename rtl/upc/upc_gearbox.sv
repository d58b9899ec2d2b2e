// Output gearbox to sclk
`default_nettype none

module upc_gearbox (
    input  wire               clk_bb,
    input  wire               rst_bb,
    input  wire        [1:0]  write_entry,
    input  wire signed [15:0] sample_even,
    input  wire signed [15:0] sample_odd,
    input  wire               sclk,
    input  wire               rst_sclk,
    input  wire               sclk_start,
    input  wire               bb_parity_odd,
    output logic signed [15:0] dac_sample,
    output logic              started
);

    // Write the pair of tick N into entry N mod 4
    logic [31:0] gear_entry [4];

    always_ff @(posedge clk_bb) begin
        gear_entry[write_entry] <= {sample_odd, sample_even};
    end

    // Clear the read side on sclk edges while either domain is in reset
    // The DAC lanes read the sample while they are out of reset, so rst_sclk
    // is taken as an edge-aligned synchronous reset, and rst_bb reaches the
    // sclk side through a synchronizer.
    logic bb_reset_sclk;
    logic bb_clear;

    reset_sync #(.STAGES(3)) bb_reset_sync (.clk(sclk), .arst(rst_bb), .rst(bb_reset_sclk));
    sync_bit u_bb_clear (.clk(sclk), .rst(1'b0), .d(bb_reset_sclk), .q(bb_clear));

    // Read one entry every two cycles, starting with entry 0 after the strobe
    logic [1:0]  read_entry;
    logic        read_now;
    logic        wait_parity;
    logic [15:0] gear_hold;
    logic [15:0] gear_sample;
    logic [31:0] entry_data;

    assign entry_data = gear_entry[read_entry];

    always_ff @(posedge sclk) begin
        if (rst_sclk || bb_clear) begin
            started <= 1'b0;
            read_entry <= '0;
            read_now <= 1'b0;
            wait_parity <= 1'b0;
            gear_hold <= '0;
            gear_sample <= '0;
        end else if (sclk_start) begin
            started <= 1'b1;
            read_entry <= '0;
            read_now <= 1'b1;
            wait_parity <= bb_parity_odd;
            gear_sample <= '0;
        end else if (started) begin
            if (wait_parity) begin
                wait_parity <= 1'b0;
                gear_sample <= '0;
            end else if (read_now) begin
                gear_sample <= entry_data[15:0];
                gear_hold <= entry_data[31:16];
                read_entry <= read_entry + 2'd1;
                read_now <= 1'b0;
            end else begin
                gear_sample <= gear_hold;
                read_now <= 1'b1;
            end
        end
    end

    assign dac_sample = gear_sample;

endmodule

`default_nettype wire
