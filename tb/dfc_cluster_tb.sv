`timescale 1ns/1ps

module dfc_cluster_tb;
  import dfc_model_pkg::*;

  localparam logic [5:0] CLUSTER_ID = 6'd21;
  localparam logic [5:0] OTHER_CLUSTER = 6'd42;

  // cycle counts from the link valid cycle of a token, uncontended
  localparam int LINK_TO_ISSUE = 4;
  localparam int ISSUE_TO_LINK = 6;
  localparam int LINK_TO_LINK = LINK_TO_ISSUE + ISSUE_TO_LINK;
  localparam int HOP = 8;
  localparam int CONFIG_APPLY = 3;
  localparam int LANDING = 5;
  localparam int LINK_GRANT_DELAY = 4;
  localparam int RESET_MIN = 8;
  localparam int RELAY_LATENCY = LINK_TO_ISSUE + 3 * HOP + ISSUE_TO_LINK;
  localparam int WATCHDOG = 60000;
  localparam int NEVER = 1 << 30;

  real period_ns;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  int cycle = 1;

  // the bench runs on the clock that the cluster's mux should select
  wire clock = test_mode ? scan_clk : core_clk;

  logic in_valid [2];
  logic [47:0] in_data [2];
  logic out_credit [2];
  wire link_in0_credit;
  wire link_in1_credit;
  wire link_out0_valid;
  wire link_out1_valid;
  wire [47:0] link_out0_data;
  wire [47:0] link_out1_data;
  wire [35:0] scan_out;

  dfc_cluster dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .cluster_id(CLUSTER_ID),
    .link_in0_valid(in_valid[0]),
    .link_in0_data(in_data[0]),
    .link_in1_valid(in_valid[1]),
    .link_in1_data(in_data[1]),
    .link_in0_credit(link_in0_credit),
    .link_in1_credit(link_in1_credit),
    .link_out0_valid(link_out0_valid),
    .link_out0_data(link_out0_data),
    .link_out1_valid(link_out1_valid),
    .link_out1_data(link_out1_data),
    .link_out0_credit(out_credit[0]),
    .link_out1_credit(out_credit[1])
  );

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  always @(posedge clock)
    cycle <= cycle + 1;

  // failures

  int errors = 0;
  int max_messages = 25;

  // $error stops a Verilator run, so it is raised once at the end and every
  // failure before it is still printed
  function automatic void fail(string text, bit always_print = 0);
    errors++;
    if (errors <= max_messages || always_print)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endfunction

  always @(posedge clock)
    if (cycle > WATCHDOG) begin
      fail("watchdog expired");
      $error("watchdog expired");
      $finish;
    end

  // rst_n is low in cycles reset_from to reset_until - 1

  int reset_from = 0;
  int reset_until = 11;
  int router_reset_from = 0;
  int router_reset_until = 13;

  always @(posedge clock)
    rst_n <= !(cycle + 1 >= reset_from && cycle + 1 < reset_until);

  function automatic bit router_in_reset(int at);
    return at >= router_reset_from && at < router_reset_until;
  endfunction

  // router model

  token_t send_queue [2][$];
  int send_plan [2][$];
  int sent_cycle [2][$];
  token_t sent_token [2][$];
  int in_credit_count [2];
  int in_credit_log [2][$];

  int out_given [2];
  int out_taken [2];
  int out_owed [2][$];
  int out_grants_left [2];
  int out_grant_from [2];
  int out_credit_delay [2];
  bit out_hold [2];

  int got_cycle [2][$];
  token_t got_token [2][$];
  int quiet_from = NEVER;
  int quiet_until = NEVER;

  task automatic router_init();
    for (int l = 0; l < 2; l++) begin
      in_valid[l] = 1'b0;
      in_data[l] = '0;
      out_credit[l] = 1'b0;
      in_credit_count[l] = 0;
      out_given[l] = 0;
      out_taken[l] = 0;
      out_grants_left[l] = 3;
      out_grant_from[l] = router_reset_until + LINK_GRANT_DELAY;
      out_credit_delay[l] = 2;
      out_hold[l] = 0;
    end
  endtask

  task automatic router_edge(int l);
    bit credit_in;
    bit valid_out;
    logic [47:0] data_out;
    bit can_send;
    bit send;
    bit pulse;

    credit_in = (l == 0) ? link_in0_credit : link_in1_credit;
    valid_out = (l == 0) ? link_out0_valid : link_out1_valid;
    data_out = (l == 0) ? link_out0_data : link_out1_data;

    // outputs are not judged before the power-up reset has reached the port registers
    if (cycle < 4) begin
      credit_in = 0;
      valid_out = 0;
    end

    if (credit_in === 1'b1)
      in_credit_log[l].push_back(cycle);
    if (valid_out === 1'b1) begin
      got_cycle[l].push_back(cycle);
      got_token[l].push_back(data_out);
      if (cycle >= quiet_from && cycle < quiet_until)
        fail($sformatf("link_out%0d valid during reset", l));
    end
    if (cycle > reset_until + 2 && (credit_in !== 1'b0 && credit_in !== 1'b1))
      fail($sformatf("link_in%0d_credit unknown", l));
    if (cycle > reset_until + 2 && (valid_out !== 1'b0 && valid_out !== 1'b1))
      fail($sformatf("link_out%0d_valid unknown", l));

    if (router_in_reset(cycle + 1)) begin
      in_credit_count[l] = 0;
      out_given[l] = 0;
      out_taken[l] = 0;
      out_grants_left[l] = 3;
      out_owed[l].delete();
      send_queue[l].delete();
      send_plan[l].delete();
      in_valid[l] <= 1'b0;
      in_data[l] <= {$urandom, $urandom};
      out_credit[l] <= 1'b0;
      return;
    end

    if (!router_in_reset(cycle)) begin
      if (valid_out === 1'b1) begin
        out_taken[l]++;
        if (out_taken[l] > out_given[l])
          fail($sformatf("link_out%0d sent without a credit", l));
        out_owed[l].push_back(cycle + out_credit_delay[l]);
      end
    end else begin
      credit_in = 0;
    end

    // link input sends with its credit counter and uses a pulse in its own cycle
    can_send = in_credit_count[l] > 0 || credit_in;
    send = 0;
    if (send_queue[l].size() > 0 && send_plan[l][0] <= cycle + 1) begin
      if (can_send) begin
        send = 1;
        if (send_plan[l][0] != 0 && send_plan[l][0] != cycle + 1)
          fail($sformatf("link_in%0d send planned for cycle %0d went in cycle %0d",
                         l, send_plan[l][0], cycle + 1));
      end else if (send_plan[l][0] == cycle + 1) begin
        fail($sformatf("link_in%0d has no credit for the send planned in cycle %0d", l, cycle + 1));
      end
    end
    in_credit_count[l] = in_credit_count[l] + int'(credit_in) - int'(send);
    if (in_credit_count[l] > 3)
      fail($sformatf("link_in%0d granted more than 3 credits", l));
    if (send) begin
      in_valid[l] <= 1'b1;
      in_data[l] <= send_queue[l][0];
      sent_cycle[l].push_back(cycle + 1);
      sent_token[l].push_back(send_queue[l][0]);
      void'(send_queue[l].pop_front());
      void'(send_plan[l].pop_front());
    end else begin
      in_valid[l] <= 1'b0;
      in_data[l] <= {$urandom, $urandom};
    end

    // link output credits are three grants, then one per token taken
    pulse = 0;
    if (!out_hold[l]) begin
      if (out_grants_left[l] > 0 && cycle + 1 >= out_grant_from[l]) begin
        pulse = 1;
        out_grants_left[l]--;
      end else if (out_owed[l].size() > 0 && out_owed[l][0] <= cycle + 1) begin
        pulse = 1;
        void'(out_owed[l].pop_front());
      end
    end
    if (pulse)
      out_given[l]++;
    out_credit[l] <= pulse;
  endtask

  always @(posedge clock) begin
    router_edge(0);
    router_edge(1);
  end

  // expected link output tokens

  typedef struct {
    token_t token;
    int at;
    int after;
    int stream;
    bit matched;
    int seen;
  } expect_t;

  expect_t expected [2][$];
  int got_checked [2];
  int expect_first [2];

  function automatic void expect_token(int l, token_t token, int at = -1, int after = -1, int stream = -1);
    expect_t entry;
    entry.token = token;
    entry.at = at;
    entry.after = after;
    entry.stream = (stream < 0) ? int'(token[47:32]) : stream;
    entry.matched = 0;
    entry.seen = -1;
    expected[l].push_back(entry);
  endfunction

  // a token matches the oldest unmatched entry of its stream that has equal data
  function automatic void check_outputs();
    for (int l = 0; l < 2; l++) begin
      while (got_checked[l] < got_token[l].size()) begin
        token_t token;
        int seen;
        int found;
        bit blocked [int];
        blocked.delete();
        token = got_token[l][got_checked[l]];
        seen = got_cycle[l][got_checked[l]];
        got_checked[l]++;
        found = -1;
        for (int i = expect_first[l]; i < expected[l].size(); i++) begin
          if (expected[l][i].matched)
            continue;
          if (blocked.exists(expected[l][i].stream))
            continue;
          if (expected[l][i].token == token) begin
            found = i;
            break;
          end
          blocked[expected[l][i].stream] = 1;
        end
        if (found < 0) begin
          string instead;
          instead = "";
          for (int i = expect_first[l]; i < expected[l].size(); i++)
            if (!expected[l][i].matched && expected[l][i].at == seen)
              instead = {", expected ", token_text(expected[l][i].token)};
          fail($sformatf("link_out%0d unexpected token %s in cycle %0d%s", l, token_text(token), seen, instead));
          continue;
        end
        expected[l][found].matched = 1;
        expected[l][found].seen = seen;
        if (expected[l][found].at >= 0 && expected[l][found].at != seen)
          fail($sformatf("link_out%0d token %s expected in cycle %0d, seen in cycle %0d",
                         l, token_text(token), expected[l][found].at, seen));
        if (expected[l][found].after >= 0 && seen < expected[l][found].after)
          fail($sformatf("link_out%0d token %s seen in cycle %0d, before cycle %0d",
                         l, token_text(token), seen, expected[l][found].after));
        while (expect_first[l] < expected[l].size() && expected[l][expect_first[l]].matched)
          expect_first[l]++;
      end
    end
  endfunction

  function automatic void check_missing();
    int missing;
    missing = 0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < expected[l].size(); i++)
        if (!expected[l][i].matched) begin
          missing++;
          if (missing <= 10)
            fail($sformatf("link_out%0d missing token %s (cycle %0d)",
                           l, token_text(expected[l][i].token), expected[l][i].at));
        end
    if (missing > 10)
      fail($sformatf("%0d tokens missing in all", missing));
  endfunction

  function automatic int seen_cycle(int l, token_t token);
    for (int i = 0; i < expected[l].size(); i++)
      if (expected[l][i].matched && expected[l][i].token == token)
        return expected[l][i].seen;
    return -1;
  endfunction

  // stimulus tasks

  cluster_model model;
  bit feed_model = 0;

  function automatic int link_of_tile(int p);
    return (p < 4) ? 0 : 1;
  endfunction

  function automatic void send(int l, token_t token, int at = 0);
    send_queue[l].push_back(token);
    send_plan[l].push_back(at);
    if (feed_model)
      model.link_input(token);
  endfunction

  function automatic void send_template(int l, int p, int index, template_t word, int at = 0);
    send(l, template_packet(p, index, word), at);
  endfunction

  function automatic void send_init(int l, int p, int context_index, int pointer, int at = 0);
    send(l, init_packet(p, context_index, pointer, $urandom), at);
  endfunction

  // the cluster field of a token from a link is ignored, so it is random here
  function automatic void send_data(int l, int p, int tag, int slot, logic [31:0] value, int at = 0);
    send(l, data_token($urandom_range(63), p, tag, slot, value), at);
  endfunction

  function automatic token_t out_token(int pe, int tag, int slot, logic [31:0] value);
    return data_token(OTHER_CLUSTER, pe, tag, slot, value);
  endfunction

  function automatic template_t forward_template(int pe, int slot, logic [3:0] opcode = OP_PASS);
    return make_template(opcode, 0, 0, 1, 1, 0, 0, 1, OTHER_CLUSTER, pe, slot);
  endfunction

  function automatic template_t pass_template(int pe, int slot);
    return make_template(OP_PASS, 0, 0, 0, 0, 0, 0, 1, OTHER_CLUSTER, pe, slot);
  endfunction

  function automatic template_t accumulate_template(logic [3:0] opcode);
    return make_template(opcode, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0);
  endfunction

  function automatic template_t generator_template(logic [3:0] opcode, int cluster, int pe, int slot);
    return make_template(opcode, 0, 0, 1, 1, 1, 0, 1, cluster, pe, slot);
  endfunction

  function automatic template_t stop_template();
    return make_template(OP_PASS, 3, 0, 3, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(posedge clock);
  endtask

  task automatic wait_until(int at);
    while (cycle < at)
      @(posedge clock);
  endtask

  task automatic wait_idle(int extra = 12);
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0)
      @(posedge clock);
    tick(extra);
  endtask

  function automatic int plan(int margin = 6);
    return cycle + margin;
  endfunction

  function automatic logic [31:0] repeat_op(logic [3:0] opcode, logic [31:0] start, logic [31:0] k, int count);
    logic [31:0] value;
    value = start;
    repeat (count) value = alu(opcode, value, k);
    return value;
  endfunction

  function automatic int count_ops(logic [3:0] opcode, logic [31:0] start, logic [31:0] k,
                                   logic [31:0] final_value, int limit);
    logic [31:0] value;
    value = start;
    for (int n = 0; n <= limit; n++) begin
      if (value == final_value)
        return n;
      value = alu(opcode, value, k);
    end
    return -1;
  endfunction

  // power-up and reset

  task automatic power_up();
    reset_from = 0;
    reset_until = 11;
    router_reset_from = 0;
    router_reset_until = reset_until + 2;
    for (int l = 0; l < 2; l++)
      out_grant_from[l] = router_reset_until + LINK_GRANT_DELAY;
    wait_until(reset_until + 2 + LINK_GRANT_DELAY + 4);
  endtask

  // rst_n is low for the minimum time and the router leaves reset offset cycles after the cluster
  task automatic pulse_reset(int offset, output int from, output int reset_end);
    from = plan(3);
    reset_from = from;
    reset_until = from + RESET_MIN;
    reset_end = reset_until + 2;
    router_reset_from = from + 2;
    router_reset_until = reset_end + offset;
    for (int l = 0; l < 2; l++)
      out_grant_from[l] = router_reset_until + LINK_GRANT_DELAY;
    quiet_from = from + 3;
    quiet_until = router_reset_until + LINK_GRANT_DELAY;
    wait_until(from + 4);

    // outputs up to the cycle before the reset acts are still checked
    check_outputs();
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < expected[l].size(); i++)
        if (!expected[l][i].matched && (expected[l][i].at < 0 || expected[l][i].at > from + 2))
          expected[l][i].matched = 1;
    if (feed_model)
      model.reset();
  endtask

  task automatic check_link_grants(int from, int reset_end, int last_cycle);
    for (int l = 0; l < 2; l++) begin
      int pulses [$];
      pulses.delete();
      for (int i = 0; i < in_credit_log[l].size(); i++)
        if (in_credit_log[l][i] >= from && in_credit_log[l][i] <= last_cycle)
          pulses.push_back(in_credit_log[l][i]);
      if (pulses.size() != 3)
        fail($sformatf("link_in%0d_credit: %0d pulses between reset and cycle %0d, expected 3",
                       l, pulses.size(), last_cycle));
      for (int i = 0; i < pulses.size() && i < 3; i++)
        if (pulses[i] != reset_end + LINK_GRANT_DELAY + i)
          fail($sformatf("link_in%0d_credit grant %0d in cycle %0d, expected cycle %0d",
                         l, i, pulses[i], reset_end + LINK_GRANT_DELAY + i));
    end
  endtask

  task automatic check_idle_credits();
    for (int l = 0; l < 2; l++)
      if (in_credit_count[l] != 3)
        fail($sformatf("router holds %0d credits for link_in%0d when idle, expected 3",
                       l, in_credit_count[l]));
  endtask

  // relay traffic
  //
  // every context consumes slot 0 and keeps a constant in slot 1. arrangement b is two
  // chains of four tiles, from link_in0 to link_out0 (last tile 0..3) and from link_in1
  // to link_out1 (last tile 4..7), and context g of every tile follows arrangement
  // g mod 8 with its tag kept along the chain. the router injects context u mod 24 on
  // both links in cycle start+u. a hop takes 8 cycles, so all tokens at the crossbar
  // inputs in one cycle belong to one arrangement and the ten outputs see a permutation.
  // each context is ready only in the cycle after its token lands.

  int relay_chain [8][2][4];
  int relay_successor [8][8];

  function automatic int relay_pointer(int g);
    return (g % 8) + (((g / 8) == 1) ? 8 : 0);
  endfunction

  task automatic relay_configure();
    logic [3:0] opcodes [8] = '{OP_ADD, OP_SUB, OP_XOR, OP_ADD, OP_SUB, OP_XOR, OP_MAXU, OP_MIN};
    for (int b = 0; b < 8; b++) begin
      int spare [6];
      int n;
      n = 0;
      for (int p = 0; p < 8; p++)
        if (p != b % 4 && p != 4 + (b + 1) % 4) begin
          spare[n] = p;
          n++;
        end
      for (int i = 5; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = spare[i];
        spare[i] = spare[j];
        spare[j] = swap;
      end
      for (int h = 0; h < 3; h++) begin
        relay_chain[b][0][h] = spare[h];
        relay_chain[b][1][h] = spare[3 + h];
      end
      relay_chain[b][0][3] = b % 4;
      relay_chain[b][1][3] = 4 + (b + 1) % 4;
      for (int l = 0; l < 2; l++) begin
        for (int h = 0; h < 3; h++)
          relay_successor[b][relay_chain[b][l][h]] = relay_chain[b][l][h + 1];
        relay_successor[b][relay_chain[b][l][3]] = -1;
      end
    end

    for (int p = 0; p < TILES; p++)
      for (int index = 0; index < TEMPLATES; index++) begin
        int next;
        logic [3:0] opcode;
        next = relay_successor[index % 8][p];
        opcode = opcodes[$urandom_range(7)];
        if (next < 0)
          send_template(link_of_tile(p), p, index,
                        make_template(opcode, 0, 0, 1, 1, 0, 0, 1, OTHER_CLUSTER,
                                      $urandom_range(7), $urandom_range(3)));
        else
          send_template(link_of_tile(p), p, index,
                        make_template(opcode, 0, 0, 1, 1, 0, 0, 1, CLUSTER_ID, next, 0));
      end
    for (int p = 0; p < TILES; p++)
      for (int g = 0; g < CONTEXTS; g++)
        send_init(link_of_tile(p), p, g, relay_pointer(g));
    for (int p = 0; p < TILES; p++)
      for (int g = 0; g < CONTEXTS; g++)
        send_data(link_of_tile(p), p, g, 1, $urandom);
  endtask

  task automatic relay_inject(int start, int count);
    for (int u = 0; u < count; u++) begin
      int g;
      g = u % CONTEXTS;
      for (int l = 0; l < 2; l++)
        send_data(l, relay_chain[g % 8][l][0], g, 0, $urandom, start + u);
      if (model.run() < 0)
        fail("model did not settle");
      for (int l = 0; l < 2; l++) begin
        if (model.link_out[l].size() != 1) begin
          fail($sformatf("model gave %0d tokens on link %0d for injection %0d",
                         model.link_out[l].size(), l, u));
          model.link_out[l].delete();
        end else begin
          expect_token(l, model.link_out[l].pop_front(), start + u + RELAY_LATENCY);
        end
      end
    end
  endtask

  // peak workload
  //
  // chain x carries tokens from link_inx through the tiles peak_chain[x][0..3] to
  // link_outx, so the crossbar sees one permutation of all ten ports in every cycle.
  // every context of a tile uses template 0, which consumes slot 0, keeps a
  // constant in slot 1, sends its result and also writes it to slot 3. slot 2 holds
  // a constant that no template reads. all four words of a context thus differ from
  // those of the next, which the context mux passes in the following cycle, and both
  // frame write ports are busy in every cycle.
  //
  // stage s of chain x issues context g in the cycles start + x + 31s + g + 24n. a
  // result issued in cycle c lands at edge c + 7, the edge at which its context on
  // the next stage issues the token before it, so that context never runs empty and
  // every context holds one token.
  //
  // each tile waits on a template that reads slot 3 and starts when template 0 is
  // written, all its contexts at once and context 0 first. a later stage starts one
  // round after the stage before it, with the tokens of that round. the router
  // refills stage 0 at the edge at which each context issues, and the three packets
  // that start the later stages of a chain take slots of that stream on its link,
  // so each refill after them lands three cycles late.

  localparam int PEAK_WINDOW = 1000;
  localparam int PEAK_STAGE = CONTEXTS + HOP - 1;
  localparam real PEAK_READY_MIN = 23.0;

  int peak_chain [2][4];
  int peak_first [TILES];
  int peak_rounds;
  int refill_pins [2][];
  token_t start_packet [2][4];
  int started [2];
  int exit_index [2][CONTEXTS][];

  function automatic int start_pins(int x, int s);
    return peak_first[peak_chain[x][s]] - CONFIG_APPLY - 1;
  endfunction

  task automatic peak_configure();
    // min and max against the kept constant would mostly return the constant, and
    // results that repeat leave the frame words idle
    logic [3:0] opcodes [3] = '{OP_ADD, OP_SUB, OP_XOR};
    int spare [6];
    int n;

    peak_chain[0][3] = $urandom_range(3);
    peak_chain[1][3] = 4 + $urandom_range(3);
    n = 0;
    for (int p = 0; p < TILES; p++)
      if (p != peak_chain[0][3] && p != peak_chain[1][3]) begin
        spare[n] = p;
        n++;
      end
    for (int i = 5; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i);
      swap = spare[i];
      spare[i] = spare[j];
      spare[j] = swap;
    end
    for (int s = 0; s < 3; s++) begin
      peak_chain[0][s] = spare[s];
      peak_chain[1][s] = spare[3 + s];
    end

    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 4; s++) begin
        int p;
        logic [3:0] opcode;
        template_t word;
        p = peak_chain[x][s];
        opcode = opcodes[$urandom_range(2)];
        if (s == 3)
          word = make_template(opcode, 0, 0, 1, 1, 1, 3, 1, OTHER_CLUSTER, $urandom_range(7), $urandom_range(3));
        else
          word = make_template(opcode, 0, 0, 1, 1, 1, 3, 1, CLUSTER_ID, peak_chain[x][s + 1], 0);
        start_packet[x][s] = template_packet(p, 0, word);
      end

    for (int p = 0; p < TILES; p++)
      send_template(link_of_tile(p), p, 0, stop_template());
    for (int p = 0; p < TILES; p++)
      for (int g = 0; g < CONTEXTS; g++)
        send_init(link_of_tile(p), p, g, 0);
    for (int p = 0; p < TILES; p++)
      for (int g = 0; g < CONTEXTS; g++)
        for (int slot = 1; slot < 3; slot++)
          send_data(link_of_tile(p), p, g, slot, $urandom);
    for (int x = 0; x < 2; x++)
      for (int g = 0; g < CONTEXTS; g++)
        send_data(link_of_tile(peak_chain[x][0]), peak_chain[x][0], g, 0, $urandom);
  endtask

  // link slots of stage 0's refills, after the packets that start each stage
  function automatic void peak_plan(int start, int window_to);
    peak_rounds = (window_to - start) / CONTEXTS + 2;
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 4; s++)
        peak_first[peak_chain[x][s]] = start + x + PEAK_STAGE * s;
    for (int x = 0; x < 2; x++) begin
      int at;
      int s;
      refill_pins[x] = new[CONTEXTS * (peak_rounds - 1)];
      at = peak_first[peak_chain[x][0]] - LINK_TO_ISSUE + 1;
      s = 1;
      foreach (refill_pins[x][i]) begin
        if (s < 4 && at == start_pins(x, s)) begin
          at++;
          s++;
        end
        refill_pins[x][i] = at;
        at++;
      end
      started[x] = 0;
      for (int g = 0; g < CONTEXTS; g++)
        exit_index[x][g] = new[peak_rounds];
    end
  endfunction

  function automatic void peak_issue(int x, int s, int g, int n, int c);
    int p;
    p = peak_chain[x][s];
    if (!model.ready(p, g))
      fail($sformatf("peak schedule: tile %0d context %0d not ready in cycle %0d", p, g, c));
    if (s < 3 && model.presence[peak_chain[x][s + 1]][g][0])
      fail($sformatf("peak schedule: tile %0d context %0d gets a token before it issues the last",
                     peak_chain[x][s + 1], g));
    model.fire(p, g);
    if (s == 3) begin
      if (model.link_out[x].size() != 1) begin
        fail($sformatf("model gave %0d tokens on link %0d for context %0d", model.link_out[x].size(), x, g));
        model.link_out[x].delete();
        exit_index[x][g][n] = -1;
      end else begin
        exit_index[x][g][n] = expected[x].size();
        expect_token(x, model.link_out[x].pop_front(), c + ISSUE_TO_LINK);
      end
    end

    if (s == 0 && n < peak_rounds - 1) begin
      int i;
      token_t token;
      i = n * CONTEXTS + g;
      while (started[x] < 4 && start_pins(x, started[x]) < refill_pins[x][i]) begin
        send(x, start_packet[x][started[x]], start_pins(x, started[x]));
        started[x]++;
      end
      if (model.presence[p][g][0])
        fail($sformatf("peak schedule: refill of tile %0d context %0d lands on a token", p, g));
      token = data_token($urandom_range(63), p, g, 0, $urandom);
      send(x, token, refill_pins[x][i]);
      model.link_input(token);
    end
  endfunction

  // ready from the cycle after a token lands until the cycle in which it issues
  function automatic longint peak_ready_cycles(int x, int s, int window_from, int window_to);
    longint total;
    int p;
    p = peak_chain[x][s];
    total = 0;
    for (int g = 0; g < CONTEXTS; g++)
      for (int n = 0; n < peak_rounds; n++) begin
        int issue;
        int land;
        int from;
        int to;
        issue = peak_first[p] + g + CONTEXTS * n;
        if (s > 0)
          land = peak_first[peak_chain[x][s - 1]] + g + CONTEXTS * n + HOP - 1;
        else if (n > 0)
          land = refill_pins[x][(n - 1) * CONTEXTS + g] + LINK_TO_ISSUE - 1;
        else
          land = window_from - 1;
        from = (land + 1 > window_from) ? land + 1 : window_from;
        to = (issue < window_to - 1) ? issue : window_to - 1;
        if (to >= from)
          total += to - from + 1;
      end
    return total;
  endfunction

  task automatic test_peak_workload();
    int start;
    int window_from;
    int window_to;
    int last_exit;
    int proven;
    int figure;
    longint ready_total;
    longint stage_ready [4];
    real ready_mean;

    feed_model = 1;
    peak_configure();
    wait_idle();
    feed_model = 0;

    // the window opens when the last stage of chain 1 sends its first token
    start = plan(12);
    window_from = start + 1 + PEAK_STAGE * 3 + ISSUE_TO_LINK;
    window_to = window_from + PEAK_WINDOW;
    peak_plan(start, window_to);
    foreach (start_packet[x, s])
      model.link_input(start_packet[x][s]);

    // issues in an order in which each context issues its token before the next one lands
    last_exit = 0;
    for (int t = start; t < start + 1 + PEAK_STAGE * 3 + CONTEXTS * peak_rounds; t++)
      for (int s = 3; s >= 0; s--)
        for (int x = 0; x < 2; x++) begin
          int c;
          int p;
          p = peak_chain[x][s];
          c = t + (HOP - 1) * s;
          if (c < peak_first[p] || c >= peak_first[p] + CONTEXTS * peak_rounds)
            continue;
          peak_issue(x, s, (c - peak_first[p]) % CONTEXTS, (c - peak_first[p]) / CONTEXTS, c);
          if (s == 3 && c + ISSUE_TO_LINK > last_exit)
            last_exit = c + ISSUE_TO_LINK;
        end
    for (int x = 0; x < 2; x++)
      if (started[x] != 4)
        fail($sformatf("peak schedule: %0d start packets sent on link %0d", started[x], x));

    wait_until(last_exit + 10);
    check_outputs();

    // all ten crossbar outputs and both link inputs busy in every cycle of the window
    for (int l = 0; l < 2; l++) begin
      bit fired [];
      bit fed [];
      fired = new[PEAK_WINDOW];
      fed = new[PEAK_WINDOW];
      foreach (got_cycle[l][i])
        if (got_cycle[l][i] >= window_from && got_cycle[l][i] < window_to)
          fired[got_cycle[l][i] - window_from] = 1;
      foreach (sent_cycle[l][i])
        if (sent_cycle[l][i] >= window_from && sent_cycle[l][i] < window_to)
          fed[sent_cycle[l][i] - window_from] = 1;
      foreach (fired[i])
        if (!fired[i]) begin
          fail($sformatf("link_out%0d idle in cycle %0d of the steady window", l, window_from + i));
          break;
        end
      foreach (fed[i])
        if (!fed[i]) begin
          fail($sformatf("link_in%0d idle in cycle %0d of the steady window", l, window_from + i));
          break;
        end
    end

    // an issue counts when the token of its chain left with the model's value, and
    // is proven when that token left in its cycle
    proven = 0;
    figure = 0;
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 4; s++)
        for (int g = 0; g < CONTEXTS; g++)
          for (int n = 0; n < peak_rounds; n++) begin
            int c;
            int e;
            c = peak_first[peak_chain[x][s]] + g + CONTEXTS * n;
            e = exit_index[x][g][n];
            if (c < window_from || c >= window_to || e < 0 || !expected[x][e].matched)
              continue;
            figure++;
            if (expected[x][e].seen == expected[x][e].at)
              proven++;
          end

    ready_total = 0;
    for (int s = 0; s < 4; s++) begin
      stage_ready[s] = peak_ready_cycles(0, s, window_from, window_to) + peak_ready_cycles(1, s, window_from, window_to);
      ready_total += stage_ready[s];
    end
    ready_mean = real'(ready_total) / real'(PEAK_WINDOW * TILES);
    $display("peak: ready contexts per tile by stage %.2f %.2f %.2f %.2f, from the schedule",
             real'(stage_ready[0]) / real'(2 * PEAK_WINDOW), real'(stage_ready[1]) / real'(2 * PEAK_WINDOW),
             real'(stage_ready[2]) / real'(2 * PEAK_WINDOW), real'(stage_ready[3]) / real'(2 * PEAK_WINDOW));

    $display("FIGURE issue_per_kcycle %0d", figure);
    $display("FIGURE ready_contexts_per_tile %.2f", ready_mean);
    $display("FIGURE peak_window_start_ns %0d", int'((window_from - 1) * period_ns));
    $display("FIGURE peak_window_end_ns %0d", int'((window_to - 1) * period_ns));
    if (figure < 8000)
      fail($sformatf("issue_per_kcycle %0d below 8000", figure), 1);
    if (proven != figure)
      fail($sformatf("%0d issues in the window proven on time, %0d counted", proven, figure), 1);
    if (ready_mean < PEAK_READY_MIN)
      fail($sformatf("ready_contexts_per_tile %.2f below %.1f", ready_mean, PEAK_READY_MIN), 1);
  endtask

  // four accumulators per tile, read back after the window

  task automatic test_accumulate();
    int contexts [4] = '{1, 6, 13, 23};
    logic [31:0] k [8][4];
    logic [31:0] start_value [8][4];
    logic [3:0] opcode [8];
    int first_send [8];
    int apply [8];
    int start;
    int rewrite;
    real rate;
    int figure;

    for (int p = 0; p < TILES; p++) begin
      opcode[p] = (p % 2) ? OP_SUB : OP_ADD;
      send_template(link_of_tile(p), p, 0, accumulate_template(opcode[p]));
      for (int j = 0; j < 4; j++) begin
        k[p][j] = $urandom | 1;
        start_value[p][j] = $urandom;
        send_init(link_of_tile(p), p, contexts[j], 0);
        send_data(link_of_tile(p), p, contexts[j], 1, k[p][j]);
      end
    end
    wait_idle();

    start = plan(8);
    for (int p = 0; p < TILES; p++) begin
      first_send[p] = start + 4 * (p % 4);
      for (int j = 0; j < 4; j++)
        send_data(link_of_tile(p), p, contexts[j], 0, start_value[p][j], first_send[p] + j);
    end
    rewrite = start + 1040;
    for (int p = 0; p < TILES; p++) begin
      send_template(0, p, 0, pass_template(p, 0), rewrite + p);
      apply[p] = rewrite + p + CONFIG_APPLY;
    end
    wait_idle(60);

    rate = 0.0;
    for (int p = 0; p < TILES; p++) begin
      int ready_at [4];
      int predicted [4];
      int last;
      int measured;

      // round robin from context 0, four cycles per context
      for (int j = 0; j < 4; j++) begin
        ready_at[j] = first_send[p] + j + LINK_TO_ISSUE;
        predicted[j] = 0;
      end
      last = CONTEXTS - 1;
      for (int c = first_send[p]; c < apply[p]; c++) begin
        int pick;
        int best;
        pick = -1;
        best = CONTEXTS;
        for (int j = 0; j < 4; j++)
          if (ready_at[j] <= c && (contexts[j] - last - 1 + CONTEXTS) % CONTEXTS < best) begin
            best = (contexts[j] - last - 1 + CONTEXTS) % CONTEXTS;
            pick = j;
          end
        if (pick >= 0) begin
          last = contexts[pick];
          predicted[pick]++;
          ready_at[pick] = c + 4;
        end
      end

      measured = 0;
      for (int j = 0; j < 4; j++) begin
        token_t readback;
        int n;
        readback = out_token(p, contexts[j], 0, repeat_op(opcode[p], start_value[p][j], k[p][j], predicted[j]));
        expect_token(link_of_tile(p), readback);
        n = -1;
        for (int i = 0; i < got_token[link_of_tile(p)].size(); i++) begin
          token_t seen;
          seen = got_token[link_of_tile(p)][i];
          if (seen[47:32] == readback[47:32])
            n = count_ops(opcode[p], start_value[p][j], k[p][j], seen.value, 2000);
        end
        if (n < 0)
          fail($sformatf("tile %0d context %0d: no readable accumulator", p, contexts[j]));
        else
          measured += n;
      end
      $display("tile %0d: %0d operations in %0d cycles", p, measured,
               apply[p] - first_send[p] - LINK_TO_ISSUE);
      rate += real'(measured) / real'(apply[p] - first_send[p] - LINK_TO_ISSUE);
    end
    check_outputs();
    figure = int'($floor(rate * 1000.0 + 0.5));
    $display("FIGURE issue_per_kcycle %0d", figure);
    if (figure < 8000)
      fail($sformatf("issue_per_kcycle %0d below 8000", figure), 1);
  endtask

  // landing time, near and far rows

  task automatic test_latency();
    int pairs [14][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{4, 0}, '{5, 1}, '{6, 2}, '{7, 3},
                          '{0, 4}, '{1, 5}, '{2, 6}, '{3, 7}, '{4, 7}, '{6, 5}};
    foreach (pairs[i]) begin
      int a;
      int b;
      int t1;
      int t2;
      int seen1;
      int seen2;
      int landing;
      logic [31:0] v1;
      logic [31:0] v2;
      a = pairs[i][0];
      b = pairs[i][1];
      send_template(0, b, 2, pass_template(b, 0));
      send_init(0, b, 2, 2);
      send_template(0, a, 3, make_template(OP_PASS, 0, 0, 0, 0, 0, 0, 1, CLUSTER_ID, b, 0, 1, 2));
      send_init(0, a, 3, 3);
      wait_idle();

      v1 = $urandom;
      v2 = $urandom;
      t1 = plan();
      t2 = t1 + 20;
      send_data(0, b, 2, 0, v1, t1);
      send_data(0, a, 3, 0, v2, t2);
      expect_token(link_of_tile(b), out_token(b, 2, 0, v1), t1 + LINK_TO_LINK);
      expect_token(link_of_tile(b), out_token(b, 2, 0, v2), t2 + LINK_TO_LINK + HOP);
      wait_until(t2 + 40);
      check_outputs();

      seen1 = seen_cycle(link_of_tile(b), out_token(b, 2, 0, v1));
      seen2 = seen_cycle(link_of_tile(b), out_token(b, 2, 0, v2));
      if (seen1 < 0 || seen2 < 0)
        continue;
      landing = (seen2 - t2) - (seen1 - t1) - 3;
      $display("tile %0d -> tile %0d: link to link %0d cycles, through both %0d, landing %0d",
               a, b, seen1 - t1, seen2 - t2, landing);
      if (landing != LANDING)
        fail($sformatf("tile %0d -> tile %0d lands in %0d cycles, expected %0d", a, b, landing, LANDING));
    end
  endtask

  // configuration

  task automatic test_config();
    int t;
    logic [31:0] v;
    logic [31:0] w;
    logic [31:0] k [16];
    logic [31:0] a [16];

    // template, initialization and data back to back on one link
    v = $urandom;
    t = plan();
    send_template(1, 6, 5, make_template(OP_ADD, 0, 0, 0, 0, 0, 0, 1, OTHER_CLUSTER, 6, 1), t);
    send_init(1, 6, 9, 5, t + 1);
    send_data(1, 6, 9, 0, v, t + 2);
    expect_token(1, out_token(6, 9, 1, v + v), t + 2 + LINK_TO_LINK);
    wait_idle(20);

    // reserved sub-addresses 17..31 are dropped. taken as an initialization the value
    // would move context 9 to template 0, and taken as a template write it would empty template 5
    send_template(1, 6, 0, make_template(OP_ADD, 0, 0, 0, 0, 1, 2, 0, 0, 0, 0));
    for (int sub = 17; sub < 32; sub++)
      send(1, config_packet(6, sub, 32'h0000_0009));
    wait_idle();
    v = $urandom;
    t = plan();
    send_data(1, 6, 9, 0, v, t);
    expect_token(1, out_token(6, 9, 1, v + v), t + LINK_TO_LINK);
    wait_idle(20);

    // rewrite with contexts initialized before and after it, and before any write
    send_init(0, 2, 12, 12);
    send_template(0, 2, 7, make_template(OP_XOR, 3, 0, 3, 0, 0, 0, 1, OTHER_CLUSTER, 2, 2));
    send_init(0, 2, 4, 7);
    send_template(0, 2, 7, forward_template(2, 3, OP_SUB));
    send_init(0, 2, 11, 7);
    send_template(0, 2, 12, forward_template(2, 0, OP_XOR));
    k[0] = $urandom;
    k[1] = $urandom;
    k[2] = $urandom;
    send_data(0, 2, 4, 1, k[0]);
    send_data(0, 2, 11, 1, k[1]);
    send_data(0, 2, 12, 1, k[2]);
    wait_idle();
    t = plan();
    for (int i = 0; i < 3; i++) begin
      int c;
      c = (i == 0) ? 4 : (i == 1) ? 11 : 12;
      a[i] = $urandom;
      send_data(0, 2, c, 0, a[i], t + i);
      expect_token(0, out_token(2, c, (i == 2) ? 0 : 3, alu((i == 2) ? OP_XOR : OP_SUB, a[i], k[i])),
                   t + i + LINK_TO_LINK);
    end
    wait_idle(20);

    // initializations naming 24, 29 and 31 are ignored, not folded onto 8, 13 and 15
    send_template(1, 5, 1, forward_template(5, 0, OP_ADD));
    send_template(1, 5, 2, make_template(OP_ADD, 0, 0, 1, 1, 1, 2, 0, 0, 0, 0));
    for (int i = 0; i < 3; i++) begin
      k[i] = $urandom;
      send_init(1, 5, (i == 0) ? 8 : (i == 1) ? 13 : 15, 1);
    end
    for (int i = 0; i < 3; i++)
      send_data(1, 5, (i == 0) ? 8 : (i == 1) ? 13 : 15, 1, k[i]);
    wait_idle();
    send_init(1, 5, 24, 2);
    send_init(1, 5, 29, 2);
    send_init(1, 5, 31, 2);
    wait_idle();
    t = plan();
    for (int i = 0; i < 3; i++) begin
      int c;
      c = (i == 0) ? 8 : (i == 1) ? 13 : 15;
      a[i] = $urandom;
      send_data(1, 5, c, 0, a[i], t + i);
      expect_token(1, out_token(5, c, 0, a[i] + k[i]), t + i + LINK_TO_LINK);
    end
    wait_idle(20);

    // highest context at the built size
    send_template(1, 7, 0, pass_template(7, 2));
    send_init(1, 7, CONTEXTS - 1, 0);
    wait_idle();
    v = $urandom;
    t = plan();
    send_data(1, 7, CONTEXTS - 1, 0, v, t);
    expect_token(1, out_token(7, CONTEXTS - 1, 2, v), t + LINK_TO_LINK);
    wait_idle(20);

    // all sixteen templates, one opcode each
    for (int i = 0; i < TEMPLATES; i++) begin
      send_template(0, 3, i, forward_template(3, i % 4, i[3:0]));
      send_init(0, 3, i, i);
      k[i] = (i >= 11 && i <= 13) ? $urandom_range(31) : $urandom;
      send_data(0, 3, i, 1, k[i]);
    end
    wait_idle();
    t = plan();
    for (int i = 0; i < TEMPLATES; i++) begin
      a[i] = (i == 14 && k[i][0]) ? k[i] : $urandom;

      // opposite signs tell the signed compares from the unsigned ones
      if (i >= 2 && i <= 7)
        a[i][31] = !k[i][31];
      if (i == 13)
        a[i][31] = 1'b1;
      send_data(0, 3, i, 0, a[i], t + i);
      expect_token(0, out_token(3, i, i % 4, alu(i[3:0], a[i], k[i])), t + i + LINK_TO_LINK);
    end
    wait_idle(20);

    // template writes naming remote tag 24 or 31 are dropped, while bit 31 is ignored
    // and a tag field of 31 without the override bit is accepted
    send_template(0, 2, 9, make_template(OP_PASS, 0, 0, 0, 0, 0, 0, 1, OTHER_CLUSTER, 2, 0, 1, 23));
    send_init(0, 2, 14, 9);
    send_template(0, 2, 9, make_template(OP_XOR, 0, 0, 0, 0, 0, 0, 1, OTHER_CLUSTER, 1, 1, 1, 24));
    send_template(0, 2, 9, make_template(OP_XOR, 0, 0, 0, 0, 0, 0, 1, OTHER_CLUSTER, 1, 1, 1, 31));
    wait_idle();
    v = $urandom;
    t = plan();
    send_data(0, 2, 14, 0, v, t);
    expect_token(0, out_token(2, 23, 0, v), t + LINK_TO_LINK);
    wait_idle(20);
    begin
      template_t word;
      word = make_template(OP_PASS, 0, 0, 0, 0, 0, 0, 1, OTHER_CLUSTER, 2, 1, 0, 31);
      word.reserved = 1'b1;
      send_template(0, 2, 9, word);
    end
    wait_idle();
    w = $urandom;
    t = plan();
    send_data(0, 2, 14, 0, w, t);
    expect_token(0, out_token(2, 14, 1, w), t + LINK_TO_LINK);
    wait_idle(20);
  endtask

  // crossbar contention and order

  task automatic test_contention();
    logic [31:0] k [8][24];
    logic [31:0] start_value [8][24];
    int from;
    int counts [6];
    int total;

    // six inputs to tile 5, from tiles 0..3 (contexts 4i..4i+3) and both links
    send_template(1, 5, 0, pass_template(5, 0));
    for (int c = 0; c < 18; c++)
      send_init(1, 5, c, 0);
    for (int i = 0; i < 4; i++) begin
      send_template(0, i, 0, generator_template(OP_ADD, CLUSTER_ID, 5, 0));
      for (int j = 0; j < 4; j++) begin
        k[i][4 * i + j] = $urandom | 1;
        start_value[i][4 * i + j] = $urandom;
        send_init(0, i, 4 * i + j, 0);
        send_data(0, i, 4 * i + j, 1, k[i][4 * i + j]);
      end
    end
    wait_idle();
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        send_data(0, i, 4 * i + j, 0, start_value[i][4 * i + j]);
    for (int n = 0; n < 150; n++)
      for (int l = 0; l < 2; l++) begin
        logic [31:0] v;
        v = $urandom;
        send_data(l, 5, 16 + l, 0, v);
        expect_token(1, out_token(5, 16 + l, 0, v));
      end
    from = plan(60);
    tick(600);
    for (int i = 0; i < 4; i++)
      send_template(0, i, 0, stop_template());
    wait_idle(60);

    for (int i = 0; i < 6; i++)
      counts[i] = 0;
    total = 0;
    for (int n = 0; n < got_token[1].size(); n++) begin
      token_t seen;
      seen = got_token[1][n];
      if (got_cycle[1][n] >= from && got_cycle[1][n] < from + 480) begin
        counts[(seen.tag < 16) ? seen.tag / 4 : seen.tag - 12]++;
        total++;
      end
    end
    $display("tile 5 output, 480 cycles: %0d tokens, by input %0d %0d %0d %0d %0d %0d",
             total, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
    if (total != 480)
      fail($sformatf("tile 5 crossbar output carried %0d tokens in 480 cycles", total));
    for (int i = 0; i < 6; i++)
      if (counts[i] < 78 || counts[i] > 82)
        fail($sformatf("input %0d got %0d of 480 grants to tile 5", i, counts[i]));

    // each generator stream is consecutive, and its last value is the accumulator
    for (int i = 0; i < 4; i++) begin
      send_template(0, i, 0, pass_template(i, 2));
      for (int j = 0; j < 4; j++) begin
        int c;
        int n;
        c = 4 * i + j;
        n = 0;
        for (int m = 0; m < got_token[1].size(); m++) begin
          token_t seen;
          seen = got_token[1][m];
          if (seen.pe == 5 && seen.tag == c)
            n++;
        end
        for (int m = 1; m <= n; m++)
          expect_token(1, out_token(5, c, 0, repeat_op(OP_ADD, start_value[i][c], k[i][c], m)));
        expect_token(0, out_token(i, c, 2, repeat_op(OP_ADD, start_value[i][c], k[i][c], n)));
        if (n < 20)
          fail($sformatf("tile %0d context %0d sent only %0d tokens", i, c, n));
      end
    end
    wait_idle(40);
    check_outputs();

    // four tiles to each link output, contexts 20..23
    for (int p = 0; p < TILES; p++) begin
      send_template(link_of_tile(p), p, 1, generator_template(OP_SUB, OTHER_CLUSTER, p, 1));
      for (int c = 20; c < 24; c++) begin
        k[p][c] = $urandom | 1;
        start_value[p][c] = $urandom;
        send_init(link_of_tile(p), p, c, 1);
        send_data(link_of_tile(p), p, c, 1, k[p][c]);
      end
    end
    wait_idle();
    for (int p = 0; p < TILES; p++)
      for (int c = 20; c < 24; c++)
        send_data(link_of_tile(p), p, c, 0, start_value[p][c]);
    from = plan(60);
    tick(500);
    for (int p = 0; p < TILES; p++)
      send_template(0, p, 1, stop_template());
    wait_idle(60);

    for (int l = 0; l < 2; l++) begin
      int share [4];
      for (int i = 0; i < 4; i++)
        share[i] = 0;
      for (int n = 0; n < got_token[l].size(); n++) begin
        token_t seen;
        seen = got_token[l][n];
        if (got_cycle[l][n] >= from && got_cycle[l][n] < from + 400 && seen.slot == 1)
          share[seen.pe % 4]++;
      end
      $display("link_out%0d, 400 cycles: by tile %0d %0d %0d %0d", l, share[0], share[1], share[2], share[3]);
      for (int i = 0; i < 4; i++)
        if (share[i] < 98 || share[i] > 102)
          fail($sformatf("tile %0d got %0d of 400 grants to link_out%0d", 4 * l + i, share[i], l));
    end
    for (int p = 0; p < TILES; p++) begin
      send_template(0, p, 1, pass_template(p, 3));
      for (int c = 20; c < 24; c++) begin
        int n;
        n = 0;
        for (int m = 0; m < got_token[link_of_tile(p)].size(); m++) begin
          token_t seen;
          seen = got_token[link_of_tile(p)][m];
          if (seen.pe == p && seen.tag == c && seen.slot == 1)
            n++;
        end
        for (int m = 1; m <= n; m++)
          expect_token(link_of_tile(p), out_token(p, c, 1, repeat_op(OP_SUB, start_value[p][c], k[p][c], m)));
        expect_token(link_of_tile(p), out_token(p, c, 3, repeat_op(OP_SUB, start_value[p][c], k[p][c], n)));
      end
    end
    wait_idle(40);
  endtask

  // back-pressure

  task automatic test_backpressure();
    int blocked [3] = '{0, 1, 3};
    int generator [3] = '{0, 0, CONTEXTS - 1};
    int first_send [3] = '{0, 0, 5};
    int first_link [3] = '{0, 1, 0};
    bit accumulates [TILES][CONTEXTS];
    logic [31:0] k [TILES][CONTEXTS];
    logic [31:0] start_value [TILES][CONTEXTS];
    logic [31:0] v;
    int start;
    int stop;
    int rewrite;
    int release_at;
    int generated [3];

    // tile 0 holds a generator (context 0), four local accumulators (1..4) and a forwarder
    // to tile 6 (5), and tile 6 a forwarder to link_out1 (6). tiles 1 and 3 hold a generator
    // (0 and 23) and an accumulator on every other context, so every context number must
    // issue locally while its tile's output queue is full
    send_template(0, 0, 0, generator_template(OP_ADD, OTHER_CLUSTER, 0, 0));
    send_template(0, 0, 1, accumulate_template(OP_ADD));
    send_template(0, 0, 2, make_template(OP_PASS, 0, 0, 0, 0, 0, 0, 1, CLUSTER_ID, 6, 0, 1, 6));
    send_template(1, 6, 0, pass_template(6, 1));
    send_init(0, 0, 5, 2);
    send_init(1, 6, 6, 0);
    for (int c = 1; c <= 4; c++)
      accumulates[0][c] = 1;
    for (int i = 1; i < 3; i++) begin
      send_template(0, blocked[i], 0, generator_template(OP_ADD, OTHER_CLUSTER, blocked[i], 0));
      send_template(0, blocked[i], 1, accumulate_template(OP_ADD));
      for (int c = 0; c < CONTEXTS; c++)
        accumulates[blocked[i]][c] = (c != generator[i]);
    end
    foreach (blocked[i])
      for (int c = 0; c < CONTEXTS; c++)
        if (c == generator[i] || accumulates[blocked[i]][c]) begin
          k[blocked[i]][c] = $urandom | 1;
          start_value[blocked[i]][c] = $urandom;
          send_init(0, blocked[i], c, accumulates[blocked[i]][c] ? 1 : 0);
          send_data(0, blocked[i], c, 1, k[blocked[i]][c]);
        end
    wait_idle();

    // generators first, so each queue fills early
    start = plan();
    foreach (blocked[i]) begin
      int p;
      int at;
      p = blocked[i];
      at = start + first_send[i];
      send_data(first_link[i], p, generator[i], 0, start_value[p][generator[i]], at);
      for (int c = 0; c < CONTEXTS; c++)
        if (accumulates[p][c]) begin
          at++;
          send_data(first_link[i], p, c, 0, start_value[p][c], at);
        end
    end

    // a token behind the blocked head of tile 0
    v = $urandom;
    send_data(0, 0, 5, 0, v, start + 100);

    stop = start + 300;
    rewrite = start + 400;
    foreach (blocked[i])
      send_template(1, blocked[i], 0, stop_template(), stop + i);
    foreach (blocked[i])
      send_template(1, blocked[i], 1, pass_template(blocked[i], 1), rewrite + i);
    release_at = rewrite + 40;
    wait_until(release_at);
    if (got_token[0].size() != 0)
      fail("link_out0 sent while its credits were withheld");
    if (got_token[1].size() != 0)
      fail("token behind the blocked head left before the link was released");
    out_hold[0] = 0;
    wait_idle(150);

    // generator streams
    foreach (blocked[i]) begin
      int p;
      int g;
      p = blocked[i];
      g = generator[i];
      generated[i] = 0;
      for (int n = 0; n < got_token[0].size(); n++) begin
        token_t seen;
        seen = got_token[0][n];
        if (seen.pe == p && seen.tag == g && seen.slot == 0)
          generated[i]++;
      end
      for (int m = 1; m <= generated[i]; m++)
        expect_token(0, out_token(p, g, 0, repeat_op(OP_ADD, start_value[p][g], k[p][g], m)), -1, release_at);
    end
    $display("generators of tiles 0, 1 and 3 sent %0d, %0d and %0d tokens before blocking",
             generated[0], generated[1], generated[2]);
    if (generated[0] < 4 || generated[1] < 4 || generated[2] < 4)
      fail("a generator sent fewer than 4 tokens into the blocked link");
    expect_token(1, out_token(6, 6, 1, v), -1, release_at);

    // local accumulators and the count of issues
    foreach (blocked[i]) begin
      int p;
      int window;
      int local_ops;
      int most;
      int fewest;
      int ops [CONTEXTS];
      p = blocked[i];
      window = rewrite + i + CONFIG_APPLY - start - first_send[i] - LINK_TO_ISSUE;
      local_ops = 0;
      most = 0;
      fewest = NEVER;
      for (int c = 0; c < CONTEXTS; c++) begin
        ops[c] = -1;
        if (!accumulates[p][c])
          continue;
        for (int m = 0; m < got_token[0].size(); m++) begin
          token_t seen;
          seen = got_token[0][m];
          if (seen.pe == p && seen.tag == c && seen.slot == 1) begin
            ops[c] = count_ops(OP_ADD, start_value[p][c], k[p][c], seen.value, 1000);
            expect_token(0, seen, -1, release_at);
          end
        end
        if (ops[c] < 0)
          fail($sformatf("tile %0d context %0d: no readable accumulator", p, c));
        else
          local_ops += ops[c];
        if (ops[c] > most)
          most = ops[c];
        if (ops[c] < fewest)
          fewest = ops[c];
      end
      $display("tile %0d issued %0d operations in %0d cycles while blocked", p, local_ops + generated[i], window);
      if (local_ops + generated[i] != window)
        fail($sformatf("tile %0d issued %0d operations in %0d cycles with a blocked head",
                       p, local_ops + generated[i], window));

      // a non-sending context stays in the round robin behind the full queue, so the
      // accumulators of a tile issue equally often, to within one
      $display("tile %0d accumulators issued %0d to %0d operations each", p, fewest, most);
      for (int c = 0; c < CONTEXTS; c++)
        if (accumulates[p][c] && ops[c] >= 0 && ops[c] < most - 1)
          fail($sformatf("tile %0d context %0d: %0d operations while its output was blocked, other accumulators up to %0d",
                         p, c, ops[c], most));
    end
    check_outputs();

    // tile 2 sends every cycle for 1,000 cycles at full credit rate
    send_template(0, 2, 0, generator_template(OP_ADD, OTHER_CLUSTER, 2, 3));
    for (int c = 8; c < 12; c++) begin
      k[2][c] = $urandom | 1;
      start_value[2][c] = $urandom;
      send_init(0, 2, c, 0);
      send_data(0, 2, c, 1, k[2][c]);
    end
    wait_idle();
    start = plan();
    for (int c = 8; c < 12; c++)
      send_data(0, 2, c, 0, start_value[2][c], start + c - 8);
    stop = start + 1020;
    send_template(0, 2, 0, stop_template(), stop);
    wait_idle(40);
    begin
      int first;
      int run;
      int longest;
      int previous;
      first = got_token[0].size();
      longest = 0;
      run = 0;
      previous = -2;
      for (int n = 0; n < got_token[0].size(); n++) begin
        token_t seen;
        seen = got_token[0][n];
        if (seen.pe == 2 && seen.slot == 3) begin
          run = (got_cycle[0][n] == previous + 1) ? run + 1 : 1;
          previous = got_cycle[0][n];
          if (run > longest)
            longest = run;
        end
      end
      $display("tile 2 sent on %0d consecutive cycles", longest);
      if (longest < 1000)
        fail($sformatf("tile 2 sent on only %0d consecutive cycles", longest));
    end
    for (int c = 8; c < 12; c++) begin
      int n;
      n = 0;
      for (int m = 0; m < got_token[0].size(); m++) begin
        token_t seen;
        seen = got_token[0][m];
        if (seen.pe == 2 && seen.tag == c && seen.slot == 3)
          n++;
      end
      for (int m = 1; m <= n; m++)
        expect_token(0, out_token(2, c, 3, repeat_op(OP_ADD, start_value[2][c], k[2][c], m)));
    end
  endtask

  // collision outcomes

  task automatic test_collision();
    int t;
    int apply;
    logic [31:0] k;
    logic [31:0] k2;
    logic [31:0] v;
    logic [31:0] w;

    // 1: token and local result to one slot at one edge
    send_template(0, 1, 4, make_template(OP_ADD, 0, 0, 1, 1, 1, 2, 0, 0, 0, 0));
    send_init(0, 1, 5, 4);
    k = $urandom;
    send_data(0, 1, 5, 1, k);
    wait_idle();
    v = $urandom;
    w = $urandom;
    t = plan();
    send_data(0, 1, 5, 0, v, t);
    send_data(0, 1, 5, 2, w, t + LINK_TO_ISSUE);
    wait_idle();
    t = plan();
    send_template(0, 1, 4, make_template(OP_PASS, 2, 0, 2, 0, 0, 0, 1, OTHER_CLUSTER, 1, 0), t);
    expect_token(0, out_token(1, 5, 0, v + k), t + CONFIG_APPLY + 1 + ISSUE_TO_LINK);
    wait_idle(20);

    // 2: a token lands at the edge that ends the issue of its slot
    send_template(0, 2, 4, pass_template(2, 0));
    send_init(0, 2, 6, 4);
    wait_idle();
    v = $urandom;
    w = $urandom;
    t = plan();
    send_data(0, 2, 6, 0, v, t);
    send_data(0, 2, 6, 0, w, t + 1);
    expect_token(0, out_token(2, 6, 0, v), t + LINK_TO_LINK);
    expect_token(0, out_token(2, 6, 0, w), t + 1 + LINK_TO_LINK);
    wait_idle(20);

    // 3: a token for a present slot overwrites it
    send_template(0, 3, 4, make_template(OP_SUB, 0, 0, 1, 0, 0, 0, 1, OTHER_CLUSTER, 3, 0));
    send_init(0, 3, 7, 4);
    wait_idle();
    t = plan();
    send_data(0, 3, 7, 0, $urandom, t);
    v = $urandom;
    w = $urandom;
    send_data(0, 3, 7, 0, v, t + 1);
    send_data(0, 3, 7, 1, w, t + 2);
    expect_token(0, out_token(3, 7, 0, v - w), t + 2 + LINK_TO_LINK);
    wait_idle(20);

    // 4: tokens for an inactive context, and one landing in the apply cycle of its initialization
    send_template(1, 4, 4, pass_template(4, 0));
    wait_idle();
    send_data(1, 4, 8, 0, $urandom);
    t = plan();
    send_init(0, 4, 9, 4, t);
    send_data(1, 4, 9, 0, $urandom, t);
    v = $urandom;
    send_data(1, 4, 9, 0, v, t + 1);
    expect_token(1, out_token(4, 9, 0, v), t + 1 + LINK_TO_LINK);
    wait_idle(30);
    check_outputs();

    // 5a: template rewrite applied in cycle A. context 10 issues up to A-1 with the old
    // template and from A+1 with the new one, and context 11 issues in A
    send_template(1, 5, 6, forward_template(5, 0, OP_ADD));
    send_template(1, 5, 7, forward_template(5, 1, OP_XOR));
    send_init(1, 5, 10, 6);
    send_init(1, 5, 11, 7);
    k = $urandom;
    k2 = $urandom;
    send_data(1, 5, 10, 1, k);
    send_data(1, 5, 11, 1, k2);
    wait_idle();
    apply = plan(20);
    send_template(1, 5, 6, forward_template(5, 2, OP_SUB), apply - CONFIG_APPLY);
    for (int land = apply - 5; land <= apply + 3; land++) begin
      v = $urandom;
      if (land == apply - 1) begin
        send_data(0, 5, 11, 0, v, land - 3);
        expect_token(1, out_token(5, 11, 1, v ^ k2), apply + ISSUE_TO_LINK);
      end else begin
        send_data(0, 5, 10, 0, v, land - 3);
        if (land < apply)
          expect_token(1, out_token(5, 10, 0, v + k), land + 1 + ISSUE_TO_LINK);
        else
          expect_token(1, out_token(5, 10, 2, v - k), land + 1 + ISSUE_TO_LINK);
      end
    end
    wait_idle(20);

    // 5b: one token per cycle through the apply cycle. the token that lands
    // at A-1 waits through A and is overwritten by the one landing at A
    send_template(1, 6, 8, forward_template(6, 0, OP_ADD));
    send_init(1, 6, 12, 8);
    k = $urandom;
    send_data(1, 6, 12, 1, k);
    wait_idle();
    apply = plan(20);
    send_template(1, 6, 8, forward_template(6, 3, OP_XOR), apply - CONFIG_APPLY);
    for (int land = apply - 4; land <= apply + 2; land++) begin
      v = $urandom;
      send_data(0, 6, 12, 0, v, land - 3);
      if (land < apply - 1)
        expect_token(1, out_token(6, 12, 0, v + k), land + 1 + ISSUE_TO_LINK);
      else if (land >= apply)
        expect_token(1, out_token(6, 12, 3, v ^ k), land + 1 + ISSUE_TO_LINK);
    end
    wait_idle(20);

    // 6: initialization of a running accumulator. a result written after the
    // apply edge sets presence again, and one written at the apply edge does not
    send_template(0, 7, 9, accumulate_template(OP_ADD));
    send_template(0, 7, 10, pass_template(7, 0));
    send_init(0, 7, 14, 9);
    send_init(0, 7, 15, 9);
    k = $urandom;
    k2 = $urandom;
    send_data(0, 7, 14, 1, k);
    send_data(0, 7, 15, 1, k2);
    wait_idle();
    v = $urandom;
    t = plan();
    send_data(1, 7, 14, 0, v, t);
    send_init(1, 7, 14, 10, t + 15);
    expect_token(1, out_token(7, 14, 0, v + 4 * k), t + 18 + 2 + ISSUE_TO_LINK);
    wait_idle(30);
    v = $urandom;
    t = plan();
    send_data(1, 7, 15, 0, v, t);
    send_init(1, 7, 15, 10, t + 12);
    wait_idle(30);
    w = $urandom;
    t = plan();
    send_data(1, 7, 15, 0, w, t);
    expect_token(1, out_token(7, 15, 0, w), t + LINK_TO_LINK);
    wait_idle(20);

    // 8: configuration at both link heads, one per cycle, alternating
    begin
      int from;
      int pulses [2][$];
      from = cycle;
      for (int i = 4; i < 16; i++) begin
        send_template(0, 0, i, pass_template(0, i % 4));
        send_template(1, 4, i, pass_template(4, i % 4));
      end
      send_init(0, 0, 20, 15);
      send_init(1, 4, 20, 15);
      wait_idle(20);
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < in_credit_log[l].size(); i++)
          if (in_credit_log[l][i] >= from && in_credit_log[l][i] < from + 40)
            pulses[l].push_back(in_credit_log[l][i]);
      for (int l = 0; l < 2; l++) begin
        if (pulses[l].size() != 13)
          fail($sformatf("link_in%0d: %0d credits for 13 configuration packets", l, pulses[l].size()));
        for (int i = 1; i < pulses[l].size() - 1; i++)
          if (pulses[l][i] != pulses[l][i - 1] + 2)
            fail($sformatf("link_in%0d credits in cycles %0d and %0d with both heads configuration",
                           l, pulses[l][i - 1], pulses[l][i]));
      end
      for (int i = 0; i < pulses[0].size(); i++)
        for (int j = 0; j < pulses[1].size(); j++)
          if (pulses[0][i] == pulses[1][j] && i < pulses[0].size() - 1 && j < pulses[1].size() - 1)
            fail($sformatf("decoder took two packets in cycle %0d", pulses[0][i] - 1));
      v = $urandom;
      w = $urandom;
      t = plan();
      send_data(0, 0, 20, 0, v, t);
      send_data(1, 4, 20, 0, w, t);
      expect_token(0, out_token(0, 20, 3, v), t + LINK_TO_LINK);
      expect_token(1, out_token(4, 20, 3, w), t + LINK_TO_LINK);
      wait_idle(20);
    end
  endtask

  // second review cases

  task automatic test_review();
    int t;
    logic [31:0] v;
    logic [31:0] k;
    bit sends;

    // c: tokens for contexts never initialized after reset
    send_template(0, 1, 0, pass_template(1, 0));
    send_template(0, 1, 1, pass_template(1, 1));
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      send_data(0, 1, c, 0, $urandom);
      send_data(0, 1, c, 1, $urandom);
    end
    send_data(0, 1, CONTEXTS - 1, 0, $urandom);
    wait_idle(40);
    check_outputs();
    if (got_token[0].size() != 0)
      fail("an uninitialized context sent a token");
    send_init(0, 1, 0, 0);
    wait_idle();
    v = $urandom;
    t = plan();
    send_data(0, 1, 0, 0, v, t);
    expect_token(0, out_token(1, 0, 0, v), t + LINK_TO_LINK);
    wait_idle(20);

    // a: acc = acc + x with acc kept and written back to its own slot
    send_template(0, 2, 3, make_template(OP_ADD, 0, 1, 1, 0, 1, 0, 1, OTHER_CLUSTER, 2, 0));
    send_init(0, 2, 4, 3);
    wait_idle();
    t = plan();
    send_data(0, 2, 4, 0, 32'd10, t);
    send_data(0, 2, 4, 1, 32'd1, t + 2);
    send_data(0, 2, 4, 1, 32'd2, t + 3);
    expect_token(0, out_token(2, 4, 0, 32'd11), t + 2 + LINK_TO_LINK);
    expect_token(0, out_token(2, 4, 0, 32'd13), t + 2 + LINK_TO_LINK + 4);
    wait_idle(30);

    // b: the template changes whether the operation sends, in the cycle after its grant
    k = $urandom;
    send_template(0, 3, 6, forward_template(3, 0, OP_ADD));
    send_init(0, 3, 5, 6);
    send_data(0, 3, 5, 1, k);
    wait_idle();
    sends = 1;
    t = plan(10);
    for (int event_index = 0; event_index < 16; event_index++) begin
      int land;
      land = t + 8 * event_index;
      v = $urandom;
      send_data(0, 3, 5, 0, v, land - 3);
      send_template(1, 3, 6, sends ? make_template(OP_ADD, 0, 0, 1, 1, 1, 2, 0, 0, 0, 0)
                                   : forward_template(3, 0, OP_ADD), land - 1);
      if (sends)
        expect_token(0, out_token(3, 5, 0, v + k), land + 1 + ISSUE_TO_LINK);
      sends = !sends;
    end
    wait_idle(20);
    t = plan();
    for (int i = 0; i < 12; i++) begin
      v = $urandom;
      send_data(0, 3, 5, 0, v, t + i);
      expect_token(0, out_token(3, 5, 0, v + k), t + i + LINK_TO_LINK);
    end
    wait_idle(20);
  endtask

  // reset in mid-traffic

  task automatic test_reset();
    int offsets [5] = '{2, -2, 0, 1, -1};
    foreach (offsets[i]) begin
      int from;
      int reset_end;
      int t;
      int count;

      // random state from a part of the relay traffic
      feed_model = 1;
      relay_configure();
      wait_idle(0);
      count = $urandom_range(40, 200);
      t = plan(8);
      relay_inject(t, count);
      wait_until(t + $urandom_range(count + 40));

      pulse_reset(offsets[i], from, reset_end);
      feed_model = 0;
      $display("reset: rst_n low in cycles %0d..%0d, cluster released in %0d, router in %0d",
               from, from + RESET_MIN - 1, reset_end, reset_end + offsets[i]);

      // first send in the cycle after the first grant. contexts 3 of tile 6 and
      // 2 of tile 1 held state before the reset and must drop their tokens now
      wait_until(router_reset_until);
      t = reset_end + LINK_GRANT_DELAY + 1;
      send_template(0, 1, 0, pass_template(1, 0), t);
      send_init(0, 1, 2, 0, t + 1);
      send_data(1, 6, 3, 0, $urandom, t);
      send_data(1, 6, 3, 1, $urandom, t + 1);
      send_template(1, 6, 0, pass_template(6, 2), t + 2);
      send_init(1, 6, 3, 0, t + 3);
      for (int n = 0; n < 12; n++) begin
        logic [31:0] v;
        v = $urandom;
        send_data(0, 1, 2, 0, v, t + 2 + n);
        expect_token(0, out_token(1, 2, 0, v), t + 2 + n + LINK_TO_LINK);
        v = $urandom;
        send_data(1, 6, 3, 0, v, t + 4 + n);
        expect_token(1, out_token(6, 3, 2, v), t + 4 + n + LINK_TO_LINK);
      end
      wait_idle(30);
      check_link_grants(from + 3, reset_end, reset_end + LINK_GRANT_DELAY + 2);
      check_outputs();
      check_idle_credits();
    end
  endtask

  // model-checked sweeps

  // tokens of a burst can leave the tiles well after its last packet went in
  task automatic wait_drained(int extra = 12);
    int limit;
    wait_idle(extra);
    limit = cycle + 400;
    while (cycle < limit && (got_token[0].size() < expected[0].size() || got_token[1].size() < expected[1].size()))
      tick();
    tick(extra);
  endtask

  function automatic void expect_model(int stream = -1);
    if (model.run() < 0)
      fail("model did not settle");
    for (int l = 0; l < 2; l++)
      while (model.link_out[l].size() > 0)
        expect_token(l, model.link_out[l].pop_front(), -1, -1, stream);
  endfunction

  // all traffic for a tile uses one link, which keeps its packets and tokens in order
  function automatic void drive_template(int p, int index, template_t word, int stream = -1);
    send(link_of_tile(p), template_packet(p, index, word));
    expect_model(stream);
  endfunction

  function automatic void drive_init(int p, int context_index, int pointer);
    send(link_of_tile(p), init_packet(p, context_index, pointer, $urandom));
    expect_model();
  endfunction

  function automatic void drive_data(int p, int tag, int slot, logic [31:0] value, int stream = -1);
    send(link_of_tile(p), data_token($urandom_range(63), p, tag, slot, value));
    expect_model(stream);
  endfunction

  // streams of their own, above every one taken from a token header
  function automatic int context_stream(int p, int c);
    return 65536 + 32 * p + c;
  endfunction

  function automatic template_t readout_template(int p, int slot);
    return make_template(OP_PASS, slot, 0, slot, 0, 0, 0, 1, OTHER_CLUSTER, p, slot);
  endfunction

  // read back every present slot
  task automatic read_back();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < TEMPLATES; index++)
        for (int p = 0; p < TILES; p++)
          drive_template(p, index, readout_template(p, slot));
      wait_drained();
    end
  endtask

  // token and local writes to every slot. after the first slot the rewrites
  // reload every context in place
  function automatic template_t slot_template(int p, int slot);
    logic [3:0] opcodes [4] = '{OP_ADD, OP_SUB, OP_XOR, OP_ADD};
    return make_template(opcodes[slot], (slot + 1) % SLOTS, 0, slot, 0, 1, slot, 1, OTHER_CLUSTER, p, slot);
  endfunction

  task automatic sweep_slots();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < TEMPLATES; index++)
        for (int p = 0; p < TILES; p++)
          drive_template(p, index, slot_template(p, slot));
      if (slot == 0)
        for (int c = 0; c < CONTEXTS; c++)
          for (int p = 0; p < TILES; p++)
            drive_init(p, c, c % TEMPLATES);
      wait_drained();

      // accumulator, then two inputs
      for (int step = 0; step < 3; step++) begin
        for (int c = 0; c < CONTEXTS; c++)
          for (int p = 0; p < TILES; p++)
            drive_data(p, c, (step == 0) ? slot : (slot + 1) % SLOTS, $urandom);
        wait_drained();
      end
    end
    read_back();
  endtask

  // template words and their complements

  // a word whose firing refills both of its sources would fire forever
  function automatic bit refires(template_t word);
    bit present [SLOTS];
    bit keep_a;
    bit keep_b;
    keep_a = word.keep_a && !(word.local_enable && word.local_slot == word.src_a);
    keep_b = word.keep_b && !(word.local_enable && word.local_slot == word.src_b);
    for (int s = 0; s < SLOTS; s++)
      present[s] = 1;
    if (!keep_a)
      present[word.src_a] = 0;
    if (!keep_b)
      present[word.src_b] = 0;
    if (word.local_enable)
      present[word.local_slot] = 1;
    return present[word.src_a] && present[word.src_b];
  endfunction

  // tag override stays on, and both tags stay below 24
  function automatic template_t complement(template_t word);
    template_t flipped;
    flipped = ~word;
    flipped.remote_enable = 1;
    flipped.tag_override = 1;
    return flipped;
  endfunction

  function automatic template_t random_word();
    template_t word;
    do begin
      word = $urandom;
      word.remote_enable = 1;
      word.tag_override = 1;
      word.remote_tag[4:3] = $urandom_range(1, 2);
    end while (word.remote_cluster == CLUSTER_ID || word.remote_cluster == ~CLUSTER_ID
               || refires(word) || refires(complement(word)));
    return word;
  endfunction

  // contexts 16..23 share entries 8..15. every context is named again by a later
  // initialization with another pointer (16..23 name 0..7, and the ignored
  // indices 24..31 name 8..15)
  function automatic int word_pointer(int c, int pass);
    return (c < 16) ? c : 8 + (c - 16 + 3 * pass) % 8;
  endfunction

  task automatic sweep_templates();
    template_t words [TILES][TEMPLATES];
    int order [TILES][CONTEXTS][SLOTS];

    for (int p = 0; p < TILES; p++)
      for (int index = 0; index < TEMPLATES; index++)
        words[p][index] = random_word();

    // entries are written downwards in the first pass and upwards in the second,
    // because a later write would hide one that also landed in another entry
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < TEMPLATES; n++)
        for (int p = 0; p < TILES; p++) begin
          int index;
          index = pass ? n : TEMPLATES - 1 - n;
          drive_template(p, index, pass ? complement(words[p][index]) : words[p][index]);
        end
      for (int c = 0; c < CONTEXTS; c++)
        for (int p = 0; p < TILES; p++)
          drive_init(p, c, word_pointer(c, pass));
      for (int c = 16; c < 32; c++)
        for (int p = 0; p < TILES; p++)
          drive_init(p, c, (c < CONTEXTS) ? word_pointer(c, pass) : (c + 1) % TEMPLATES);
      wait_drained();

      // sources last, to keep a local result in another slot
      for (int p = 0; p < TILES; p++)
        for (int c = 0; c < CONTEXTS; c++) begin
          template_t word;
          int n;
          word = model.templates[p][model.pointer[p][c]];
          n = 0;
          for (int s = 0; s < SLOTS; s++)
            if (s != word.src_a && s != word.src_b)
              order[p][c][n++] = s;
          order[p][c][n++] = word.src_a;
          if (word.src_b != word.src_a)
            order[p][c][n++] = word.src_b;
          while (n < SLOTS)
            order[p][c][n++] = -1;
        end
      for (int step = 0; step < SLOTS; step++) begin
        for (int c = 0; c < CONTEXTS; c++)
          for (int p = 0; p < TILES; p++)
            if (order[p][c][step] >= 0)
              drive_data(p, c, order[p][c][step], $urandom, context_stream(p, c));
        wait_drained();
      end

      // refill consumed sources
      for (int step = 0; step < 2; step++) begin
        for (int c = 0; c < CONTEXTS; c++)
          for (int p = 0; p < TILES; p++) begin
            template_t word;
            word = model.templates[p][model.pointer[p][c]];
            if (!model.presence[p][c][word.src_a])
              drive_data(p, c, word.src_a, $urandom, context_stream(p, c));
            else if (!model.presence[p][c][word.src_b])
              drive_data(p, c, word.src_b, $urandom, context_stream(p, c));
          end
        wait_drained();
      end
      read_back();
      check_outputs();
    end
  endtask

  // every opcode, and every shift amount
  task automatic sweep_alu();
    int shift_entry [8] = '{OP_SLL, OP_SRL, OP_SRA, OP_SLL, OP_SRL, OP_SRA, OP_SLL, OP_SRL};
    int pointer [CONTEXTS];
    int share_index [CONTEXTS];
    int share_count [TEMPLATES];

    for (int index = 0; index < TEMPLATES; index++)
      share_count[index] = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pointer[c] = (c < TEMPLATES) ? c : shift_entry[c - TEMPLATES];
      share_index[c] = share_count[pointer[c]];
      share_count[pointer[c]]++;
    end
    for (int index = 0; index < TEMPLATES; index++)
      for (int p = 0; p < TILES; p++)
        drive_template(p, index, make_template(index[3:0], 0, 0, 1, 0, 0, 0, 1, OTHER_CLUSTER, p, 2));
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        drive_init(p, c, pointer[c]);
    wait_drained();

    for (int round = 0; round < 11; round++) begin
      for (int c = 0; c < CONTEXTS; c++)
        for (int p = 0; p < TILES; p++) begin
          logic [31:0] a;
          logic [31:0] b;
          a = $urandom;
          b = $urandom;
          case ($urandom_range(3))
            0: b = a;
            1: b = a + $urandom_range(1, 3);
            2: b[31] = !a[31];
            default: ;
          endcase
          if (pointer[c] >= OP_SLL && pointer[c] <= OP_SRA)
            b[4:0] = (round * share_count[pointer[c]] + share_index[c]) % 32;
          drive_data(p, c, 0, a);
          drive_data(p, c, 1, b);
        end
      wait_drained();
    end
    check_outputs();
  endtask

  task automatic test_sweep();
    feed_model = 1;
    sweep_slots();
    check_outputs();
    sweep_templates();
    sweep_alu();
  endtask

  // link credits and grant order

  function automatic int tile_stream(int p);
    return 98304 + p;
  endfunction

  task automatic test_order();
    template_t wait_word;
    int start;

    // link_out1 withheld from power-up
    feed_model = 1;
    for (int p = 4; p < TILES; p++) begin
      drive_template(p, 0, pass_template(p, 1));
      for (int c = 0; c < 6; c++)
        drive_init(p, c, 0);
    end
    for (int c = 0; c < 6; c++)
      for (int p = 4; p < TILES; p++)
        drive_data(p, c, 0, $urandom);
    wait_idle(100);
    if (got_token[1].size() != 0)
      fail($sformatf("link_out1 sent %0d tokens while its credits were withheld", got_token[1].size()));
    out_hold[1] = 0;
    wait_drained();
    check_outputs();

    // grant order. the contexts of a round wait on slot 3 with slot 0 present,
    // and one rewrite makes them all ready in the same cycle. the first round
    // has a single context, which fixes the last grant
    wait_word = make_template(OP_PASS, 3, 0, 3, 0, 0, 0, 1, OTHER_CLUSTER, 0, 0);
    for (int p = 0; p < TILES; p++) begin
      drive_template(p, 5, wait_word);
      drive_template(p, 6, wait_word);
      for (int c = 0; c < CONTEXTS; c++)
        drive_init(p, c, 6);
    end
    wait_drained();
    for (int round = 0; round < 16; round++) begin
      bit member [TILES][CONTEXTS];
      for (int p = 0; p < TILES; p++) begin
        int density;
        int count;
        density = $urandom_range(20, 80);
        count = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          member[p][c] = (round == 0) ? 0 : ($urandom_range(99) < density);
          count += member[p][c];
        end
        if (count == 0)
          member[p][$urandom_range(CONTEXTS - 1)] = 1;
      end
      for (int c = 0; c < CONTEXTS; c++)
        for (int p = 0; p < TILES; p++)
          if (member[p][c])
            drive_init(p, c, 5);
      for (int c = 0; c < CONTEXTS; c++)
        for (int p = 0; p < TILES; p++)
          if (member[p][c])
            drive_data(p, c, 0, $urandom);
      wait_drained();
      for (int p = 0; p < TILES; p++)
        drive_template(p, 5, pass_template(p, 0), tile_stream(p));
      wait_drained();
      for (int p = 0; p < TILES; p++)
        drive_template(p, 5, wait_word);
    end
    wait_drained();
    check_outputs();

    // full-rate burst, both link outputs held mid-way
    for (int p = 0; p < TILES; p++) begin
      drive_template(p, 7, pass_template(p, 3));
      for (int c = 0; c < CONTEXTS; c++)
        drive_init(p, c, 7);
    end
    wait_drained();
    start = plan(10);
    for (int row = 0; row < 4; row++)
      for (int c = 0; c < CONTEXTS; c++)
        for (int l = 0; l < 2; l++) begin
          send(l, data_token($urandom_range(63), 4 * l + row, c, 0, $urandom), start + CONTEXTS * row + c);
          expect_model();
        end
    wait_until(start + 40);
    out_hold[0] = 1;
    out_hold[1] = 1;
    tick(10);
    begin
      int sent [2];
      sent[0] = got_token[0].size();
      sent[1] = got_token[1].size();
      tick(150);
      for (int l = 0; l < 2; l++)
        if (got_token[l].size() != sent[l])
          fail($sformatf("link_out%0d sent %0d tokens with its credits held", l, got_token[l].size() - sent[l]));
    end
    out_hold[0] = 0;
    out_hold[1] = 0;
    wait_drained();
  endtask

  // select among sending contexts
  //
  // tiles 0 and 1 share link_out0 and get half of it each, which keeps their
  // output queues full. on each tile, context 3 never sends and is ready in every
  // cycle, while contexts 9 and 17 send and wait on the reservation limit. both
  // senders must keep getting grants.

  localparam int SHARE_WINDOW = 3000;

  task automatic test_select_share();
    int senders [2] = '{9, 17};
    logic [31:0] result [2][2];
    int sent [2][2];
    int tile_total [2];
    int from;

    // the default credit delay of two edges, not a random one
    out_credit_delay[0] = 2;

    for (int p = 0; p < 2; p++) begin
      send_template(0, p, 0, make_template(OP_OR, 0, 1, 1, 1, 1, 2, 0, 0, 0, 0));
      send_template(0, p, 1, make_template(OP_XOR, 0, 1, 1, 1, 0, 0, 1, OTHER_CLUSTER, p, 0));
      send_init(0, p, 3, 0);
      for (int j = 0; j < 2; j++)
        send_init(0, p, senders[j], 1);
    end
    for (int p = 0; p < 2; p++) begin
      logic [31:0] a;
      logic [31:0] b;
      a = $urandom;
      b = $urandom;
      send_data(0, p, 3, 0, a);
      send_data(0, p, 3, 1, b);
      for (int j = 0; j < 2; j++) begin
        a = $urandom;
        b = $urandom;
        result[p][j] = a ^ b;
        send_data(0, p, senders[j], 0, a);
        send_data(0, p, senders[j], 1, b);
      end
    end
    wait_idle();

    from = plan(100);
    wait_until(from + SHARE_WINDOW);
    for (int p = 0; p < 2; p++) begin
      send_template(0, p, 1, stop_template());
      send_template(0, p, 0, stop_template());
    end
    wait_idle(60);

    // counts in the window
    for (int p = 0; p < 2; p++) begin
      tile_total[p] = 0;
      for (int j = 0; j < 2; j++)
        sent[p][j] = 0;
    end
    for (int n = 0; n < got_token[0].size(); n++) begin
      token_t seen;
      seen = got_token[0][n];
      if (got_cycle[0][n] < from || got_cycle[0][n] >= from + SHARE_WINDOW || seen.pe > 1)
        continue;
      tile_total[seen.pe]++;
      for (int j = 0; j < 2; j++)
        if (seen.tag == senders[j])
          sent[seen.pe][j]++;
    end
    $display("link_out0, %0d cycles: %0d tokens", SHARE_WINDOW, tile_total[0] + tile_total[1]);
    for (int p = 0; p < 2; p++)
      $display("tile %0d: %0d tokens, context %0d sent %0d, context %0d sent %0d",
               p, tile_total[p], senders[0], sent[p][0], senders[1], sent[p][1]);

    // each sender gets at least 40% of its tile's tokens
    for (int p = 0; p < 2; p++) begin
      if (tile_total[p] < SHARE_WINDOW / 4)
        fail($sformatf("tile %0d sent %0d tokens in %0d cycles", p, tile_total[p], SHARE_WINDOW));
      for (int j = 0; j < 2; j++)
        if (10 * sent[p][j] < 4 * tile_total[p])
          fail($sformatf("tile %0d context %0d sent %0d of the tile's %0d tokens",
                         p, senders[j], sent[p][j], tile_total[p]));
    end

    // every token of a sender carries the same value
    for (int p = 0; p < 2; p++)
      for (int j = 0; j < 2; j++) begin
        int n;
        n = 0;
        for (int m = 0; m < got_token[0].size(); m++) begin
          token_t seen;
          seen = got_token[0][m];
          if (seen.pe == p && seen.tag == senders[j])
            n++;
        end
        for (int m = 0; m < n; m++)
          expect_token(0, out_token(p, senders[j], 0, result[p][j]));
      end
  endtask

  // round-robin order among sending contexts
  //
  // each set is made ready on every tile at once by one template write, and its
  // contexts keep slot 0, so the whole set is ready whenever a send is allowed.
  // the tile's tokens must then follow the set in cyclic order from the context after
  // the tile's last sender. the sets were chosen by fault simulation of the select so
  // that a lost term at any bit of any doubling step, in both prefix networks of the
  // sending class, changes the order within two rounds of some set.

  localparam int SPREAD_HOLD = 12;
  localparam int SPREAD_IDLE = 13;
  // generated by scripts/select_sets.py
  localparam int SPREAD_SETS = 62;
  localparam logic [23:0] SPREAD [SPREAD_SETS] = '{
    24'h000080, 24'h000200, 24'h002000, 24'h008000, 24'h080000, 24'h200000, 24'h400000, 24'h800000,
    24'h000003, 24'h000021, 24'h000201, 24'h020001, 24'h002008, 24'h000180, 24'h010100, 24'h001400,
    24'h080800, 24'h005000, 24'h014000, 24'h018000, 24'h050000, 24'h220000, 24'h140000, 24'h180000,
    24'h500000, 24'h600000, 24'h002003, 24'h004003, 24'h010003, 24'h040003, 24'h080003, 24'h100003,
    24'h200003, 24'h400005, 24'h008009, 24'h010101, 24'h020006, 24'h080802, 24'h04000c, 24'h080018,
    24'h010030, 24'h040050, 24'h200060, 24'h1000c0, 24'h240040, 24'h400300, 24'h020600, 24'h040c00,
    24'h103000, 24'h206000, 24'h40c000, 24'h4c0000, 24'h080403, 24'h200803, 24'h801003, 24'h930000,
    24'hf00000, 24'hfe0000, 24'haaaaa0, 24'h555554, 24'hfff800, 24'hffffff
  };

  logic [31:0] spread_value [TILES][CONTEXTS];
  int spread_last [TILES];

  function automatic template_t hold_send_template(int p);
    return make_template(OP_PASS, 0, 1, 0, 1, 0, 0, 1, OTHER_CLUSTER, p, 0);
  endfunction

  // first member of the set after context c, wrapping around (the lowest for c = -1)
  function automatic int next_member(logic [23:0] set, int c);
    for (int n = 1; n <= CONTEXTS; n++)
      if (set[(c + n) % CONTEXTS])
        return (c + n) % CONTEXTS;
    return -1;
  endfunction

  // contexts leaving the set are initialized to the idle template, which clears slot 0
  task automatic spread_members(logic [23:0] old_set, logic [23:0] new_set);
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        if (old_set[c] && !new_set[c])
          send_init(link_of_tile(p), p, c, SPREAD_IDLE);
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        if (new_set[c] && !old_set[c])
          send_init(link_of_tile(p), p, c, SPREAD_HOLD);
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        if (new_set[c] && !old_set[c])
          send_data(link_of_tile(p), p, c, 0, spread_value[p][c]);
    wait_idle(0);
  endtask

  task automatic spread_check(int p, logic [23:0] set, int mark, int least, bit any_start);
    int l;
    int want;
    int count;
    bit wrong;
    l = link_of_tile(p);
    want = next_member(set, spread_last[p]);
    count = 0;
    wrong = 0;
    for (int n = mark; n < got_token[l].size(); n++) begin
      token_t seen;
      seen = got_token[l][n];
      if (seen.pe != p)
        continue;
      if (count == 0 && any_start && seen.tag < CONTEXTS && set[seen.tag])
        want = seen.tag;
      if (seen.tag != want && !wrong) begin
        fail($sformatf("tile %0d, senders %06h: token %0d from context %0d, expected context %0d",
                       p, set, count, seen.tag, want));
        wrong = 1;
      end
      expect_token(l, out_token(p, want, 0, spread_value[p][want]));
      spread_last[p] = want;
      want = next_member(set, want);
      count++;
    end
    if (count < least)
      fail($sformatf("tile %0d, senders %06h: %0d tokens, expected at least %0d", p, set, count, least));
  endtask

  // the set runs for at least two rounds on every tile, four tiles sharing each link
  task automatic spread_run(logic [23:0] set, bit any_start = 0);
    int mark [2];
    int least;
    for (int l = 0; l < 2; l++)
      mark[l] = got_token[l].size();
    for (int p = 0; p < TILES; p++)
      send_template(link_of_tile(p), p, SPREAD_HOLD, hold_send_template(p));
    wait_idle(0);
    least = 2 * $countones(set) + 1;
    tick(6 * least + 20);
    for (int p = 0; p < TILES; p++)
      send_template(link_of_tile(p), p, SPREAD_HOLD, stop_template());
    wait_idle(60);
    for (int p = 0; p < TILES; p++)
      spread_check(p, set, mark[link_of_tile(p)], least, any_start);
  endtask

  task automatic spread_setup();
    feed_model = 0;
    for (int p = 0; p < TILES; p++) begin
      spread_last[p] = -1;
      for (int c = 0; c < CONTEXTS; c++)
        spread_value[p][c] = $urandom;
      send_template(link_of_tile(p), p, SPREAD_HOLD, stop_template());
      send_template(link_of_tile(p), p, SPREAD_IDLE, stop_template());
    end
  endtask

  task automatic test_select_order();
    logic [23:0] members;
    spread_setup();
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        send_init(link_of_tile(p), p, c, SPREAD_IDLE);
    wait_idle();
    members = '0;
    foreach (SPREAD[i]) begin
      spread_members(members, SPREAD[i]);
      members = SPREAD[i];
      spread_run(members, i == 0);
    end
    spread_members(members, '0);
    check_outputs();
    $display("select order: %0d sets of senders on every tile", SPREAD_SETS);
  endtask

  // first grants after reset
  //
  // neither class has a last granted context after a reset, so all 24 senders, made
  // ready at once, must start at context 0. the non-sending class is tested in the same
  // way with every context writing slot 2 once, and a probe token for slot 2 of each
  // context lands one edge after its local write. the local write wins a tie, so a
  // context issued later than its turn keeps its own value instead of the probe's.
  // a second reset then follows a non-sending grant, and a sender and a non-sender
  // made ready in the same cycle must issue the non-sender first.

  task automatic test_select_reset();
    template_t once_word;
    logic [31:0] probe [TILES][CONTEXTS];
    logic [31:0] value [TILES];
    int from;
    int reset_end;
    int start;

    once_word = make_template(OP_PASS, 0, 0, 0, 0, 1, 2, 0, 0, 0, 0);

    // all senders
    pulse_reset(0, from, reset_end);
    wait_until(router_reset_until);
    spread_setup();
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        send_init(link_of_tile(p), p, c, SPREAD_HOLD);
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < TILES; p++)
        send_data(link_of_tile(p), p, c, 0, spread_value[p][c]);
    wait_idle();
    spread_run('1);
    check_outputs();

    // all non-senders. tile 2b writes its template on link_in0 and gets its probes on
    // link_in1, tile 2b+1 the other way round one cycle later
    start = plan(10);
    for (int b = 0; b < TILES / 2; b++) begin
      for (int j = 0; j < 2; j++)
        send_template(j, 2 * b + j, SPREAD_HOLD, once_word, start + 30 * b + j);
      for (int j = 0; j < 2; j++)
        for (int c = 0; c < CONTEXTS; c++) begin
          probe[2 * b + j][c] = $urandom;
          send_data(1 - j, 2 * b + j, c, 2, probe[2 * b + j][c], start + 30 * b + j + 5 + c);
        end
    end
    wait_idle(20);
    for (int p = 0; p < TILES; p++)
      send_template(link_of_tile(p), p, SPREAD_HOLD, readout_template(p, 2));
    for (int p = 0; p < TILES; p++)
      for (int c = 0; c < CONTEXTS; c++)
        expect_token(link_of_tile(p), out_token(p, c, 2, probe[p][c]));
    wait_idle(60);
    check_outputs();

    // a non-sending grant last, then the turn after reset
    for (int p = 0; p < TILES; p++) begin
      send_template(link_of_tile(p), p, SPREAD_HOLD, once_word);
      send_data(link_of_tile(p), p, 0, 0, $urandom);
    end
    wait_idle(20);
    pulse_reset(0, from, reset_end);
    wait_until(router_reset_until);
    for (int p = 0; p < TILES; p++) begin
      value[p] = $urandom;
      send_template(link_of_tile(p), p, SPREAD_HOLD, stop_template());
      send_template(link_of_tile(p), p, SPREAD_IDLE, once_word);
      send_init(link_of_tile(p), p, 9, SPREAD_HOLD);
      send_init(link_of_tile(p), p, 4, SPREAD_IDLE);
      send_data(link_of_tile(p), p, 9, 0, value[p]);
    end
    wait_idle();
    // tiles two cycles apart, so that an early token cannot meet the one of the tile
    // before it at the link output and be held back into its expected cycle
    start = plan(10);
    for (int p = 0; p < TILES; p++) begin
      send_template(0, p, SPREAD_HOLD, pass_template(p, 0), start + 2 * p);
      send_data(1, p, 4, 0, $urandom, start + 2 * p);
      expect_token(link_of_tile(p), out_token(p, 9, 0, value[p]), start + 2 * p + LINK_TO_LINK + 1);
    end
    wait_idle(30);
    check_outputs();
  endtask

  // test mode
  //
  // after a reset on core_clk the cluster runs on scan_clk with test_mode at 1 and
  // scan_en at 0. every token is expected in its exact scan_clk cycle, so a cluster
  // that takes the other edge of scan_clk delivers each one a cycle early.

  function automatic void expect_exit(int l, int at);
    if (model.run() < 0)
      fail("model did not settle");
    if (model.link_out[l].size() != 1) begin
      fail($sformatf("model gave %0d tokens on link %0d", model.link_out[l].size(), l));
      model.link_out[l].delete();
    end else begin
      expect_token(l, model.link_out[l].pop_front(), at);
    end
  endfunction

  // context 5 forwards out of the cluster, context 6 relays to context 5 of tile p + 3
  function automatic void scan_burst(int t);
    for (int p = 0; p < TILES; p++) begin
      send_data(link_of_tile(p), p, 5, 0, $urandom, t + p % 4);
      expect_exit(link_of_tile(p), t + p % 4 + LINK_TO_LINK);
    end
    for (int p = 0; p < TILES; p++) begin
      send_data(link_of_tile(p), p, 6, 0, $urandom, t + 8 + p % 4);
      expect_exit(link_of_tile((p + 3) % TILES), t + 8 + p % 4 + LINK_TO_LINK + HOP);
    end
  endfunction

  function automatic template_t scan_forward(int p);
    return forward_template(p, $urandom_range(3), $urandom_range(OP_XOR));
  endfunction

  task automatic test_scan_clock();
    int t;

    feed_model = 1;
    for (int p = 0; p < TILES; p++) begin
      send_template(link_of_tile(p), p, 1, scan_forward(p));
      send_template(link_of_tile(p), p, 2,
                    make_template(OP_XOR, 0, 0, 1, 1, 0, 0, 1, CLUSTER_ID, (p + 3) % TILES, 0, 1, 5));
      send_init(link_of_tile(p), p, 5, 1);
      send_init(link_of_tile(p), p, 6, 2);
      send_data(link_of_tile(p), p, 5, 1, $urandom);
      send_data(link_of_tile(p), p, 6, 1, $urandom);
    end
    wait_idle();

    // both clocks are low at the switch, so the muxed clock gains no edge
    @(negedge scan_clk);
    @(negedge core_clk);
    #0.1 test_mode = 1'b1;
    tick(4);
    if (test_mode !== 1'b1 || !scan_clk)
      fail("bench clock is not scan_clk after the switch");
    scan_burst(plan());
    wait_idle(30);
    check_outputs();

    // templates rewritten on scan_clk, one decoder slot apart
    t = plan();
    for (int p = 0; p < TILES; p++)
      send_template(link_of_tile(p), p, 1, scan_forward(p), t + 2 * (p % 4) + p / 4);
    scan_burst(t + 10);
    wait_idle(30);
    check_outputs();

    // rst_n is ignored in test mode: contexts stay active and no credits are granted again
    reset_from = plan(2);
    reset_until = reset_from + RESET_MIN;
    wait_until(reset_until + 4);
    scan_burst(plan());
    wait_idle(30);
    check_outputs();
    $display("scan_clock: %0d tokens checked on scan_clk", expected[0].size() + expected[1].size());
  endtask

  // run

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "peak_workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new(CLUSTER_ID);
    router_init();
    if (test == "backpressure")
      out_hold[0] = 1;
    if (test == "order")
      out_hold[1] = 1;

    // the router may return a link_out credit one or two edges after taking a token
    if (test != "peak_workload" && test != "backpressure")
      for (int l = 0; l < 2; l++)
        out_credit_delay[l] = $urandom_range(1, 2);

    power_up();
    check_link_grants(4, reset_until + 2, reset_until + 2 + LINK_GRANT_DELAY + 2);

    case (test)
      "peak_workload": test_peak_workload();
      "accumulate": test_accumulate();
      // select tests share runs, since the bench allows twelve
      "latency": begin
        test_latency();
        test_select_share();
      end
      "config": test_config();
      "contention": test_contention();
      "backpressure": test_backpressure();
      "collision": test_collision();
      "review": test_review();
      "reset": begin
        test_reset();
        test_select_reset();
      end
      "sweep": test_sweep();
      "order": begin
        test_order();
        test_select_order();
      end
      "scan_clock": test_scan_clock();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_idle(30);
    check_outputs();
    check_missing();
    check_idle_credits();
    $display("test %s: %0d cycles, %0d tokens out", test, cycle, got_token[0].size() + got_token[1].size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
