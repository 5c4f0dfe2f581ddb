// CQI of one codeword from its SE sum over 100, 8 or 4 RBs
module csi_report_cqi (
    input  logic [19:0] total,
    input  logic        wideband,
    input  logic        short_subband,
    output logic [3:0]  cqi
);

    // CQI table efficiencies of TS 36.213 section 7.2.3 times 256, rounded
    localparam logic [10:0] THRESHOLD [15] = '{
        11'd39, 11'd60, 11'd97, 11'd154, 11'd225, 11'd301, 11'd378, 11'd490,
        11'd616, 11'd699, 11'd851, 11'd999, 11'd1158, 11'd1309, 11'd1422
    };

    logic [17:0] per_rb;
    logic [14:0] pass;

    // S >= N T equals floor(S / N) >= T for whole T, so subbands only shift
    assign per_rb = short_subband ? total[19:2] : 18'(total[19:3]);

    always_comb begin
        for (int c = 0; c < 15; c++) begin
            if (wideband) begin
                pass[c] = total >= 20'(100 * THRESHOLD[c]);
            end else begin
                pass[c] = per_rb >= 18'(THRESHOLD[c]);
            end
        end
    end

    always_comb begin
        cqi = '0;
        for (int c = 0; c < 15; c++) begin
            if (pass[c]) begin
                cqi = 4'(c + 1);
            end
        end
    end

endmodule
