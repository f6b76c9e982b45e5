module dfc_tile #(
    parameter CONTEXTS = 24
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        tok_in_valid,
    input  wire [47:0] tok_in_data,
    output wire        tok_out_valid,
    output wire [47:0] tok_out_data,
    input  wire        tok_out_credit,
    input  wire        cfg_valid,
    input  wire        cfg_kind,
    input  wire [4:0]  cfg_index,
    input  wire [31:0] cfg_data
);

    // chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // reset retiming
    wire clk_reset;
    reg  rst_n_q;

    dfc_clock_gate u_gate_reset (
        .clk        (clk),
        .enable     (1'b1),
        .test_enable(scan_en),
        .gated_clk  (clk_reset)
    );

    always @(posedge clk_reset) begin
        rst_n_q <= rst_n;
    end

    wire reset = ~rst_n_q;

    // input registers
    wire        clk_port;
    reg         in_valid_q;
    reg  [38:0] in_data_q;
    reg         cfg_valid_q;
    reg         cfg_kind_q;
    reg  [4:0]  cfg_index_q;
    reg  [31:0] cfg_data_q;

    dfc_clock_gate u_gate_port (
        .clk        (clk),
        .enable     (1'b1),
        .test_enable(scan_en),
        .gated_clk  (clk_port)
    );

    // the cluster and pe fields are not used inside the tile
    always @(posedge clk_port) begin
        if (reset) begin
            in_valid_q <= 1'b0;
            cfg_valid_q <= 1'b0;
        end else begin
            in_valid_q <= tok_in_valid;
            cfg_valid_q <= cfg_valid;
        end
        in_data_q <= tok_in_data[38:0];
        cfg_kind_q <= cfg_kind;
        cfg_index_q <= cfg_index;
        cfg_data_q <= cfg_data;
    end

    wire [4:0]  in_tag = in_data_q[38:34];
    wire [1:0]  in_slot = in_data_q[33:32];
    wire [31:0] in_value = in_data_q[31:0];

    // context table
    wire [CONTEXTS-1:0]   active;
    wire [CONTEXTS-1:0]   initialize;
    wire [CONTEXTS-1:0]   hold;
    wire [CONTEXTS*4-1:0] pointer;
    wire [CONTEXTS*2-1:0] source_a;
    wire [CONTEXTS*2-1:0] source_b;
    wire [CONTEXTS*4-1:0] need;
    wire [CONTEXTS*4-1:0] consume;
    wire [CONTEXTS-1:0]   sends;
    wire [31:0]           init_word;

    dfc_tile_context #(
        .CONTEXTS(CONTEXTS)
    ) u_context (
        .clk         (clk),
        .scan_en     (scan_en),
        .reset       (reset),
        .cfg_valid   (cfg_valid_q),
        .cfg_kind    (cfg_kind_q),
        .cfg_index   (cfg_index_q),
        .init_pointer(cfg_data_q[11:8]),
        .copy_word   (cfg_kind_q ? init_word : cfg_data_q),
        .active      (active),
        .initialize  (initialize),
        .hold        (hold),
        .pointer     (pointer),
        .source_a    (source_a),
        .source_b    (source_b),
        .need        (need),
        .consume     (consume),
        .sends       (sends)
    );

    // template store
    reg  [4:0]  t_context_q;
    wire [3:0]  t_pointer = pointer[t_context_q*4 +: 4];
    wire [31:0] t_word;

    dfc_tile_template u_template (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (cfg_valid_q & ~cfg_kind_q),
        .write_index(cfg_index_q[3:0]),
        .write_word (cfg_data_q),
        .read_index (t_pointer),
        .read_word  (t_word),
        .init_index (cfg_data_q[11:8]),
        .init_word  (init_word)
    );

    // frame write selects
    reg         w_valid_q;
    reg  [4:0]  w_context_q;
    reg  [31:0] w_result_q;
    reg         w_local_enable_q;
    reg  [1:0]  w_local_slot_q;
    reg         w_remote_enable_q;
    reg  [15:0] w_header_q;

    wire w_local = w_valid_q & w_local_enable_q;

    wire [CONTEXTS*4-1:0] write_token;
    wire [CONTEXTS*4-1:0] write_local;

    genvar context_index;
    genvar slot;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_write
            localparam [4:0] NUMBER = context_index;

            // tokens for a tag beyond CONTEXTS or an inactive context match no word and are dropped
            wire token_hit = in_valid_q & active[context_index] & (in_tag == NUMBER);
            wire local_hit = w_local & (w_context_q == NUMBER);

            for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                localparam [1:0] SLOT = slot;

                assign write_token[context_index*4+slot] = token_hit & (in_slot == SLOT);
                assign write_local[context_index*4+slot] = local_hit & (w_local_slot_q == SLOT);
            end
        end
    endgenerate

    // presence and ready
    wire [CONTEXTS-1:0] ready;
    wire [CONTEXTS-1:0] grant;
    wire                issue;
    wire                issue_send;
    wire                queue_full;

    dfc_tile_presence #(
        .CONTEXTS(CONTEXTS)
    ) u_presence (
        .clk       (clk),
        .scan_en   (scan_en),
        .reset     (reset),
        .set       (write_token | write_local),
        .initialize(initialize),
        .grant     (grant),
        .need      (need),
        .consume   (consume),
        .active    (active),
        .sends     (sends),
        .hold      (hold),
        .queue_full(queue_full),
        .ready     (ready)
    );

    // round-robin select
    dfc_tile_select #(
        .CONTEXTS(CONTEXTS)
    ) u_select (
        .clk    (clk),
        .scan_en(scan_en),
        .reset  (reset),
        .ready     (ready),
        .sends     (sends),
        .grant     (grant),
        .issue     (issue),
        .issue_send(issue_send)
    );

    // frame store
    wire [31:0] operand_a;
    wire [31:0] operand_b;

    dfc_tile_frame #(
        .CONTEXTS(CONTEXTS)
    ) u_frame (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_token(write_token),
        .token_value(in_value),
        .write_local(write_local),
        .local_value(w_result_q),
        .source_a   (source_a),
        .source_b   (source_b),
        .grant      (grant),
        .operand_a  (operand_a),
        .operand_b  (operand_b)
    );

    // granted context number
    reg [4:0] issue_context;
    integer   context_number;

    always @* begin
        issue_context = 5'd0;
        for (context_number = 0; context_number < CONTEXTS; context_number = context_number + 1) begin
            issue_context = issue_context | ({5{grant[context_number]}} & context_number[4:0]);
        end
    end

    // stage valids
    wire clk_valid;
    reg  t_valid_q;
    reg  x_valid_q;

    dfc_clock_gate u_gate_valid (
        .clk        (clk),
        .enable     (1'b1),
        .test_enable(scan_en),
        .gated_clk  (clk_valid)
    );

    always @(posedge clk_valid) begin
        if (reset) begin
            t_valid_q <= 1'b0;
            x_valid_q <= 1'b0;
            w_valid_q <= 1'b0;
        end else begin
            t_valid_q <= issue;
            x_valid_q <= t_valid_q;
            w_valid_q <= x_valid_q;
        end
    end

    // S to T
    wire        clk_t;
    reg  [31:0] t_operand_a_q;
    reg  [31:0] t_operand_b_q;

    dfc_clock_gate u_gate_t (
        .clk        (clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (clk_t)
    );

    always @(posedge clk_t) begin
        t_context_q <= issue_context;
        t_operand_a_q <= operand_a;
        t_operand_b_q <= operand_b;
    end

    // T to X
    wire        t_override = t_word[25];
    wire [4:0]  t_tag = t_override ? t_word[30:26] : t_context_q;
    wire [15:0] t_header = {t_word[24:19], t_word[18:16], t_tag, t_word[15:14]};

    wire        clk_x;
    reg  [4:0]  x_context_q;
    reg  [31:0] x_operand_a_q;
    reg  [31:0] x_operand_b_q;
    reg  [3:0]  x_opcode_q;
    reg         x_local_enable_q;
    reg  [1:0]  x_local_slot_q;
    reg         x_remote_enable_q;
    reg  [15:0] x_header_q;

    dfc_clock_gate u_gate_x (
        .clk        (clk),
        .enable     (t_valid_q),
        .test_enable(scan_en),
        .gated_clk  (clk_x)
    );

    always @(posedge clk_x) begin
        x_context_q <= t_context_q;
        x_operand_a_q <= t_operand_a_q;
        x_operand_b_q <= t_operand_b_q;
        x_opcode_q <= t_word[3:0];
        x_local_enable_q <= t_word[10];
        x_local_slot_q <= t_word[12:11];
        x_remote_enable_q <= t_word[13];
        x_header_q <= t_header;
    end

    // X to W
    wire [31:0] x_result;

    dfc_tile_alu u_alu (
        .opcode   (x_opcode_q),
        .operand_a(x_operand_a_q),
        .operand_b(x_operand_b_q),
        .result   (x_result)
    );

    wire clk_w;

    dfc_clock_gate u_gate_w (
        .clk        (clk),
        .enable     (x_valid_q),
        .test_enable(scan_en),
        .gated_clk  (clk_w)
    );

    always @(posedge clk_w) begin
        w_context_q <= x_context_q;
        w_result_q <= x_result;
        w_local_enable_q <= x_local_enable_q;
        w_local_slot_q <= x_local_slot_q;
        w_remote_enable_q <= x_remote_enable_q;
        w_header_q <= x_header_q;
    end

    // output queue and port
    dfc_tile_output u_output (
        .clk           (clk),
        .scan_en       (scan_en),
        .reset         (reset),
        .issue_send    (issue_send),
        .remote_valid  (w_valid_q & w_remote_enable_q),
        .remote_token  ({w_header_q, w_result_q}),
        .tok_out_credit(tok_out_credit),
        .tok_out_valid (tok_out_valid),
        .tok_out_data  (tok_out_data),
        .queue_full    (queue_full)
    );

endmodule
