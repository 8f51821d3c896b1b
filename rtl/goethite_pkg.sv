// Goethite-EYE shared constants
package goethite_pkg;

  // Command states
  typedef enum logic [2:0] {
    STATE_IDLE      = 3'd0,
    STATE_CLEARING  = 3'd1,
    STATE_ACQUIRING = 3'd2,
    STATE_STOPPING  = 3'd3,
    STATE_FROZEN    = 3'd4,
    STATE_DRAINING  = 3'd5
  } state_t;

  // Command bits
  localparam int COMMAND_CLEAR = 0;
  localparam int COMMAND_START = 1;
  localparam int COMMAND_STOP  = 2;
  localparam int COMMAND_DRAIN = 3;

  // Event bits
  localparam int EVENT_REFUSED    = 0;
  localparam int EVENT_SATURATED  = 1;
  localparam int EVENT_ROW_FULL   = 2;
  localparam int EVENT_ABORTED    = 3;
  localparam int EVENT_STOP_DONE  = 4;
  localparam int EVENT_DRAIN_DONE = 5;
  localparam int EVENT_CLEAR_DONE = 6;
  localparam int EVENT_FULL_STOP  = 7;
  localparam int EVENT_COUNT      = 8;

  // Status fields
  localparam int STATUS_CLEARED     = 3;
  localparam int STATUS_DIFFER      = 4;
  localparam int STATUS_HELD        = 5;
  localparam int STATUS_STREAM_BUSY = 6;
  localparam int STATUS_WIDTH       = 7;

  // Register word addresses (byte address / 4)
  localparam logic [5:0] REGISTER_ID         = 6'h00;
  localparam logic [5:0] REGISTER_COMMAND    = 6'h01;
  localparam logic [5:0] REGISTER_STATUS     = 6'h02;
  localparam logic [5:0] REGISTER_EVENTS     = 6'h03;
  localparam logic [5:0] REGISTER_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REGISTER_BINNING    = 6'h05;
  localparam logic [5:0] REGISTER_WINDOW     = 6'h06;
  localparam logic [5:0] REGISTER_STOP_INDEX = 6'h07;
  localparam logic [5:0] REGISTER_UI_COUNT   = 6'h08;
  localparam logic [5:0] REGISTER_CONTROL    = 6'h09;

  // Clock regions
  localparam int REGION_FRONT_WEST = 0;
  localparam int REGION_FRONT_EAST = 1;
  localparam int REGION_BANK       = 2;
  localparam int REGION_MEAN       = 6;
  localparam int REGION_READOUT    = 7;
  localparam int REGION_COUNT      = 8;

endpackage
