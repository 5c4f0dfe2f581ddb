// Despreads every neighbor CRS RE and sums the four CRS symbols of each half
// RB into ram_nest0 or ram_nest1 by read-modify-write. A CRS RE at cycle t
// reads its word at t + 1, the sum is formed at t + 3 and written at t + 4.
// A write that meets a read (the canceller's or our own) waits in the write
// register and goes out in the next free cycle of its SRAM.
module csi_nest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         x_valid,
  input  logic [95:0]  x_data,
  input  logic         x_sample,
  input  logic [1:0]   x_sym,
  input  logic [7:0]   x_half,
  input  logic [1:0]   x_crs,
  input  logic [1:0]   x_sgn,
  input  logic         rq_valid,
  input  logic [7:0]   rq_addr,
  output logic         n0_ce,
  output logic         n0_we,
  output logic [7:0]   n0_addr,
  output logic [127:0] n0_wdata,
  input  logic [127:0] n0_rdata,
  output logic         n1_ce,
  output logic         n1_we,
  output logic [7:0]   n1_addr,
  output logic [127:0] n1_wdata,
  input  logic [127:0] n1_rdata,
  output logic         nest_done,
  output logic         nest_busy
);

  logic       crs_beat;
  logic [1:0] own_read;

  assign crs_beat = x_valid & ~x_sample & (|x_crs);
  assign own_read = {2{x_valid & ~x_sample & (x_sym != 2'd0)}} & x_crs;

  // Despread with the unscaled QPSK signs
  logic [111:0] despread;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic signed [13:0] y_i;
      logic signed [13:0] y_q;
      logic signed [13:0] term_ii;
      logic signed [13:0] term_qq;
      logic signed [13:0] term_qi;
      logic signed [13:0] term_iq;
      y_i = 14'(signed'(x_data[24 * a +: 12]));
      y_q = 14'(signed'(x_data[24 * a + 12 +: 12]));
      term_ii = x_sgn[0] ? -y_i : y_i;
      term_qq = x_sgn[1] ? -y_q : y_q;
      term_qi = x_sgn[0] ? -y_q : y_q;
      term_iq = x_sgn[1] ? -y_i : y_i;
      despread[28 * a +: 14] = term_ii + term_qq;
      despread[28 * a + 14 +: 14] = term_qi - term_iq;
    end
  end

  // The d register is held from t + 1 to t + 3. CRS REs of both ports
  // together are never closer than three beats, so one register is enough.
  logic [2:0]   d_stage;
  logic [111:0] d_value;
  logic [7:0]   d_addr;
  logic         d_port;
  logic         d_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_stage <= 3'b000;
    else
      d_stage <= {d_stage[1:0], crs_beat};
  end

  always_ff @(posedge clk) begin
    if (crs_beat) begin
      d_value <= despread;
      d_addr <= x_half;
      d_port <= x_crs[1];
      d_first <= x_sym == 2'd0;
    end
  end

  // Accumulate onto the word read at t + 1
  logic [127:0] old_word;
  logic [127:0] sum;

  assign old_word = d_first ? 128'd0 : (d_port ? n1_rdata : n0_rdata);

  always_comb begin
    for (int f = 0; f < 8; f++)
      sum[16 * f +: 16] = old_word[16 * f +: 16] + 16'(signed'(d_value[14 * f +: 14]));
  end

  // Write register and SRAM port arbitration
  logic         w_pending;
  logic [127:0] w_data;
  logic [7:0]   w_addr;
  logic         w_port;
  logic         write_want;
  logic         write_port;
  logic [7:0]   write_addr;
  logic [1:0]   write_go;

  assign write_want = d_stage[2] | w_pending;
  assign write_port = d_stage[2] ? d_port : w_port;
  assign write_addr = d_stage[2] ? d_addr : w_addr;
  assign write_go[0] = write_want & ~write_port & ~rq_valid & ~own_read[0];
  assign write_go[1] = write_want & write_port & ~rq_valid & ~own_read[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_pending <= 1'b0;
    else
      w_pending <= write_want & ~(|write_go);
  end

  always_ff @(posedge clk) begin
    if (d_stage[2]) begin
      w_data <= sum;
      w_addr <= d_addr;
      w_port <= d_port;
    end
  end

  assign n0_wdata = w_data;
  assign n1_wdata = w_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n0_ce <= 1'b0;
      n0_we <= 1'b0;
      n1_ce <= 1'b0;
      n1_we <= 1'b0;
    end else begin
      n0_ce <= rq_valid | own_read[0] | write_go[0];
      n0_we <= write_go[0];
      n1_ce <= rq_valid | own_read[1] | write_go[1];
      n1_we <= write_go[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rq_valid) begin
      n0_addr <= rq_addr;
      n1_addr <= rq_addr;
    end else begin
      if (own_read[0])
        n0_addr <= x_half;
      else if (write_go[0])
        n0_addr <= write_addr;
      if (own_read[1])
        n1_addr <= x_half;
      else if (write_go[1])
        n1_addr <= write_addr;
    end
  end

  // Done once the sample phase has begun and nothing is left to write
  logic neighbor_end;
  logic settled;

  assign settled = neighbor_end & ~(|d_stage) & ~write_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neighbor_end <= 1'b0;
      nest_done <= 1'b0;
      nest_busy <= 1'b0;
    end else if (start) begin
      neighbor_end <= 1'b0;
      nest_done <= 1'b0;
      nest_busy <= 1'b1;
    end else begin
      if (x_valid & x_sample)
        neighbor_end <= 1'b1;
      if (settled) begin
        nest_done <= 1'b1;
        nest_busy <= 1'b0;
      end
    end
  end

endmodule
