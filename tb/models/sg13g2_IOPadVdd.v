// ============================================================================
// sg13g2_IOPadVdd.v: simulation model of the kit's core supply pad
// ============================================================================

module sg13g2_IOPadVdd (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);

endmodule
