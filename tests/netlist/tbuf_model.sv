// Yosys tristate cell for the netlist run
`default_nettype none

module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule

`default_nettype wire
