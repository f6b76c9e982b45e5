package dfc_model_pkg;

  localparam int TILES = 8;
  localparam int CONTEXTS = 24;
  localparam int TEMPLATES = 16;
  localparam int SLOTS = 4;

  typedef struct packed {
    logic [5:0]  cluster;
    logic [2:0]  pe;
    logic [4:0]  tag;
    logic [1:0]  slot;
    logic [31:0] value;
  } token_t;

  typedef struct packed {
    logic       reserved;
    logic [4:0] remote_tag;
    logic       tag_override;
    logic [5:0] remote_cluster;
    logic [2:0] remote_pe;
    logic [1:0] remote_slot;
    logic       remote_enable;
    logic [1:0] local_slot;
    logic       local_enable;
    logic       keep_b;
    logic [1:0] src_b;
    logic       keep_a;
    logic [1:0] src_a;
    logic [3:0] opcode;
  } template_t;

  typedef enum logic [3:0] {
    OP_ADD  = 4'd0,
    OP_SUB  = 4'd1,
    OP_SLT  = 4'd2,
    OP_SLTU = 4'd3,
    OP_MIN  = 4'd4,
    OP_MAX  = 4'd5,
    OP_MINU = 4'd6,
    OP_MAXU = 4'd7,
    OP_AND  = 4'd8,
    OP_OR   = 4'd9,
    OP_XOR  = 4'd10,
    OP_SLL  = 4'd11,
    OP_SRL  = 4'd12,
    OP_SRA  = 4'd13,
    OP_SEQ  = 4'd14,
    OP_PASS = 4'd15
  } opcode_t;

  localparam int INIT_SUB = 16;

  function automatic logic [31:0] alu(logic [3:0] opcode, logic [31:0] a, logic [31:0] b);
    case (opcode)
      OP_ADD:  return a + b;
      OP_SUB:  return a - b;
      OP_SLT:  return ($signed(a) < $signed(b)) ? 32'd1 : 32'd0;
      OP_SLTU: return (a < b) ? 32'd1 : 32'd0;
      OP_MIN:  return ($signed(a) < $signed(b)) ? a : b;
      OP_MAX:  return ($signed(a) > $signed(b)) ? a : b;
      OP_MINU: return (a < b) ? a : b;
      OP_MAXU: return (a > b) ? a : b;
      OP_AND:  return a & b;
      OP_OR:   return a | b;
      OP_XOR:  return a ^ b;
      OP_SLL:  return a << b[4:0];
      OP_SRL:  return a >> b[4:0];
      OP_SRA:  return $unsigned($signed(a) >>> b[4:0]);
      OP_SEQ:  return (a == b) ? 32'd1 : 32'd0;
      default: return a;
    endcase
  endfunction

  function automatic bit is_config(token_t token);
    return token.tag[4:3] == 2'b11;
  endfunction

  function automatic token_t data_token(int cluster, int pe, int tag, int slot, logic [31:0] value);
    token_t token;
    token.cluster = cluster[5:0];
    token.pe = pe[2:0];
    token.tag = tag[4:0];
    token.slot = slot[1:0];
    token.value = value;
    return token;
  endfunction

  function automatic token_t config_packet(int pe, int sub, logic [31:0] value, int cluster = 0);
    token_t token;
    token.cluster = cluster[5:0];
    token.pe = pe[2:0];
    token.tag = {2'b11, sub[4:2]};
    token.slot = sub[1:0];
    token.value = value;
    return token;
  endfunction

  function automatic token_t template_packet(int pe, int index, template_t word);
    return config_packet(pe, index & 15, word);
  endfunction

  // bits outside 11:8 and 4:0 carry filler, which the tile must ignore
  function automatic token_t init_packet(int pe, int context_index, int pointer, logic [31:0] filler = 0);
    logic [31:0] word;
    word = filler & 32'hFFFF_F0E0;
    word[4:0] = context_index[4:0];
    word[11:8] = pointer[3:0];
    return config_packet(pe, INIT_SUB, word);
  endfunction

  function automatic template_t make_template(logic [3:0] opcode,
                                              int src_a, bit keep_a, int src_b, bit keep_b,
                                              bit local_enable, int local_slot,
                                              bit remote_enable, int remote_cluster, int remote_pe,
                                              int remote_slot, bit tag_override = 0, int remote_tag = 0);
    template_t word;
    word = '0;
    word.opcode = opcode;
    word.src_a = src_a[1:0];
    word.keep_a = keep_a;
    word.src_b = src_b[1:0];
    word.keep_b = keep_b;
    word.local_enable = local_enable;
    word.local_slot = local_slot[1:0];
    word.remote_enable = remote_enable;
    word.remote_cluster = remote_cluster[5:0];
    word.remote_pe = remote_pe[2:0];
    word.remote_slot = remote_slot[1:0];
    word.tag_override = tag_override;
    word.remote_tag = remote_tag[4:0];
    return word;
  endfunction

  function automatic string token_text(token_t token);
    return $sformatf("{cl %0d pe %0d tag %0d slot %0d value %08h}",
                     token.cluster, token.pe, token.tag, token.slot, token.value);
  endfunction

  // contexts fire as soon as their operands are present, in no particular cycle. values
  // match the RTL when every consumed slot has one producer and each token is consumed
  // before the next one for that slot arrives.
  class cluster_model;
    int cluster_id;
    int contexts;
    template_t templates[TILES][TEMPLATES];
    logic [3:0] pointer[TILES][CONTEXTS];
    bit active[TILES][CONTEXTS];
    bit [SLOTS-1:0] presence[TILES][CONTEXTS];
    logic [31:0] frame[TILES][CONTEXTS][SLOTS];
    token_t link_out[2][$];
    int dropped;
    longint issued[TILES];
    int scan_start[TILES][2];
    bit send_turn[TILES];

    function new(int cluster_id, int contexts = CONTEXTS);
      this.cluster_id = cluster_id;
      this.contexts = contexts;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < TILES; p++) begin
        issued[p] = 0;
        scan_start[p] = '{0, 0};
        send_turn[p] = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          active[p][c] = 0;
          presence[p][c] = '0;
          pointer[p][c] = '0;
        end
      end
      link_out[0].delete();
      link_out[1].delete();
      dropped = 0;
    endfunction

    function void link_input(token_t token);
      int sub;
      template_t word;
      if (!is_config(token)) begin
        deliver(token.pe, token.tag, token.slot, token.value);
        return;
      end
      sub = {token.tag[2:0], token.slot};
      word = token.value;
      if (sub < TEMPLATES) begin
        if (word.tag_override && word.remote_tag >= 24)
          dropped++;
        else
          templates[token.pe][sub] = word;
      end else if (sub == INIT_SUB) begin
        initialize(token.pe, token.value);
      end else begin
        dropped++;
      end
    endfunction

    function void initialize(int p, logic [31:0] word);
      int c;
      c = word[4:0];
      if (c >= contexts) begin
        dropped++;
        return;
      end
      active[p][c] = 1;
      pointer[p][c] = word[11:8];
      presence[p][c] = '0;
    endfunction

    function void deliver(int p, int tag, int slot, logic [31:0] value);
      if (tag >= contexts || !active[p][tag]) begin
        dropped++;
        return;
      end
      frame[p][tag][slot] = value;
      presence[p][tag][slot] = 1;
    endfunction

    function bit ready(int p, int c);
      template_t word;
      if (!active[p][c])
        return 0;
      word = templates[p][pointer[p][c]];
      return presence[p][c][word.src_a] && presence[p][c][word.src_b];
    endfunction

    function void fire(int p, int c);
      template_t word;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] result;
      bit keep_a;
      bit keep_b;
      token_t token;

      word = templates[p][pointer[p][c]];
      a = frame[p][c][word.src_a];
      b = frame[p][c][word.src_b];
      keep_a = word.keep_a && !(word.local_enable && word.local_slot == word.src_a);
      keep_b = word.keep_b && !(word.local_enable && word.local_slot == word.src_b);
      if (!keep_a)
        presence[p][c][word.src_a] = 0;
      if (!keep_b)
        presence[p][c][word.src_b] = 0;
      result = alu(word.opcode, a, b);
      issued[p]++;

      if (word.local_enable) begin
        frame[p][c][word.local_slot] = result;
        presence[p][c][word.local_slot] = 1;
      end

      if (word.remote_enable) begin
        token.cluster = word.remote_cluster;
        token.pe = word.remote_pe;
        token.tag = word.tag_override ? word.remote_tag : c[4:0];
        token.slot = word.remote_slot;
        token.value = result;
        route(p, token);
      end
    endfunction

    function void route(int p, token_t token);
      if (token.cluster != cluster_id)
        link_out[p < 4 ? 0 : 1].push_back(token);
      else
        deliver(token.pe, token.tag, token.slot, token.value);
    endfunction

    function bit sends(int p, int c);
      return templates[p][pointer[p][c]].remote_enable;
    endfunction

    // first ready context of one class at or after its own scan start, else -1
    function int candidate(int p, bit sending);
      for (int i = 0; i < contexts; i++) begin
        int c;
        c = (scan_start[p][sending] + i) % contexts;
        if (ready(p, c) && sends(p, c) == sending)
          return c;
      end
      return -1;
    endfunction

    // Sending and non-sending contexts are selected round-robin within their
    // class, and when both classes have a ready context the class that was
    // not granted last goes first.
    // returns -1 past the limit, which a workload with a self-sustaining context always reaches
    function int run(int limit = 100000);
      int fired;
      bit any;
      fired = 0;
      do begin
        any = 0;
        for (int p = 0; p < TILES; p++) begin
          int sender;
          int local_context;
          bit pick_send;
          sender = candidate(p, 1);
          local_context = candidate(p, 0);
          if (sender < 0 && local_context < 0)
            continue;
          pick_send = sender >= 0 && (send_turn[p] || local_context < 0);
          if (pick_send) begin
            fire(p, sender);
            scan_start[p][1] = (sender + 1) % contexts;
          end else begin
            fire(p, local_context);
            scan_start[p][0] = (local_context + 1) % contexts;
          end
          send_turn[p] = !pick_send;
          fired++;
          any = 1;
        end
        if (fired > limit)
          return -1;
      end while (any);
      return fired;
    endfunction
  endclass

endpackage
