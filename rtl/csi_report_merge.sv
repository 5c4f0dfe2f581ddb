// Merges the lane results into one result per cycle. Each result waits in its
// lane's slot, and the slots drain lowest lane first, but only results of the
// RB being drained may leave, so the next RB never overtakes the current one.
// With one result per lane every eight cycles, no result waits more than
// three cycles.
module csi_report_merge #(
    parameter int N_LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,

    input  logic [N_LANES-1:0]   res_valid,
    input  logic [5*N_LANES-1:0] res_hyp,
    input  logic [12*N_LANES-1:0] res_se0,
    input  logic [12*N_LANES-1:0] res_se1,

    output logic                 item_valid,
    output logic [4:0]           item_hyp,
    output logic [11:0]          item_se0,
    output logic [11:0]          item_se1,
    output logic                 item_subband_end,
    output logic                 item_report_end
);

    localparam int RBS = 100;
    localparam int HYPS = 32;

    logic [N_LANES-1:0] slot_valid;
    logic [N_LANES-1:0] slot_parity;
    logic [4:0]         slot_hyp [N_LANES];
    logic [11:0]        slot_se0 [N_LANES];
    logic [11:0]        slot_se1 [N_LANES];

    logic [5:0] arrive_count;
    logic       arrive_parity;
    logic [5:0] arrive_next;

    logic [4:0] drain_count;
    logic       drain_parity;
    logic [6:0] drain_rb;

    logic [N_LANES-1:0] eligible;
    logic [N_LANES-1:0] pick;
    logic               pick_valid;
    logic [4:0]         pick_hyp;
    logic [11:0]        pick_se0;
    logic [11:0]        pick_se1;
    logic               rb_end;

    // arrivals in one cycle always belong to the same RB
    always_comb begin
        arrive_next = arrive_count;
        for (int lane = 0; lane < N_LANES; lane++) begin
            arrive_next = arrive_next + 6'(res_valid[lane]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            arrive_count <= '0;
            arrive_parity <= 1'b0;
        end else if (arrive_next == 6'(HYPS)) begin
            arrive_count <= '0;
            arrive_parity <= !arrive_parity;
        end else begin
            arrive_count <= arrive_next;
        end
    end

    // oldest RB first, then lowest lane
    always_comb begin
        eligible = slot_valid & ~(slot_parity ^ {N_LANES{drain_parity}});
        pick_valid = |eligible;
        pick = '0;
        pick_hyp = '0;
        pick_se0 = '0;
        pick_se1 = '0;
        for (int lane = N_LANES - 1; lane >= 0; lane--) begin
            if (eligible[lane]) begin
                pick = '0;
                pick[lane] = 1'b1;
                pick_hyp = slot_hyp[lane];
                pick_se0 = slot_se0[lane];
                pick_se1 = slot_se1[lane];
            end
        end
    end

    // slots
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_slot
        always_ff @(posedge clk) begin
            if (!rst_n || start) begin
                slot_valid[lane] <= 1'b0;
            end else if (res_valid[lane]) begin
                slot_valid[lane] <= 1'b1;
            end else if (pick[lane]) begin
                slot_valid[lane] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (res_valid[lane]) begin
                slot_parity[lane] <= arrive_parity;
                slot_hyp[lane] <= res_hyp[5*lane +: 5];
                slot_se0[lane] <= res_se0[12*lane +: 12];
                slot_se1[lane] <= res_se1[12*lane +: 12];
            end
        end
    end

    // drain position
    assign rb_end = drain_count == 5'(HYPS - 1);

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            drain_count <= '0;
            drain_parity <= 1'b0;
            drain_rb <= '0;
        end else if (pick_valid) begin
            drain_count <= drain_count + 5'd1;
            if (rb_end) begin
                drain_parity <= !drain_parity;
                drain_rb <= drain_rb + 7'd1;
            end
        end
    end

    // merged result
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            item_valid <= 1'b0;
        end else begin
            item_valid <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid) begin
            item_hyp <= pick_hyp;
            item_se0 <= pick_se0;
            item_se1 <= pick_se1;
            item_subband_end <= rb_end && (drain_rb[2:0] == 3'd7 || drain_rb == 7'(RBS - 1));
            item_report_end <= rb_end && drain_rb == 7'(RBS - 1);
        end
    end

endmodule
