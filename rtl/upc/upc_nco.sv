// NCO seeded from station time
`default_nettype none

module upc_nco #(
    parameter longint TICKS_PER_SECOND = 61440000
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               clear,
    input  wire               start,
    input  wire               live,
    input  wire        [5:0]  cur_phase,
    // Only S0 mod 2^25 reaches the phase
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        [31:0] start_seconds,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        [31:0] cfg_freq,
    input  wire               cfg_enable,
    output logic signed [17:0] sine_even,
    output logic signed [17:0] cosine_even,
    output logic signed [17:0] sine_odd,
    output logic signed [17:0] cosine_odd,
    output logic              carrier_valid,
    output logic              carrier_enable
);

    // The accumulator runs AHEAD ticks before the core output, and a new word
    // is loaded at the end of phase 63 - AHEAD so that it applies from phase 0.
    localparam int AHEAD = 12;
    localparam logic [5:0] LOAD_PHASE = 6'(63 - AHEAD);
    localparam logic [24:0] TICKS_PER_BLOCK = 25'((TICKS_PER_SECOND / 64) % (1 << 25));

    logic [1:0]  block_count;
    logic        sample;
    logic        load;
    logic        seed_running;
    logic        load_pending;
    logic [24:0] apply_block;
    logic [31:0] load_value;
    logic [31:0] freq_sampled;
    logic        enable_sampled;
    logic        multiply_go;
    logic [24:0] multiply_product;
    logic        multiply_done;

    assign sample = live && !start && cur_phase == 6'd0 && block_count != 2'd0;
    assign load   = live && !start && load_pending && cur_phase == LOAD_PHASE;
    assign multiply_go = start || sample;

    // Count the first two blocks after the start
    always_ff @(posedge clk or posedge rst) begin
        if (rst)        block_count <= '0;
        else if (clear) block_count <= '0;
        else if (live && cur_phase == 6'd63 && block_count != 2'd2) block_count <= block_count + 2'd1;
    end

    // Seed the block index from S0, then multiply it by each sampled word
    upc_phase_multiplier phase_product (
        .clk, .rst, .clear,
        .go(multiply_go),
        .multiplicand(start ? TICKS_PER_BLOCK : apply_block),
        .multiplier(start ? start_seconds[24:0] : cfg_freq[24:0]),
        .product(multiply_product),
        .done(multiply_done));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            seed_running <= 1'b0;
            load_pending <= 1'b0;
            apply_block <= '0;
            load_value <= '0;
            freq_sampled <= '0;
            enable_sampled <= 1'b0;
        end else begin
            if (sample) begin
                freq_sampled <= cfg_freq;
                enable_sampled <= cfg_enable;
            end

            // Keep the block index of the next apply tick
            if ((multiply_done && seed_running) || load)
                apply_block <= (load ? apply_block : multiply_product) + (load ? 25'd1 : 25'd2);

            if (multiply_done && !seed_running) load_value <= {multiply_product, 7'd0};

            if (start) seed_running <= 1'b1;
            else if (clear || multiply_done) seed_running <= 1'b0;

            if (clear || load) load_pending <= 1'b0;
            else if (multiply_done && !seed_running) load_pending <= 1'b1;
        end
    end

    logic        phase_loaded;
    logic [31:0] accumulator;
    logic [31:0] step;
    logic [31:0] freq_active;
    logic        enable_active;

    // Step two samples a clock, or load the phase of the next apply tick
    always_ff @(posedge clk) begin
        if (load) begin
            accumulator <= load_value;
            step <= {freq_sampled[30:0], 1'b0};
            freq_active <= freq_sampled;
            enable_active <= enable_sampled;
        end else begin
            accumulator <= accumulator + step;
        end
    end

    // Flag the first load
    always_ff @(posedge clk or posedge rst) begin
        if (rst)        phase_loaded <= 1'b0;
        else if (clear) phase_loaded <= 1'b0;
        else if (load)  phase_loaded <= 1'b1;
    end

    // Form the odd phase
    logic [31:0] phase_even, phase_odd;

    always_ff @(posedge clk) begin
        phase_even <= accumulator;
        phase_odd <= accumulator + freq_active;
    end

    upc_sincos even_sincos (.clk, .phase(phase_even), .sine(sine_even), .cosine(cosine_even));
    upc_sincos odd_sincos (.clk, .phase(phase_odd), .sine(sine_odd), .cosine(cosine_odd));

    // Carry valid and enable along the nine stages to the mixer
    logic [8:0] valid_pipe;
    logic [8:0] enable_pipe;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_pipe <= '0;
            enable_pipe <= '0;
        end else if (clear) begin
            valid_pipe <= '0;
            enable_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[7:0], phase_loaded};
            enable_pipe <= {enable_pipe[7:0], enable_active};
        end
    end

    assign carrier_valid  = valid_pipe[8];
    assign carrier_enable = enable_pipe[8];

endmodule

`default_nettype wire
