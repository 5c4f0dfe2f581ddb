// Keeps the 48 subband sums in registers, one read-modify-write per cycle, and
// writes them to ram_score as 12 words when a subband ends. The words go out
// one per cycle while the next subband already accumulates, and a result that
// needs a word still waiting writes it out first and restarts it from zero.
module csi_report_sums (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,

    input  logic        item_valid,
    input  logic [4:0]  item_hyp,
    input  logic [11:0] item_se0,
    input  logic [11:0] item_se1,
    input  logic        item_subband_end,
    input  logic        item_report_end,

    output logic        write_valid,
    output logic [7:0]  write_addr,
    output logic [63:0] write_data,
    output logic        sums_done
);

    localparam int WORDS = 12;

    // word i holds values 4i to 4i+3, 16 bits each
    logic [63:0] word_sum [WORDS];

    logic [31:0]      stale;
    logic [WORDS-1:0] pending;
    logic [7:0]       write_base;
    logic [7:0]       subband_base;
    logic             report_end_seen;

    logic [3:0]  item_word;
    logic [1:0]  item_slot0;
    logic [1:0]  item_slot1;
    logic        item_fresh;
    logic [15:0] old0;
    logic [15:0] old1;
    logic [15:0] new0;
    logic [15:0] new1;

    logic [3:0]  lowest_pending;
    logic [3:0]  write_word;
    logic [63:0] selected;
    logic [31:0] write_hyps;

    // value positions of the item
    always_comb begin
        if (item_hyp[4]) begin
            item_word = 4'd4 + 4'(item_hyp[3:1]);
            item_slot0 = {item_hyp[0], 1'b0};
        end else begin
            item_word = 4'(item_hyp[3:2]);
            item_slot0 = item_hyp[1:0];
        end
        item_slot1 = {item_hyp[0], 1'b1};
    end

    // one word is read per cycle
    // An item's own word is read for its update and, if it is pending, also
    // written out. Without an item the lowest pending word goes out.
    always_comb begin
        lowest_pending = '0;
        for (int i = WORDS - 1; i >= 0; i--) begin
            if (pending[i]) begin
                lowest_pending = 4'(i);
            end
        end
    end

    assign write_word = item_valid ? item_word : lowest_pending;
    assign selected = word_sum[write_word];
    assign write_valid = item_valid ? pending[item_word] : |pending;
    assign write_addr = write_base + 8'(write_word);
    assign write_data = selected;

    // accumulate
    assign item_fresh = stale[item_hyp] || pending[item_word];
    assign old0 = selected[16*item_slot0 +: 16];
    assign old1 = selected[16*item_slot1 +: 16];
    assign new0 = (item_fresh ? 16'd0 : old0) + 16'(item_se0);
    assign new1 = (item_fresh ? 16'd0 : old1) + 16'(item_se1);

    // rank 1 words take layer 0 only, rank 2 words alternate layers 0 and 1
    for (genvar i = 0; i < 4; i++) begin : g_rank1_word
        for (genvar q = 0; q < 4; q++) begin : g_value
            always_ff @(posedge clk) begin
                if (item_valid && item_hyp == 5'(4*i + q)) begin
                    word_sum[i][16*q +: 16] <= new0;
                end
            end
        end
    end

    for (genvar i = 4; i < WORDS; i++) begin : g_rank2_word
        for (genvar q = 0; q < 4; q++) begin : g_value
            always_ff @(posedge clk) begin
                if (item_valid && item_hyp == 5'(16 + 2*(i-4) + q/2)) begin
                    word_sum[i][16*q +: 16] <= q % 2 == 0 ? new0 : new1;
                end
            end
        end
    end

    // Each hypothesis compares its own word number, because Yosys reads a
    // variable part-select on the left of an assignment differently from
    // simulators.
    for (genvar hyp = 0; hyp < 32; hyp++) begin : g_write_hyp
        localparam logic [3:0] WORD = (hyp < 16) ? 4'(hyp / 4) : 4'(4 + (hyp - 16) / 2);
        assign write_hyps[hyp] = write_word == WORD;
    end

    // subband bookkeeping
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            stale <= '1;
        end else begin
            for (int hyp = 0; hyp < 32; hyp++) begin
                if (item_valid && item_hyp == 5'(hyp)) begin
                    stale[hyp] <= 1'b0;
                end else if (write_valid && write_hyps[hyp]) begin
                    stale[hyp] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            pending <= '0;
        end else if (item_valid && item_subband_end) begin
            pending <= '1;
        end else if (write_valid) begin
            pending[write_word] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            write_base <= '0;
            subband_base <= '0;
        end else if (item_valid && item_subband_end) begin
            write_base <= subband_base;
            subband_base <= subband_base + 8'(WORDS);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            report_end_seen <= 1'b0;
        end else if (item_valid && item_report_end) begin
            report_end_seen <= 1'b1;
        end
    end

    assign sums_done = report_end_seen && !write_valid;

endmodule
