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
    wire can_send = (credit_q != 2'd0) | tok_out_credit;
    wire send = can_send & have_token;
    wire pop = send & ~queue_empty;
    wire push = remote_valid & ~(send & queue_empty);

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

    // pointers and counters
    wire clk_control;

    dfc_clock_gate u_gate_control (
        .clk        (clk),
        .enable     (1'b1),
        .test_enable(scan_en),
        .gated_clk  (clk_control)
    );

    always @(posedge clk_control) begin
        if (reset) begin
            tok_out_valid <= 1'b0;
            head_q <= 2'd0;
            tail_q <= 2'd0;
            count_q <= 3'd0;
            credit_q <= 2'd0;
            reserved_q <= 3'd0;
        end else begin
            tok_out_valid <= send;
            head_q <= head_q + {1'b0, pop};
            tail_q <= tail_q + {1'b0, push};
            count_q <= count_q + {2'd0, push} - {2'd0, pop};
            credit_q <= credit_q + {1'b0, tok_out_credit} - {1'b0, send};
            reserved_q <= reserved_q + {2'd0, issue_send} - {2'd0, send};
        end
    end

    // operations in T, X and W that send, plus queued tokens
    assign queue_full = reserved_q[2];

endmodule
