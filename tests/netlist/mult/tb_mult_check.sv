// Multiplier model against the RTL
`timescale 1ns / 1ps
`default_nettype none

module tb_mult_check;

    logic               clk = 0;
    logic signed [23:0] a = 0;
    logic signed [19:0] b = 0;

    wire signed [35:0] signed_full [2];
    wire signed [35:0] signed_by_gain [2];
    wire        [33:0] unsigned_gain [2];
    wire        [35:0] unsigned_full [2];
    wire signed [28:0] by_fraction [2];
    wire signed [25:0] packed_slopes [2];
    wire signed [43:0] split_wide [2];
    wire signed [35:0] unregistered [2];

    mult_check u_rtl (
        .clk, .a, .b,
        .signed_full(signed_full[0]), .signed_by_gain(signed_by_gain[0]), .unsigned_gain(unsigned_gain[0]),
        .unsigned_full(unsigned_full[0]), .by_fraction(by_fraction[0]), .packed_slopes(packed_slopes[0]),
        .split_wide(split_wide[0]), .unregistered(unregistered[0])
    );

    mult_check_netlist u_netlist (
        .clk, .a, .b,
        .signed_full(signed_full[1]), .signed_by_gain(signed_by_gain[1]), .unsigned_gain(unsigned_gain[1]),
        .unsigned_full(unsigned_full[1]), .by_fraction(by_fraction[1]), .packed_slopes(packed_slopes[1]),
        .split_wide(split_wide[1]), .unregistered(unregistered[1])
    );

    always #5 clk = ~clk;

    // Pick an operand, often at a corner of its range
    function automatic logic [23:0] operand();
        case ($urandom_range(0, 7))
            0: return 24'h800000;
            1: return 24'h7fffff;
            2: return 24'hffffff;
            3: return {6'($urandom), 18'h20000};
            4: return {6'($urandom), 18'h1ffff};
            default: return 24'($urandom);
        endcase
    endfunction

    // Drive the operands away from the rising edge
    always @(negedge clk) begin
        a <= operand();
        b <= 20'(operand());
    end

    // Compare every output before each rising edge
    int checked = 0;
    int mismatches = 0;

    always @(negedge clk) begin
        checked++;
        if (signed_full[0] !== signed_full[1] || signed_by_gain[0] !== signed_by_gain[1] ||
            unsigned_gain[0] !== unsigned_gain[1] || unsigned_full[0] !== unsigned_full[1] ||
            by_fraction[0] !== by_fraction[1] || packed_slopes[0] !== packed_slopes[1] ||
            split_wide[0] !== split_wide[1] || unregistered[0] !== unregistered[1]) begin
            mismatches++;
            if (mismatches <= 5)
                $display("mismatch at %0t ns: a %h b %h signed %h/%h by gain %h/%h unsigned gain %h/%h unsigned %h/%h fraction %h/%h packed %h/%h wide %h/%h unregistered %h/%h",
                         $time, u_rtl.a_held, u_rtl.b_held, signed_full[0], signed_full[1],
                         signed_by_gain[0], signed_by_gain[1], unsigned_gain[0], unsigned_gain[1],
                         unsigned_full[0], unsigned_full[1], by_fraction[0], by_fraction[1],
                         packed_slopes[0], packed_slopes[1], split_wide[0], split_wide[1],
                         unregistered[0], unregistered[1]);
        end
    end

    initial begin
        $display("mult: comparing the MULT18X18D model against the RTL");
        #500000;
        if (mismatches == 0 && checked > 40000) begin
            $display("pass  MULT18X18D model equals the RTL on %0d cycles", checked);
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL  MULT18X18D model differs from the RTL on %0d of %0d cycles", mismatches, checked);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule

`default_nettype wire
