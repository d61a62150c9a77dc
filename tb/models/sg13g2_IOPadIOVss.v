// ============================================================================
// sg13g2_IOPadIOVss.v: simulation model of the kit's pad ground pad
// ============================================================================

module sg13g2_IOPadIOVss (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);

endmodule
