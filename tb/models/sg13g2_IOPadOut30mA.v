// ============================================================================
// sg13g2_IOPadOut30mA.v: simulation model of the kit's 30mA output pad
// ============================================================================

module sg13g2_IOPadOut30mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule
