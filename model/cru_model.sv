// Reference model of the results at the CRU's ports, bit-exact to the tree order
package cru_model;

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] POSITIVE_INFINITY = 64'h7FF0_0000_0000_0000;
  localparam logic [63:0] NEGATIVE_INFINITY = 64'hFFF0_0000_0000_0000;
  localparam logic [63:0] NEGATIVE_ZERO = 64'h8000_0000_0000_0000;
  localparam int MAX_LENGTH = 32;

  // Operations
  localparam int OP_SUM = 0;
  localparam int OP_MIN = 1;
  localparam int OP_MAX = 2;
  localparam int OP_AND = 3;
  localparam int OP_OR = 4;
  localparam int OP_XOR = 5;

  // Operand types
  localparam int TYPE_UNSIGNED = 0;
  localparam int TYPE_SIGNED = 1;
  localparam int TYPE_FP64 = 2;

  // Sources in port order
  localparam int LOCAL_SOURCE = 6;
  localparam int SOURCES = 7;

  // A packet as seen on a link: header first, one error bit per word
  class cru_packet;
    logic [63:0] words[$];
    bit err[$];

    function void add(logic [63:0] word, bit error = 1'b0);
      words.push_back(word);
      err.push_back(error);
    endfunction

    function cru_packet copy();
      cru_packet other;
      other = new();
      other.words = words;
      other.err = err;
      return other;
    endfunction

    function int size();
      return words.size();
    endfunction
  endclass

  // Header fields
  function automatic logic [63:0] make_header(int cls, int op, int kind, int length, bit error = 1'b0);
    logic [63:0] word;
    word = '0;
    word[5:0] = cls[5:0];
    word[10:8] = op[2:0];
    word[13:12] = kind[1:0];
    word[21:16] = length[5:0];
    word[24] = error;
    return word;
  endfunction

  function automatic int header_class(logic [63:0] word);
    return int'(word[5:0]);
  endfunction

  function automatic int header_op(logic [63:0] word);
    return int'(word[10:8]);
  endfunction

  function automatic int header_type(logic [63:0] word);
    return int'(word[13:12]);
  endfunction

  function automatic int header_length_field(logic [63:0] word);
    return int'(word[21:16]);
  endfunction

  function automatic int header_length(logic [63:0] word);
    int length;
    length = int'(word[21:16]);
    return (length > MAX_LENGTH) ? MAX_LENGTH : length;
  endfunction

  function automatic bit header_error(logic [63:0] word);
    return word[24];
  endfunction

  function automatic bit header_reserved(logic [63:0] word);
    return header_op(word) > OP_XOR || header_type(word) == 3;
  endfunction

  // Route word
  function automatic logic [27:0] make_route(bit [6:0] contributors, int parent, bit root, bit [6:0] down, bit valid = 1'b1);
    logic [27:0] word;
    word = '0;
    word[6:0] = contributors;
    word[9:7] = parent[2:0];
    word[10] = root;
    word[17:11] = down;
    word[18] = valid;
    return word;
  endfunction

  function automatic bit [6:0] route_contributors(logic [27:0] route);
    return route[6:0];
  endfunction

  function automatic int route_parent(logic [27:0] route);
    return int'(route[9:7]);
  endfunction

  function automatic bit route_root(logic [27:0] route);
    return route[10];
  endfunction

  function automatic bit [6:0] route_down(logic [27:0] route);
    return route[17:11];
  endfunction

  function automatic bit route_valid(logic [27:0] route);
    return route[18];
  endfunction

  // FP64 rules
  function automatic bit is_nan(logic [63:0] value);
    return value[62:52] == 11'h7FF && value[51:0] != 52'h0;
  endfunction

  function automatic logic [63:0] fp64_sum(logic [63:0] a, logic [63:0] b);
    real sum;
    logic [63:0] bits;
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    sum = $bitstoreal(a) + $bitstoreal(b);
    bits = $realtobits(sum);
    // infinities of opposite signs
    if (is_nan(bits)) begin
      return CANONICAL_NAN;
    end
    return bits;
  endfunction

  // Key that orders FP64 values as integers, with -0 below +0
  function automatic logic [63:0] fp64_order(logic [63:0] value);
    return value[63] ? ~value : (value | 64'h8000_0000_0000_0000);
  endfunction

  function automatic logic [63:0] fp64_min(logic [63:0] a, logic [63:0] b);
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    return (fp64_order(b) < fp64_order(a)) ? b : a;
  endfunction

  function automatic logic [63:0] fp64_max(logic [63:0] a, logic [63:0] b);
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    return (fp64_order(b) > fp64_order(a)) ? b : a;
  endfunction

  // Identity of each operation, held by leaves without a contributor
  function automatic logic [63:0] identity(int op, int kind);
    case (op)
      OP_SUM: return (kind == TYPE_FP64) ? NEGATIVE_ZERO : 64'h0;
      OP_MIN: begin
        if (kind == TYPE_FP64) return POSITIVE_INFINITY;
        if (kind == TYPE_SIGNED) return 64'h7FFF_FFFF_FFFF_FFFF;
        return 64'hFFFF_FFFF_FFFF_FFFF;
      end
      OP_MAX: begin
        if (kind == TYPE_FP64) return NEGATIVE_INFINITY;
        if (kind == TYPE_SIGNED) return 64'h8000_0000_0000_0000;
        return 64'h0;
      end
      OP_AND: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return 64'h0;
    endcase
  endfunction

  // One node of the combine tree
  function automatic logic [63:0] combine(int op, int kind, logic [63:0] a, logic [63:0] b);
    case (op)
      OP_SUM: return (kind == TYPE_FP64) ? fp64_sum(a, b) : a + b;
      OP_MIN: begin
        if (kind == TYPE_FP64) return fp64_min(a, b);
        if (kind == TYPE_SIGNED) return ($signed(b) < $signed(a)) ? b : a;
        return (b < a) ? b : a;
      end
      OP_MAX: begin
        if (kind == TYPE_FP64) return fp64_max(a, b);
        if (kind == TYPE_SIGNED) return ($signed(b) > $signed(a)) ? b : a;
        return (b > a) ? b : a;
      end
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      default: return 64'h0;
    endcase
  endfunction

  // One pass: values on leaves 0 onwards, identities on the rest, then
  // pairs (0,1), (2,3), (4,5) at every level, an odd value passing up
  function automatic logic [63:0] tree_pass(int op, int kind, int leaves, logic [63:0] values[$]);
    logic [63:0] level[$];
    logic [63:0] next[$];
    level = values;
    while (level.size() < leaves) begin
      level.push_back(identity(op, kind));
    end
    while (level.size() > 1) begin
      next.delete();
      for (int i = 0; i < level.size(); i += 2) begin
        if (i + 1 < level.size()) begin
          next.push_back(combine(op, kind, level[i], level[i + 1]));
        end else begin
          next.push_back(level[i]);
        end
      end
      level = next;
    end
    return level[0];
  endfunction

  // A word of a class, with the second pass when contributors exceed leaves
  function automatic logic [63:0] reduce_word(int op, int kind, int leaves, logic [63:0] values[$]);
    logic [63:0] first[$];
    logic [63:0] second[$];
    if (values.size() <= leaves) begin
      return tree_pass(op, kind, leaves, values);
    end
    for (int i = 0; i < leaves; i++) begin
      first.push_back(values[i]);
    end
    second.push_back(tree_pass(op, kind, leaves, first));
    for (int i = leaves; i < values.size(); i++) begin
      second.push_back(values[i]);
    end
    return tree_pass(op, kind, leaves, second);
  endfunction

  // Result packet of one set of contributions, given in port order. The
  // malformed flag tells whether COUNT_MISMATCH counts the set.
  function automatic cru_packet reduce(cru_packet parts[$], int leaves, output bit malformed);
    cru_packet result;
    logic [63:0] first;
    logic [63:0] values[$];
    bit differ;
    bit reserved;
    bit too_long;
    bit error;
    bit header_err;
    bit word_err;
    int length;

    first = parts[0].words[0];
    differ = 1'b0;
    reserved = 1'b0;
    too_long = 1'b0;
    error = 1'b0;
    header_err = 1'b0;
    foreach (parts[i]) begin
      logic [63:0] word;
      word = parts[i].words[0];
      if (header_op(word) != header_op(first) || header_type(word) != header_type(first)
          || header_length(word) != header_length(first)) begin
        differ = 1'b1;
      end
      reserved |= header_reserved(word);
      too_long |= header_length_field(word) > MAX_LENGTH;
      error |= header_error(word);
      header_err |= parts[i].err[0];
    end
    malformed = differ | reserved | too_long;

    result = new();
    if (differ || reserved) begin
      result.add(make_header(header_class(first), header_op(first), header_type(first), 0, 1'b1), header_err);
      return result;
    end

    length = header_length(first);
    result.add(make_header(header_class(first), header_op(first), header_type(first), length, error | too_long),
               header_err);
    for (int k = 1; k <= length; k++) begin
      values.delete();
      word_err = 1'b0;
      foreach (parts[i]) begin
        values.push_back(parts[i].words[k]);
        word_err |= parts[i].err[k];
      end
      result.add(reduce_word(header_op(first), header_type(first), leaves, values), word_err);
    end
    return result;
  endfunction

  // A packet that a restart cut after its first `received` words, as the
  // receiving port closes it: the missing data words are zeros with the
  // error bit set, so the packet keeps its announced length
  function automatic cru_packet close_packet(cru_packet part, int received);
    cru_packet closed;
    closed = new();
    for (int k = 0; k < received && k < part.size(); k++) begin
      closed.add(part.words[k], part.err[k]);
    end
    for (int k = received; k <= header_length(part.words[0]); k++) begin
      closed.add(64'h0, 1'b1);
    end
    return closed;
  endfunction

  // A down packet as the child links receive it
  function automatic cru_packet down_view(cru_packet packet);
    cru_packet view;
    view = packet.copy();
    if (header_length_field(view.words[0]) > MAX_LENGTH) begin
      view.words[0][21:16] = 6'(MAX_LENGTH);
      view.words[0][24] = 1'b1;
    end
    while (view.words.size() > header_length(view.words[0]) + 1) begin
      void'(view.words.pop_back());
      void'(view.err.pop_back());
    end
    return view;
  endfunction

  // A packet as the cores receive it: error bits fold into the header flag
  function automatic cru_packet eject_view(cru_packet packet);
    cru_packet view;
    bit error;
    view = packet.copy();
    error = 1'b0;
    foreach (view.err[i]) begin
      error |= view.err[i];
      view.err[i] = 1'b0;
    end
    view.words[0][24] = view.words[0][24] | error;
    return view;
  endfunction

  // Packets that the injection port delivers to the tree from the words
  // transferred on the stream, with their tlast bits
  function automatic void inject_view(logic [63:0] words[$], bit lasts[$], ref cru_packet delivered[$]);
    cru_packet packet;
    bit dropping;
    dropping = 1'b0;
    packet = null;
    foreach (words[i]) begin
      if (dropping) begin
        if (lasts[i]) begin
          dropping = 1'b0;
        end
        continue;
      end
      if (packet == null) begin
        packet = new();
      end
      packet.add(words[i]);
      if (lasts[i] || packet.size() == MAX_LENGTH + 1) begin
        if (!lasts[i]) begin
          dropping = 1'b1;
        end
        if (packet.size() - 1 != header_length_field(packet.words[0]) || dropping) begin
          packet.words[0][21:16] = 6'(packet.size() - 1);
          packet.words[0][24] = 1'b1;
        end
        delivered.push_back(packet);
        packet = null;
      end
    end
  endfunction

endpackage
