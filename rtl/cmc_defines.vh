// ============================================================================
// cmc_defines.vh: sizes shared by the band and the spine
// ============================================================================

`ifndef CMC_DEFINES_VH
`define CMC_DEFINES_VH

// Channels per band, set after the first synthesis
`define CMC_CHANNELS 6

`endif
