// Router definitions

package rtr_pkg;

  // sizes
  localparam int NUM_PORTS = 7;
  localparam int FLIT_BITS = 128;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int MAX_LENGTH = 5;
  localparam int COUNTER_BITS = 16;

  // port numbers, shared by inputs and outputs
  localparam int PORT_XP = 0;
  localparam int PORT_XM = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YM = 3;
  localparam int PORT_ZP = 4;
  localparam int PORT_ZM = 5;
  localparam int PORT_LOCAL = 6;

  // head flit fields
  localparam int DEST_X_LSB = 0;
  localparam int DEST_Y_LSB = 4;
  localparam int DEST_Z_LSB = 8;
  localparam int LENGTH_LSB = 12;

  // node configuration, as copied into the core
  typedef struct packed {
    logic [3:0] node_x;
    logic [3:0] node_y;
    logic [3:0] node_z;
    logic [4:0] size_x;
    logic [4:0] size_y;
    logic [4:0] size_z;
    logic [3:0] dateline_x;
    logic [3:0] dateline_y;
    logic [3:0] dateline_z;
  } node_config_t;

  // downstream buffer limits of one output
  typedef struct packed {
    logic [6:0] total;
    logic [4:0] reserved;
  } credit_limit_t;

  // route record of a stored packet
  typedef struct packed {
    logic [2:0] output_port;
    logic       output_class;
    logic [2:0] length;
  } route_record_t;

  // reset values
  // Write the defaults as concatenations in field order, because Icarus reads no named patterns.
  localparam node_config_t CONFIG_DEFAULT = {
    4'd0, 4'd0, 4'd0,
    5'd8, 5'd8, 5'd16,
    4'd7, 4'd7, 4'd15
  };
  localparam credit_limit_t LIMIT_DEFAULT = {7'd64, 5'd5};

  // first VC of class 1
  function automatic int class_one_first(input int num_vcs);
    return (num_vcs + 1) / 2;
  endfunction

endpackage
