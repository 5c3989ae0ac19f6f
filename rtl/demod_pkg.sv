// Spikenard-DEMOD package

package demod_pkg;

  // Equalizer size
  localparam int EQ_TAPS = 8;
  localparam int SUBFILTERS = EQ_TAPS / 4;

  // Carriers
  localparam int CARRIERS = 4;

  // Unique word, bit 31 - i for pilot i
  localparam logic [31:0] UNIQUE_WORD_I = 32'h1ACF_FC1D;
  localparam logic [31:0] UNIQUE_WORD_Q = 32'h5B7A_3C4E;

  // Pilot field length
  localparam int PILOT_SYMBOLS = 32;

endpackage
