package fsc_bundle_pkg;

  // modifiers, swizzles and operations, carried from decode to the swizzle stage
  typedef struct packed {
    logic [2:0][7:0] swizzle;
    logic [2:0]      negate;
    logic [2:0]      absolute;
    logic [3:0]      vop;
    logic [3:0]      sop;
    logic            round;
    logic [2:0][3:0] scalar_select;
  } execute_fields_t;

  typedef struct packed {
    logic            write;
    logic [3:0]      mask;
    logic [6:0]      address;
  } vector_fields_t;

  typedef struct packed {
    logic            write;
    logic [1:0]      component;
    logic [6:0]      address;
  } scalar_fields_t;

  typedef struct packed {
    logic            emit;
    logic [6:0]      address;
    logic            zero;
    logic [7:0]      immediate;
    logic [6:0]      tdst_address;
    logic            tdst_ok;
  } send_fields_t;

endpackage
