// PPS capture on the right edge clock
`default_nettype none

module pps_capture #(
    parameter int IDDR_LATENCY = 2
) (
    input  wire       pps_in,
    input  wire       eclk_r,
    input  wire       sclk_r,
    input  wire       cell_reset,
    input  wire       rst_sclk_r,
    input  wire       sclk_bb_phase,

    input  wire       clk_bb,
    input  wire       rst_bb,
    output logic      pps_edge,
    output logic [2:0] pps_ticks_ago,
    output logic      pps_parity_odd,
    output logic [2:0] pps_position
);

    // Four samples per reference period, Q0 first
    wire [3:0] samples;

    IDDRX2F u_cell (
        .D       (pps_in),
        .SCLK    (sclk_r),
        .ECLK    (eclk_r),
        .RST     (cell_reset),
        .ALIGNWD (1'b0),
        .Q3      (samples[3]),
        .Q2      (samples[2]),
        .Q1      (samples[1]),
        .Q0      (samples[0])
    );

    // Pair two periods and update only at the sclk edges between clk_bb edges
    // clk_bb samples the group 8.14 ns after each update, so the transfer
    // needs no synchronizer as long as the routed delay stays inside that window.
    // rst_sclk_r is edge-aligned and clears the group on those edges as well.
    // group_seq flips with every new group, so clk_bb takes each group once,
    // also when sclk_r stops.
    logic [3:0] samples_last;
    logic [7:0] group;
    logic       group_live;
    logic       group_seq;

    // Power up with no group, because clk_bb reads the flag before sclk_r runs
    initial begin
        group_live = 1'b0;
        group_seq = 1'b0;
    end

    always_ff @(posedge sclk_r) begin
        samples_last <= samples;
        if (sclk_bb_phase) group <= rst_sclk_r ? '0 : {samples, samples_last};
        if (sclk_bb_phase) group_live <= !rst_sclk_r;
        if (sclk_bb_phase) group_seq <= !rst_sclk_r && !group_seq;
    end

    // Take the group into clk_bb
    logic [7:0] bb_group;
    logic       bb_group_valid;
    logic       bb_last_sample;
    logic       bb_seq;
    logic       bb_seq_last;
    logic       bb_seq_known;
    wire        bb_fresh = bb_group_valid && (!bb_seq_known || bb_seq != bb_seq_last);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            bb_group <= '0;
            bb_group_valid <= 1'b0;
            bb_last_sample <= 1'b1;
            bb_seq <= 1'b0;
            bb_seq_last <= 1'b0;
            bb_seq_known <= 1'b0;
        end else begin
            bb_group <= group;
            bb_group_valid <= group_live;
            bb_seq <= group_seq;
            bb_seq_last <= bb_seq;
            if (bb_group_valid)
                bb_seq_known <= 1'b1;
            if (bb_fresh)
                bb_last_sample <= bb_group[7];
        end
    end

    // Find the first rising sample
    logic       found;
    logic [2:0] position;

    always_comb begin
        found = 1'b0;
        position = '0;
        for (int i = 7; i >= 0; i--) begin
            if (bb_group[i] && !(i == 0 ? bb_last_sample : bb_group[i == 0 ? 0 : i - 1])) begin
                found = 1'b1;
                position = 3'(i);
            end
        end
    end

    // Locate the first reference edge after the PPS edge
    // Periods are counted from the sclk cycle that launched the group. The
    // group starts IDDR_LATENCY + 1 periods before it, and clk_bb rises on
    // every even period, so an odd period means clk_bb rose one reference
    // period before that edge.
    localparam int SPAN = IDDR_LATENCY + 1;

    function automatic int edge_period(input logic [2:0] where);
        edge_period = (where == 3'd0 ? 0 : where <= 3'd4 ? 1 : 2) - SPAN;
    endfunction

    function automatic logic [2:0] ticks_before(input int period);
        int tick_zero;
        tick_zero = (period % 2 == 0) ? period : period - 1;
        ticks_before = 3'((2 - tick_zero) / 2 + 1);
    endfunction

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            pps_edge <= 1'b0;
            pps_ticks_ago <= '0;
            pps_parity_odd <= 1'b0;
            pps_position <= '0;
        end else begin
            pps_edge <= bb_fresh && found;
            pps_ticks_ago <= ticks_before(edge_period(position));
            pps_parity_odd <= edge_period(position) % 2 != 0;
            pps_position <= position;
        end
    end

endmodule

`default_nettype wire
