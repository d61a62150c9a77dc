// ============================================================================
// sg13g2_IOPadVss.v: simulation model of the kit's core ground pad
// ============================================================================

module sg13g2_IOPadVss (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);

endmodule
