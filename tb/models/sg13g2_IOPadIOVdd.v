// ============================================================================
// sg13g2_IOPadIOVdd.v: simulation model of the kit's pad supply pad
// ============================================================================

module sg13g2_IOPadIOVdd (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);

endmodule
