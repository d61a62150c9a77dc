// ============================================================================
// sg13g2_IOPadIn.v: simulation model of the kit's input pad
// ============================================================================

// The kit's model declares pad as inout, which Verilator refuses on a chip
// input port, so the pad is an input here
module sg13g2_IOPadIn (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule
