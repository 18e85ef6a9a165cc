// ============================================================================
// channel_pkg.sv - partition parameters
// ============================================================================

package channel_pkg;

    // correlator lanes per root, 2 to 4
    localparam int LANES = 2;

    // search timeline, decimated samples
    localparam int HISTORY    = 9728;
    localparam int HALF_FRAME = 9600;
    localparam int TAPS       = 128;

    // full-rate samples
    localparam int HALF_FRAME_FULL = 153600;
    localparam int ORIGIN_FULL     = 155628;
    localparam int LAG_FULL        = 2048;
    localparam int PREFIX_FULL     = 144;

endpackage
