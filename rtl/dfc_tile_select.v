module dfc_tile_select #(
    parameter CONTEXTS = 24
) (
    input  wire                clk,
    input  wire                scan_en,
    input  wire                reset,
    input  wire [CONTEXTS-1:0] ready,
    input  wire [CONTEXTS-1:0] sends,
    output wire [CONTEXTS-1:0] grant,
    output wire                issue,
    output wire                issue_send
);

    // Sending and non-sending contexts are two classes, each with its own
    // round-robin pointer. A sender is held only by the shared reservation
    // limit, so a pointer common to both classes would be moved by the
    // non-senders granted while the senders wait, and among the senders the
    // select would act as a fixed priority. When both classes have a ready
    // context, the class that was not granted last goes first.
    wire [CONTEXTS-1:0] ready_send = ready & sends;
    wire [CONTEXTS-1:0] ready_local = ready & ~sends;

    wire [CONTEXTS-1:0] grant_send;
    wire [CONTEXTS-1:0] grant_local;
    wire [CONTEXTS-1:0] after_send;
    wire [CONTEXTS-1:0] after_local;
    wire                any_send;
    wire                any_local;

    reg  [CONTEXTS-1:0] after_send_q;
    reg  [CONTEXTS-1:0] after_local_q;
    reg                 send_turn_q;

    dfc_tile_select_class #(
        .CONTEXTS(CONTEXTS)
    ) u_class_send (
        .ready       (ready_send),
        .after_last  (after_send_q),
        .grant       (grant_send),
        .after_grant (after_send),
        .any         (any_send)
    );

    dfc_tile_select_class #(
        .CONTEXTS(CONTEXTS)
    ) u_class_local (
        .ready       (ready_local),
        .after_last  (after_local_q),
        .grant       (grant_local),
        .after_grant (after_local),
        .any         (any_local)
    );

    wire pick_send = send_turn_q ? any_send : ~any_local;

    assign grant = pick_send ? grant_send : grant_local;
    assign issue = any_send | any_local;
    assign issue_send = pick_send & any_send;

    wire clk_pointer;

    dfc_clock_gate u_gate_pointer (
        .clk        (clk),
        .enable     (reset | any_send | any_local),
        .test_enable(scan_en),
        .gated_clk  (clk_pointer)
    );

    // each pointer moves only on a grant of its own class
    always @(posedge clk_pointer) begin
        if (reset) begin
            after_send_q <= {CONTEXTS{1'b0}};
            after_local_q <= {CONTEXTS{1'b0}};
            send_turn_q <= 1'b0;
        end else if (pick_send) begin
            after_send_q <= after_send;
            send_turn_q <= 1'b0;
        end else begin
            after_local_q <= after_local;
            send_turn_q <= 1'b1;
        end
    end

endmodule
