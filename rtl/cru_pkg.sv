package cru_pkg;

  // Sizes
  localparam int WORD_BITS = 64;
  localparam int CLASSES = 64;
  localparam int LINKS = 6;
  localparam int SOURCES = 7;
  localparam int LOCAL_SOURCE = 6;
  localparam int MAX_DATA_WORDS = 32;
  localparam int UP_DEPTH = 128;
  localparam int DOWN_DEPTH = 53;
  localparam int STREAM_DEPTH = 128;
  localparam int ROUTE_BITS = 28;
  localparam int NODE_STAGES = 3;

  // Header word fields
  localparam int HDR_CLASS_LSB = 0;
  localparam int HDR_OP_LSB = 8;
  localparam int HDR_TYPE_LSB = 12;
  localparam int HDR_LENGTH_LSB = 16;
  localparam int HDR_ERROR_BIT = 24;

  // Operations
  localparam logic [2:0] OP_SUM = 3'd0;
  localparam logic [2:0] OP_MIN = 3'd1;
  localparam logic [2:0] OP_MAX = 3'd2;
  localparam logic [2:0] OP_AND = 3'd3;
  localparam logic [2:0] OP_OR = 3'd4;
  localparam logic [2:0] OP_XOR = 3'd5;

  // Operand types
  localparam logic [1:0] TYPE_UINT = 2'd0;
  localparam logic [1:0] TYPE_SINT = 2'd1;
  localparam logic [1:0] TYPE_FP64 = 2'd2;

  localparam logic [63:0] FP64_QNAN = 64'h7FF8_0000_0000_0000;

  // Route word fields
  localparam int ROUTE_CONTRIB_LSB = 0;
  localparam int ROUTE_PARENT_LSB = 7;
  localparam int ROUTE_ROOT_BIT = 10;
  localparam int ROUTE_DOWN_LSB = 11;
  localparam int ROUTE_VALID_BIT = 18;

  typedef struct packed {
    logic [5:0] cls;
    logic [2:0] op;
    logic [1:0] kind;
    logic [5:0] length;
    logic error;
  } header_t;

  function automatic header_t header_fields(input logic [63:0] word);
    header_t fields;
    fields.cls = word[HDR_CLASS_LSB +: 6];
    fields.op = word[HDR_OP_LSB +: 3];
    fields.kind = word[HDR_TYPE_LSB +: 2];
    fields.error = word[HDR_ERROR_BIT];
    // lengths 33 to 63 are never sent and count as 32
    if (word[HDR_LENGTH_LSB +: 6] > 6'd32) begin
      fields.length = 6'd32;
    end else begin
      fields.length = word[HDR_LENGTH_LSB +: 6];
    end
    return fields;
  endfunction

  function automatic logic header_malformed(input logic [63:0] word);
    logic bad_op;
    logic bad_type;
    logic bad_length;
    bad_op = word[HDR_OP_LSB +: 3] > OP_XOR;
    bad_type = word[HDR_TYPE_LSB +: 2] == 2'd3;
    bad_length = word[HDR_LENGTH_LSB +: 6] > 6'd32;
    return bad_op | bad_type | bad_length;
  endfunction

  function automatic logic [63:0] header_word(input header_t fields);
    logic [63:0] word;
    word = '0;
    word[HDR_CLASS_LSB +: 6] = fields.cls;
    word[HDR_OP_LSB +: 3] = fields.op;
    word[HDR_TYPE_LSB +: 2] = fields.kind;
    word[HDR_LENGTH_LSB +: 6] = fields.length;
    word[HDR_ERROR_BIT] = fields.error;
    return word;
  endfunction

  typedef struct packed {
    logic valid;
    logic [6:0] down;
    logic root;
    logic [2:0] parent;
    logic [6:0] contrib;
  } route_t;

  function automatic route_t route_fields(input logic [27:0] word);
    route_t fields;
    fields.contrib = word[ROUTE_CONTRIB_LSB +: 7];
    fields.parent = word[ROUTE_PARENT_LSB +: 3];
    fields.root = word[ROUTE_ROOT_BIT];
    fields.down = word[ROUTE_DOWN_LSB +: 7];
    fields.valid = word[ROUTE_VALID_BIT];
    return fields;
  endfunction

  // Value that leaves an operation's other operand unchanged
  function automatic logic [63:0] identity(input logic [2:0] op, input logic [1:0] kind);
    logic [63:0] value;
    value = '0;
    case (op)
      OP_SUM: value = (kind == TYPE_FP64) ? 64'h8000_0000_0000_0000 : 64'h0;
      OP_MIN: begin
        if (kind == TYPE_FP64) value = 64'h7FF0_0000_0000_0000;
        else if (kind == TYPE_SINT) value = 64'h7FFF_FFFF_FFFF_FFFF;
        else value = 64'hFFFF_FFFF_FFFF_FFFF;
      end
      OP_MAX: begin
        if (kind == TYPE_FP64) value = 64'hFFF0_0000_0000_0000;
        else if (kind == TYPE_SINT) value = 64'h8000_0000_0000_0000;
        else value = 64'h0;
      end
      OP_AND: value = 64'hFFFF_FFFF_FFFF_FFFF;
      default: value = 64'h0;
    endcase
    return value;
  endfunction

  // Levels of the combine tree: leaves are paired in port order, level by level
  function automatic int tree_levels(input int leaves);
    int levels;
    int width;
    levels = 0;
    width = leaves;
    while (width > 1) begin
      width = (width + 1) / 2;
      levels = levels + 1;
    end
    return levels;
  endfunction

endpackage
