// Station register block
`default_nettype none

module station_regs (
    input  wire         clk_bb,
    input  wire         rst_bb,

    // Register target, offsets within the station block
    input  wire         bbr_req,
    input  wire         bbr_we,
    input  wire  [7:0]  bbr_addr,
    input  wire  [31:0] bbr_wdata,
    output logic        bbr_ack,
    output logic [31:0] bbr_rdata,
    output logic        bbr_err,

    // FM composite and modulator
    output logic [1:0]  fm_preemphasis,
    output logic        fm_mono,
    output logic [15:0] fm_deviation,
    output logic [15:0] fm_pilot_level,
    output logic [15:0] fm_rds_level,
    output logic [16:0] fm_carrier_amplitude,
    output logic [15:0] fm_aux_level,
    output logic [31:0] fm_aux_freq,
    input  wire  [5:0]  fm_rds_fifo_level,
    input  wire  [15:0] fm_rds_underrun_count,

    // Combiner
    output logic        comb_loop_enable,
    output logic        comb_crest_enable,
    output logic [16:0] comb_analog_gain,
    output logic [16:0] comb_digital_gain,
    output logic [16:0] comb_sideband_target,
    output logic [15:0] comb_crest_threshold,
    input  wire  [16:0] comb_gain_current,
    input  wire  [12:0] comb_clip_count,
    input  wire  [1:0]  comb_loop_status,

    // Upconverter
    output logic [31:0] upc_freq,
    output logic        upc_enable,
    input  wire  [3:0]  upc_status,
    input  wire  [31:0] upc_clip_count
);

    // Read values
    logic [31:0] read_value;
    logic        mapped;
    logic        writable;

    always_comb begin
        read_value = '0;
        mapped = 1'b1;
        writable = 1'b1;
        case (bbr_addr)
            8'h40: read_value = {29'd0, fm_mono, fm_preemphasis};
            8'h44: read_value = {16'd0, fm_deviation};
            8'h48: read_value = {16'd0, fm_pilot_level};
            8'h4C: read_value = {16'd0, fm_rds_level};
            8'h50: read_value = {15'd0, fm_carrier_amplitude};
            8'h54: begin
                read_value = {fm_rds_underrun_count, 10'd0, fm_rds_fifo_level};
                writable = 1'b0;
            end
            8'h58: read_value = {16'd0, fm_aux_level};
            8'h5C: read_value = fm_aux_freq;
            8'h80: read_value = {30'd0, comb_crest_enable, comb_loop_enable};
            8'h84: read_value = {15'd0, comb_analog_gain};
            8'h88: read_value = {15'd0, comb_digital_gain};
            8'h8C: read_value = {15'd0, comb_sideband_target};
            8'h90: read_value = {16'd0, comb_crest_threshold};
            8'h94: begin
                read_value = {15'd0, comb_gain_current};
                writable = 1'b0;
            end
            8'h98: begin
                read_value = {14'd0, comb_loop_status, 3'd0, comb_clip_count};
                writable = 1'b0;
            end
            8'hC0: read_value = upc_freq;
            8'hC4: read_value = {31'd0, upc_enable};
            8'hC8: begin
                read_value = {28'd0, upc_status};
                writable = 1'b0;
            end
            8'hCC: begin
                read_value = upc_clip_count;
                writable = 1'b0;
            end
            default: begin
                mapped = 1'b0;
                writable = 1'b0;
            end
        endcase
    end

    // Clamp the subcarrier fields on write, so reads return the clamped value
    logic [15:0] aux_level_clamped;
    logic [31:0] aux_freq_clamped;

    always_comb begin
        aux_level_clamped = (bbr_wdata[15:0] > 16'h1000) ? 16'h1000 : bbr_wdata[15:0];
        if (bbr_wdata < 32'h40000000)
            aux_freq_clamped = 32'h40000000;
        else if (bbr_wdata > 32'h6AAAAAAA)
            aux_freq_clamped = 32'h6AAAAAAA;
        else
            aux_freq_clamped = bbr_wdata;
    end

    // Answer one cycle after the request
    wire selected = bbr_req && !bbr_ack;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            bbr_ack <= 1'b0;
            bbr_rdata <= '0;
            bbr_err <= 1'b0;
        end else begin
            bbr_ack <= selected;
            bbr_rdata <= '0;
            bbr_err <= 1'b0;
            if (selected && bbr_we) begin
                bbr_err <= !writable;
            end else if (selected) begin
                bbr_rdata <= mapped ? read_value : 32'd0;
                bbr_err <= !mapped;
            end
        end
    end

    // Keep the settings through rst_bb
    // These flops take their reset values from the bitstream only, and only a
    // bus write enables them, so a station restarts on the host's settings
    // even when clk_sys and the write-back are down.
    initial begin
        fm_preemphasis = 2'd0;
        fm_mono = 1'b0;
        fm_deviation = 16'h8B33;
        fm_pilot_level = 16'h0E66;
        fm_rds_level = 16'h0666;
        fm_carrier_amplitude = 17'h10000;
        fm_aux_level = 16'h0000;
        fm_aux_freq = 32'h47777777;
        comb_loop_enable = 1'b1;
        comb_crest_enable = 1'b1;
        comb_analog_gain = 17'h10000;
        comb_digital_gain = 17'h10000;
        comb_sideband_target = 17'h0051F;
        comb_crest_threshold = 16'hB333;
        upc_freq = '0;
        upc_enable = 1'b0;
    end

    always_ff @(posedge clk_bb) begin
        if (selected && bbr_we) begin
            case (bbr_addr)
                8'h40: {fm_mono, fm_preemphasis} <= bbr_wdata[2:0];
                8'h44: fm_deviation <= bbr_wdata[15:0];
                8'h48: fm_pilot_level <= bbr_wdata[15:0];
                8'h4C: fm_rds_level <= bbr_wdata[15:0];
                8'h50: fm_carrier_amplitude <= bbr_wdata[16:0];
                8'h58: fm_aux_level <= aux_level_clamped;
                8'h5C: fm_aux_freq <= aux_freq_clamped;
                8'h80: {comb_crest_enable, comb_loop_enable} <= bbr_wdata[1:0];
                8'h84: comb_analog_gain <= bbr_wdata[16:0];
                8'h88: comb_digital_gain <= bbr_wdata[16:0];
                8'h8C: comb_sideband_target <= bbr_wdata[16:0];
                8'h90: comb_crest_threshold <= bbr_wdata[15:0];
                8'hC0: upc_freq <= bbr_wdata;
                8'hC4: upc_enable <= bbr_wdata[0];
                default: ;
            endcase
        end
    end

endmodule

`default_nettype wire
