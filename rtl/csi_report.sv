// Sums the lane results per subband, picks RI, PMI and CQI and sends the
// report. After the last RB we read the 156 score words back across the
// subbands to form the wideband sums and find the best hypothesis, then read
// its 13 subband words once more for the subband CQI.
module csi_report #(
    parameter int N_LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  port_rst_n,
    input  logic                  start,

    input  logic [N_LANES-1:0]    res_valid,
    input  logic [5*N_LANES-1:0]  res_hyp,
    input  logic [12*N_LANES-1:0] res_se0,
    input  logic [12*N_LANES-1:0] res_se1,

    input  logic [3:0]            report_id,
    input  logic [15:0]           clamp_count,
    input  logic [15:0]           drop_count,
    input  logic [15:0]           discard_count,

    output logic                  r_ce,
    output logic                  r_we,
    output logic [7:0]            r_addr,
    output logic [63:0]           r_wdata,
    input  logic [63:0]           r_rdata,

    output logic                  rpt_valid,
    output logic                  rpt_last,
    output logic [63:0]           rpt_data,
    input  logic                  rpt_ready,

    output logic                  results_done,
    output logic                  report_done,
    output logic                  report_busy
);

    localparam int WORDS = 12;
    localparam int SUBBANDS = 13;

    typedef enum logic [2:0] {
        IDLE,
        ACCUM,
        SCAN,
        SUBBAND,
        SEND
    } state_t;

    state_t state;

    logic        item_valid;
    logic [4:0]  item_hyp;
    logic [11:0] item_se0;
    logic [11:0] item_se1;
    logic        item_subband_end;
    logic        item_report_end;

    logic        write_valid;
    logic [7:0]  write_addr;
    logic [63:0] write_data;
    logic        sums_done;

    logic       read_request;
    logic       read_done;
    logic [1:0] read_wait;
    logic [3:0] read_sub;
    logic [3:0] read_word;
    logic [7:0] read_addr;

    logic [2:0] tag_valid;
    logic [2:0] tag_first;
    logic [2:0] tag_last;
    logic [3:0] tag_word [3];
    logic       data_valid;
    logic       data_first;
    logic       data_last;
    logic [3:0] data_word;

    logic [19:0] wide_sum [4];
    logic [19:0] wide_next [4];
    logic [3:0]  candidate_word;
    logic [2:0]  candidate_left;
    logic [1:0]  candidate_index;

    logic        compare_valid;
    logic [4:0]  compare_hyp;
    logic [19:0] compare_total;
    logic [19:0] compare_w0;
    logic [19:0] compare_w1;

    logic [4:0]  best_hyp;
    logic [19:0] best_total;
    logic [19:0] best_w0;
    logic [19:0] best_w1;

    logic        scan_idle;
    logic [3:0]  best_word;
    logic [1:0]  best_slot0;
    logic        best_rank2;

    logic [15:0] field0;
    logic [15:0] field1;
    logic        field_last;
    logic        eval0;
    logic        eval1;
    logic [1:0]  wide_step;
    logic [19:0] cqi_total;
    logic        cqi_wideband;
    logic        cqi_short;
    logic [3:0]  cqi_value;
    logic [3:0]  wide_cqi0;
    logic [3:0]  wide_cqi1;
    logic [4*SUBBANDS-1:0] sub_cqi0;
    logic [4*SUBBANDS-1:0] sub_cqi1;

    logic [55:0] beat0;
    logic [55:0] beat1;
    logic [55:0] beat2;
    logic [55:0] beat3;
    logic [55:0] send_data;
    logic [1:0]  send_beat;
    logic        send_done;
    logic        push;
    logic        pop;
    logic        write_entry;
    logic        read_entry;
    logic        buffer_full;
    logic [55:0] entry0_data;
    logic [55:0] entry1_data;
    logic        entry0_last;
    logic        entry1_last;

    csi_report_merge #(
        .N_LANES(N_LANES)
    ) u_merge (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .res_valid(res_valid),
        .res_hyp(res_hyp),
        .res_se0(res_se0),
        .res_se1(res_se1),
        .item_valid(item_valid),
        .item_hyp(item_hyp),
        .item_se0(item_se0),
        .item_se1(item_se1),
        .item_subband_end(item_subband_end),
        .item_report_end(item_report_end)
    );

    csi_report_sums u_sums (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .item_valid(item_valid),
        .item_hyp(item_hyp),
        .item_se0(item_se0),
        .item_se1(item_se1),
        .item_subband_end(item_subband_end),
        .item_report_end(item_report_end),
        .write_valid(write_valid),
        .write_addr(write_addr),
        .write_data(write_data),
        .sums_done(sums_done)
    );

    // phases
    assign results_done = state == ACCUM && sums_done;
    assign scan_idle = read_done && tag_valid == 3'd0 && candidate_left == 3'd0 && !compare_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (start) begin
            state <= ACCUM;
        end else begin
            case (state)
                ACCUM: begin
                    if (sums_done) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (scan_idle) begin
                        state <= SUBBAND;
                    end
                end
                SUBBAND: begin
                    if (eval1 && field_last) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (send_done && !rpt_valid) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_busy <= 1'b0;
            report_done <= 1'b0;
        end else begin
            report_done <= state == SEND && send_done && !rpt_valid;
            if (start) begin
                report_busy <= 1'b1;
            end else if (state == SEND && send_done && !rpt_valid) begin
                report_busy <= 1'b0;
            end
        end
    end

    // read sequence
    // The scan walks word i over all subbands (address 12 s + i) and waits
    // three cycles after each word, because the candidates are compared
    // straight out of the wideband sums. The subband pass reads the best word
    // of every subband on every other cycle, since both codewords share one
    // CQI table.
    assign best_rank2 = best_hyp[4];
    assign best_word = best_rank2 ? 4'd4 + 4'(best_hyp[3:1]) : 4'(best_hyp[3:2]);
    assign best_slot0 = best_rank2 ? {best_hyp[0], 1'b0} : best_hyp[1:0];

    assign read_request = !read_done && read_wait == 2'd0 && (state == SCAN || state == SUBBAND);

    always_ff @(posedge clk) begin
        if (state == ACCUM || (state == SCAN && scan_idle)) begin
            read_done <= 1'b0;
            read_wait <= '0;
            read_sub <= '0;
            read_word <= '0;
            read_addr <= state == SCAN ? 8'(best_word) : 8'd0;
        end else if (read_wait != 2'd0) begin
            read_wait <= read_wait - 2'd1;
        end else if (read_request) begin
            if (state == SUBBAND) begin
                read_wait <= 2'd1;
            end
            if (read_sub == 4'(SUBBANDS - 1)) begin
                read_sub <= '0;
                read_word <= read_word + 4'd1;
                read_addr <= 8'(read_word) + 8'd1;
                read_done <= state == SUBBAND || read_word == 4'(WORDS - 1);
                read_wait <= 2'd3;
            end else begin
                read_sub <= read_sub + 4'd1;
                read_addr <= read_addr + 8'(WORDS);
            end
        end
    end

    // score memory port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_ce <= 1'b0;
            r_we <= 1'b0;
        end else begin
            r_ce <= write_valid || read_request;
            r_we <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid || read_request) begin
            r_addr <= write_valid ? write_addr : read_addr;
        end
        if (write_valid) begin
            r_wdata <= write_data;
        end
    end

    // read tags, the last stage in step with r_rdata
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], read_request};
        end
    end

    always_ff @(posedge clk) begin
        tag_first <= {tag_first[1:0], read_sub == 4'd0};
        tag_last <= {tag_last[1:0], read_sub == 4'(SUBBANDS - 1)};
        tag_word[0] <= read_word;
        tag_word[1] <= tag_word[0];
        tag_word[2] <= tag_word[1];
    end

    assign data_valid = tag_valid[2];
    assign data_first = tag_first[2];
    assign data_last = tag_last[2];
    assign data_word = tag_word[2];

    // wideband sums, one word of four values at a time
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            wide_next[q] = (data_first ? 20'd0 : wide_sum[q]) + 20'(r_rdata[16*q +: 16]);
        end
    end

    always_ff @(posedge clk) begin
        if (state == SCAN && data_valid) begin
            wide_sum <= wide_next;
        end
    end

    always_ff @(posedge clk) begin
        if (state == SCAN && data_valid && data_last) begin
            candidate_word <= data_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_left <= '0;
            candidate_index <= '0;
        end else if (state == SCAN && data_valid && data_last) begin
            candidate_left <= data_word < 4'd4 ? 3'd4 : 3'd2;
            candidate_index <= '0;
        end else if (candidate_left != 3'd0) begin
            candidate_left <= candidate_left - 3'd1;
            candidate_index <= candidate_index + 2'd1;
        end
    end

    // candidates in ascending hypothesis order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= candidate_left != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_left != 3'd0) begin
            if (candidate_word < 4'd4) begin
                compare_hyp <= {1'b0, candidate_word[1:0], candidate_index};
                compare_total <= wide_sum[candidate_index];
                compare_w0 <= wide_sum[candidate_index];
                compare_w1 <= '0;
            end else begin
                compare_hyp <= {1'b1, 3'(candidate_word - 4'd4), candidate_index[0]};
                compare_total <= wide_sum[{candidate_index[0], 1'b0}] + wide_sum[{candidate_index[0], 1'b1}];
                compare_w0 <= wide_sum[{candidate_index[0], 1'b0}];
                compare_w1 <= wide_sum[{candidate_index[0], 1'b1}];
            end
        end
    end

    // ties keep the lower hypothesis
    always_ff @(posedge clk) begin
        if (state == ACCUM) begin
            best_hyp <= '0;
            best_total <= '0;
            best_w0 <= '0;
            best_w1 <= '0;
        end else if (compare_valid && compare_total > best_total) begin
            best_hyp <= compare_hyp;
            best_total <= compare_total;
            best_w0 <= compare_w0;
            best_w1 <= compare_w1;
        end
    end

    // subband fields of the best hypothesis
    always_ff @(posedge clk) begin
        if (state == SUBBAND && data_valid) begin
            field0 <= r_rdata[16*best_slot0 +: 16];
            field1 <= best_rank2 ? r_rdata[16*{best_hyp[0], 1'b1} +: 16] : 16'd0;
            field_last <= data_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eval0 <= 1'b0;
            eval1 <= 1'b0;
        end else begin
            eval0 <= state == SUBBAND && data_valid;
            eval1 <= eval0;
        end
    end

    always_ff @(posedge clk) begin
        if (state != SUBBAND) begin
            wide_step <= '0;
        end else if (wide_step != 2'd2) begin
            wide_step <= wide_step + 2'd1;
        end
    end

    // one CQI per cycle: wideband first, then subband codewords in turn
    always_comb begin
        cqi_wideband = 1'b0;
        cqi_short = field_last;
        if (eval0) begin
            cqi_total = 20'(field0);
        end else if (eval1) begin
            cqi_total = 20'(field1);
        end else begin
            cqi_wideband = 1'b1;
            cqi_total = wide_step == 2'd0 ? best_w0 : best_w1;
        end
    end

    csi_report_cqi u_cqi (
        .total(cqi_total),
        .wideband(cqi_wideband),
        .short_subband(cqi_short),
        .cqi(cqi_value)
    );

    always_ff @(posedge clk) begin
        if (state == SUBBAND && !eval0 && !eval1) begin
            if (wide_step == 2'd0) begin
                wide_cqi0 <= cqi_value;
            end
            if (wide_step == 2'd1) begin
                wide_cqi1 <= cqi_value;
            end
        end
        if (eval0) begin
            sub_cqi0 <= {cqi_value, sub_cqi0[4*SUBBANDS-1:4]};
        end
        if (eval1) begin
            sub_cqi1 <= {cqi_value, sub_cqi1[4*SUBBANDS-1:4]};
        end
    end

    // report beats
    assign beat0 = {clamp_count, best_total, wide_cqi1, wide_cqi0, best_hyp[3:0], 2'b00, best_rank2 ? 2'd2 : 2'd1, report_id};
    assign beat1 = {4'd0, sub_cqi0};
    assign beat2 = {4'd0, sub_cqi1};
    assign beat3 = {24'd0, discard_count, drop_count};

    always_comb begin
        case (send_beat)
            2'd0: send_data = beat0;
            2'd1: send_data = beat1;
            2'd2: send_data = beat2;
            default: send_data = beat3;
        endcase
    end

    assign push = state == SEND && !send_done && !buffer_full;

    always_ff @(posedge clk) begin
        if (state != SEND) begin
            send_beat <= '0;
            send_done <= 1'b0;
        end else if (push) begin
            send_beat <= send_beat + 2'd1;
            send_done <= send_beat == 2'd3;
        end
    end

    // output buffer
    // rpt_ready arrives late in the cycle, so it only reaches rpt_valid,
    // buffer_full and read_entry. The beats are written into two entries
    // under control of flops, one beat ahead of the sink, which keeps one
    // beat per cycle while rpt_ready stays high.
    always_ff @(posedge clk) begin
        if (push && !write_entry) begin
            entry0_data <= send_data;
        end
        if (push && write_entry) begin
            entry1_data <= send_data;
        end
    end

    // The buffer's control takes the port reset, one edge ahead of the
    // unit's, so that no beat can be taken from a unit in reset.
    always_ff @(posedge clk) begin
        if (!port_rst_n || start) begin
            entry0_last <= 1'b0;
            entry1_last <= 1'b0;
            write_entry <= 1'b0;
        end else if (push) begin
            if (write_entry) begin
                entry1_last <= send_beat == 2'd3;
            end else begin
                entry0_last <= send_beat == 2'd3;
            end
            write_entry <= !write_entry;
        end
    end

    assign pop = rpt_valid && rpt_ready;

    // occupancy, rpt_valid with one beat or more and buffer_full with two
    always_ff @(posedge clk) begin
        if (!port_rst_n || start) begin
            rpt_valid <= 1'b0;
            buffer_full <= 1'b0;
            read_entry <= 1'b0;
        end else begin
            rpt_valid <= push || buffer_full || (rpt_valid && !pop);
            buffer_full <= !pop && (buffer_full || (rpt_valid && push));
            read_entry <= read_entry ^ pop;
        end
    end

    // outputs
    // Keep the read_entry mux as the only logic between the entries and the
    // pins, because the port budget leaves rpt_* 427 ps after the clock
    // edge. No report field reaches above bit 55.
    assign rpt_last = read_entry ? entry1_last : entry0_last;
    assign rpt_data = {8'd0, read_entry ? entry1_data : entry0_data};

endmodule
