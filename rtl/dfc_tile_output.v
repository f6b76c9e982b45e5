module dfc_tile_output (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        reset,
    input  wire        issue_send,
    input  wire        remote_valid,
    input  wire [47:0] remote_token,
    input  wire        tok_out_credit,
    output reg         tok_out_valid,
    output reg  [47:0] tok_out_data,
    output wire        queue_full
);

    reg [1:0] head_q;
    reg [1:0] tail_q;
    reg [2:0] count_q;
    reg [1:0] credit_q;
    reg [2:0] reserved_q;

    wire [4*48-1:0] entries;

    // send decision, the credit pulse is used in the cycle it arrives
    wire queue_empty = (count_q == 3'd0);
    wire have_token = ~queue_empty | remote_valid;
    wire send_held = have_token & (credit_q != 2'd0);
    wire send = send_held | (have_token & tok_out_credit);

    // entries
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            localparam [1:0] INDEX = entry;

            reg  [47:0] token_q;
            wire        clk_entry;

            // the tail entry is free whenever a token is in W, so it is written without waiting for the send decision
            dfc_clock_gate u_gate_entry (
                .clk        (clk),
                .enable     (remote_valid & (tail_q == INDEX)),
                .test_enable(scan_en),
                .gated_clk  (clk_entry)
            );

            always @(posedge clk_entry) begin
                token_q <= remote_token;
            end

            assign entries[entry*48 +: 48] = token_q;
        end
    endgenerate

    wire [47:0] head = entries[head_q*48 +: 48];

    // output register, data follows the head even without a credit
    wire clk_data;

    dfc_clock_gate u_gate_data (
        .clk        (clk),
        .enable     (have_token),
        .test_enable(scan_en),
        .gated_clk  (clk_data)
    );

    always @(posedge clk_data) begin
        tok_out_data <= queue_empty ? remote_token : head;
    end

    // next state with and without a credit pulse
    // tok_out_credit arrives late in the cycle, so it only selects between two
    // values formed from registered state, to keep the pin within its budget
    wire [1:0] head_sent = head_q + {1'b0, ~queue_empty};
    wire [1:0] tail_sent = tail_q + {1'b0, remote_valid & ~queue_empty};
    wire [1:0] tail_kept = tail_q + {1'b0, remote_valid};
    wire [2:0] count_sent = count_q + {2'd0, remote_valid & ~queue_empty} - {2'd0, ~queue_empty};
    wire [2:0] count_kept = count_q + {2'd0, remote_valid};
    wire [2:0] reserved_sent = reserved_q + {2'd0, issue_send} - 3'd1;
    wire [2:0] reserved_kept = reserved_q + {2'd0, issue_send};

    wire [1:0] head_pulse = have_token ? head_sent : head_q;
    wire [1:0] tail_pulse = have_token ? tail_sent : tail_kept;
    wire [2:0] count_pulse = have_token ? count_sent : count_kept;
    wire [1:0] credit_pulse = have_token ? credit_q : credit_q + 2'd1;
    wire [2:0] reserved_pulse = have_token ? reserved_sent : reserved_kept;

    wire [1:0] head_held = send_held ? head_sent : head_q;
    wire [1:0] tail_held = send_held ? tail_sent : tail_kept;
    wire [2:0] count_held = send_held ? count_sent : count_kept;
    wire [1:0] credit_held = send_held ? credit_q - 2'd1 : credit_q;
    wire [2:0] reserved_held = send_held ? reserved_sent : reserved_kept;

    wire [11:0] state_next;

    dfc_tile_credit_select #(
        .WIDTH(12)
    ) u_credit_select (
        .credit        (tok_out_credit),
        .with_credit   ({head_pulse, tail_pulse, count_pulse, credit_pulse, reserved_pulse} & {12{~reset}}),
        .without_credit({head_held, tail_held, count_held, credit_held, reserved_held} & {12{~reset}}),
        .selected      (state_next)
    );

    // pointers and counters
    wire clk_control;

    dfc_clock_gate u_gate_control (
        .clk        (clk),
        .enable     (1'b1),
        .test_enable(scan_en),
        .gated_clk  (clk_control)
    );

    // reset is folded into both select inputs, so the select stays the last gate
    always @(posedge clk_control) begin
        {head_q, tail_q, count_q, credit_q, reserved_q} <= state_next;
    end

    always @(posedge clk_control) begin
        if (reset) begin
            tok_out_valid <= 1'b0;
        end else begin
            tok_out_valid <= send;
        end
    end

    // operations in T, X and W that send, plus queued tokens
    assign queue_full = reserved_q[2];

endmodule
