// Kendal-CSI engine top level: ports, resets, root clock gates, SRAMs and units.
//
// Both reset pins are synchronized and stretched in their own domain, and
// every root gate is held open while the core reset lasts, so every flop
// behind a gate sees it. The stream ports are registered on the ungated
// clock, the units and lanes each run on their own root gate, and the nine
// SRAMs sit behind csi_sram with a debug read port for the register block.
module csi_engine #(
  parameter int N_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        re_valid,
  input  logic        re_first,
  input  logic [3:0]  re_id,
  input  logic [95:0] re_data,

  input  logic        ch_valid,
  input  logic        ch_first,
  input  logic [3:0]  ch_id,
  input  logic [95:0] ch_data,
  output logic        ch_ready,

  output logic        rpt_valid,
  output logic        rpt_last,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_port_rst_n;
  logic fabric_rst_n;
  logic fabric_sync_n;

  csi_engine_reset #(.STRETCH(16)) core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_n(),
    .port_rst_n(core_port_rst_n),
    .domain_rst_n(core_rst_n)
  );

  csi_engine_reset #(.STRETCH(4)) fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .sync_n(fabric_sync_n),
    .port_rst_n(),
    .domain_rst_n(fabric_rst_n)
  );

  // RE port registers
  logic        re_valid_q;
  logic        re_first_q;
  logic [3:0]  re_id_q;
  logic [95:0] re_data_q;

  always_ff @(posedge clk) begin
    re_valid_q <= re_valid;
    re_first_q <= re_first;
    re_id_q <= re_id;
    re_data_q <= re_data;
  end

  // Register block
  logic [8:0]         set_cell_id;
  logic               set_two_ports;
  logic [2:0]         set_pa;
  logic [1:0]         set_mod;
  logic [3:0]         set_subframe;
  logic [31:0]        set_sample;
  logic [3:0]         set_cov_shift;
  logic [15:0]        set_diag_load;
  logic [N_LANES-1:0] set_lane_mask;
  logic               start_req;
  logic               seq_busy;
  logic               report_done;
  logic               results_done;
  logic [3:0]         report_id;
  logic [15:0]        drop_count;
  logic [15:0]        discard_count;
  logic [15:0]        clamp_count;
  logic [8:0]         dbg_read;
  logic [7:0]         dbg_addr;
  logic [3:0]         dbg_select;
  logic [127:0]       dbg_rdata;

  csi_regs #(.N_LANES(N_LANES)) regs (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .hrst_sync_n(fabric_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .set_cell_id(set_cell_id),
    .set_two_ports(set_two_ports),
    .set_pa(set_pa),
    .set_mod(set_mod),
    .set_subframe(set_subframe),
    .set_sample(set_sample),
    .set_cov_shift(set_cov_shift),
    .set_diag_load(set_diag_load),
    .set_lane_mask(set_lane_mask),
    .clk(clk),
    .rst_n(core_rst_n),
    .start_req(start_req),
    .seq_busy(seq_busy),
    .report_done(report_done),
    .report_id(report_id),
    .drop_count(drop_count),
    .discard_count(discard_count),
    .clamp_count(clamp_count),
    .dbg_read(dbg_read),
    .dbg_addr(dbg_addr),
    .dbg_select(dbg_select),
    .dbg_rdata(dbg_rdata)
  );

  // Sequencer
  logic               start;
  logic [8:0]         cfg_cell_id;
  logic               cfg_two_ports;
  logic [2:0]         cfg_pa;
  logic [1:0]         cfg_mod;
  logic [3:0]         cfg_subframe;
  logic [15:0]        cfg_smp_l;
  logic [15:0]        cfg_smp_k;
  logic [3:0]         cfg_cov_shift;
  logic [15:0]        cfg_diag_load;
  logic [N_LANES-1:0] lane_enable;
  logic               in_valid;
  logic [95:0]        in_data;
  logic               re_locked;
  logic               ch_discard;
  logic [6:0]         cov_count;
  logic               g_ready;
  logic               g_send;
  logic [N_LANES-1:0] job_valid;
  logic [5*N_LANES-1:0] job_hyp;
  logic               en_regen;
  logic               en_nest;
  logic               en_canc;
  logic               en_whiten;
  logic               en_report;
  logic [N_LANES-1:0] en_lane;

  csi_seq #(.N_LANES(N_LANES)) seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_req(start_req),
    .set_cell_id(set_cell_id),
    .set_two_ports(set_two_ports),
    .set_pa(set_pa),
    .set_mod(set_mod),
    .set_subframe(set_subframe),
    .set_sample(set_sample),
    .set_cov_shift(set_cov_shift),
    .set_diag_load(set_diag_load),
    .set_lane_mask(set_lane_mask),
    .start(start),
    .busy(seq_busy),
    .cfg_cell_id(cfg_cell_id),
    .cfg_two_ports(cfg_two_ports),
    .cfg_pa(cfg_pa),
    .cfg_mod(cfg_mod),
    .cfg_subframe(cfg_subframe),
    .cfg_smp_l(cfg_smp_l),
    .cfg_smp_k(cfg_smp_k),
    .cfg_cov_shift(cfg_cov_shift),
    .cfg_diag_load(cfg_diag_load),
    .lane_enable(lane_enable),
    .re_valid(re_valid_q),
    .re_first(re_first_q),
    .re_id(re_id_q),
    .re_data(re_data_q),
    .in_valid(in_valid),
    .in_data(in_data),
    .re_locked(re_locked),
    .report_id(report_id),
    .ch_discard(ch_discard),
    .drop_count(drop_count),
    .discard_count(discard_count),
    .cov_count(cov_count),
    .g_ready(g_ready),
    .g_send(g_send),
    .job_valid(job_valid),
    .job_hyp(job_hyp),
    .results_done(results_done),
    .report_done(report_done),
    .en_regen(en_regen),
    .en_nest(en_nest),
    .en_canc(en_canc),
    .en_whiten(en_whiten),
    .en_report(en_report),
    .en_lane(en_lane)
  );

  // Serving channel port and queue
  logic        chq_valid;
  logic [95:0] chq_data;
  logic        chq_pop;

  csi_engine_chq chq (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n),
    .ch_valid(ch_valid),
    .ch_first(ch_first),
    .ch_id(ch_id),
    .ch_data(ch_data),
    .ch_ready(ch_ready),
    .start(start),
    .re_locked(re_locked),
    .report_id(report_id),
    .ch_discard(ch_discard),
    .chq_valid(chq_valid),
    .chq_data(chq_data),
    .chq_pop(chq_pop)
  );

  // Root clock gates
  // Each enable flop sits beside its gate on the ungated clock. The core
  // reset holds every gate open, and a unit that still reports itself busy
  // keeps its clock.
  logic nest_busy;
  logic canc_busy;
  logic whiten_busy;
  logic report_busy;

  logic gate_regen;
  logic gate_nest;
  logic gate_canc;
  logic gate_whiten;
  logic gate_report;
  logic [N_LANES-1:0] gate_lane;

  always_ff @(posedge clk) begin
    gate_regen <= en_regen || !core_rst_n;
    gate_nest <= en_nest || nest_busy || !core_rst_n;
    gate_canc <= en_canc || canc_busy || !core_rst_n;
    gate_whiten <= en_whiten || whiten_busy || !core_rst_n;
    gate_report <= en_report || report_busy || !core_rst_n;
    for (int i = 0; i < N_LANES; i++)
      gate_lane[i] <= en_lane[i] || !core_rst_n;
  end

  logic clk_regen;
  logic clk_nest;
  logic clk_canc;
  logic clk_whiten;
  logic clk_report;

  csi_cg cg_regen (
    .clk(clk),
    .enable(gate_regen),
    .scan_en(scan_en),
    .gclk(clk_regen)
  );

  csi_cg cg_nest (
    .clk(clk),
    .enable(gate_nest),
    .scan_en(scan_en),
    .gclk(clk_nest)
  );

  csi_cg cg_canc (
    .clk(clk),
    .enable(gate_canc),
    .scan_en(scan_en),
    .gclk(clk_canc)
  );

  csi_cg cg_whiten (
    .clk(clk),
    .enable(gate_whiten),
    .scan_en(scan_en),
    .gclk(clk_whiten)
  );

  csi_cg cg_report (
    .clk(clk),
    .enable(gate_report),
    .scan_en(scan_en),
    .gclk(clk_report)
  );

  // Regenerator
  logic        x_valid;
  logic [95:0] x_data;
  logic        x_sample;
  logic [1:0]  x_sym;
  logic [7:0]  x_half;
  logic [6:0]  x_rb;
  logic [1:0]  x_j;
  logic [1:0]  x_crs;
  logic [1:0]  x_sgn;
  logic        x_last;

  csi_regen regen (
    .clk(clk_regen),
    .rst_n(core_rst_n),
    .start(start),
    .cfg_cell_id(cfg_cell_id),
    .cfg_two_ports(cfg_two_ports),
    .cfg_subframe(cfg_subframe),
    .cfg_smp_l(cfg_smp_l),
    .cfg_smp_k(cfg_smp_k),
    .in_valid(in_valid),
    .in_data(in_data),
    .x_valid(x_valid),
    .x_data(x_data),
    .x_sample(x_sample),
    .x_sym(x_sym),
    .x_half(x_half),
    .x_rb(x_rb),
    .x_j(x_j),
    .x_crs(x_crs),
    .x_sgn(x_sgn),
    .x_last(x_last)
  );

  // Estimator and its SRAMs
  logic         rq_valid;
  logic [7:0]   rq_addr;
  logic         n0_ce;
  logic         n0_we;
  logic [7:0]   n0_addr;
  logic [127:0] n0_wdata;
  logic [127:0] n0_rdata;
  logic         n1_ce;
  logic         n1_we;
  logic [7:0]   n1_addr;
  logic [127:0] n1_wdata;
  logic [127:0] n1_rdata;

  csi_nest nest (
    .clk(clk_nest),
    .rst_n(core_rst_n),
    .start(start),
    .x_valid(x_valid),
    .x_data(x_data),
    .x_sample(x_sample),
    .x_sym(x_sym),
    .x_half(x_half),
    .x_crs(x_crs),
    .x_sgn(x_sgn),
    .rq_valid(rq_valid),
    .rq_addr(rq_addr),
    .n0_ce(n0_ce),
    .n0_we(n0_we),
    .n0_addr(n0_addr),
    .n0_wdata(n0_wdata),
    .n0_rdata(n0_rdata),
    .n1_ce(n1_ce),
    .n1_we(n1_we),
    .n1_addr(n1_addr),
    .n1_wdata(n1_wdata),
    .n1_rdata(n1_rdata),
    .nest_done(),
    .nest_busy(nest_busy)
  );

  csi_sram #(.WORDS(256), .WIDTH(128)) ram_nest0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(n0_ce),
    .we(n0_we),
    .addr(n0_addr),
    .wdata(n0_wdata),
    .rd_en(1'b0),
    .rd_addr(8'd0),
    .dbg_re(dbg_read[0]),
    .dbg_addr(dbg_addr),
    .rdata(n0_rdata)
  );

  csi_sram #(.WORDS(256), .WIDTH(128)) ram_nest1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(n1_ce),
    .we(n1_we),
    .addr(n1_addr),
    .wdata(n1_wdata),
    .rd_en(1'b0),
    .rd_addr(8'd0),
    .dbg_re(dbg_read[1]),
    .dbg_addr(dbg_addr),
    .rdata(n1_rdata)
  );

  // Canceller and its SRAMs
  logic         s0_ce;
  logic         s0_we;
  logic [7:0]   s0_addr;
  logic [127:0] s0_wdata;
  logic [127:0] s0_rdata;
  logic         s1_ce;
  logic         s1_we;
  logic [7:0]   s1_addr;
  logic [127:0] s1_wdata;
  logic [127:0] s1_rdata;
  logic         cw_we;
  logic [6:0]   cw_addr;
  logic [255:0] cw_wdata;
  logic         cr_re;
  logic [6:0]   cr_addr;
  logic [255:0] cr_rdata;

  csi_canc canc (
    .clk(clk_canc),
    .rst_n(core_rst_n),
    .start(start),
    .cfg_pa(cfg_pa),
    .cfg_mod(cfg_mod),
    .cfg_two_ports(cfg_two_ports),
    .cfg_cov_shift(cfg_cov_shift),
    .x_valid(x_valid),
    .x_data(x_data),
    .x_sample(x_sample),
    .x_half(x_half),
    .x_rb(x_rb),
    .x_j(x_j),
    .x_crs(x_crs),
    .x_sgn(x_sgn),
    .x_last(x_last),
    .rq_valid(rq_valid),
    .rq_addr(rq_addr),
    .n0_rdata(n0_rdata),
    .n1_rdata(n1_rdata),
    .s0_ce(s0_ce),
    .s0_we(s0_we),
    .s0_addr(s0_addr),
    .s0_wdata(s0_wdata),
    .s0_rdata(s0_rdata),
    .s1_ce(s1_ce),
    .s1_we(s1_we),
    .s1_addr(s1_addr),
    .s1_wdata(s1_wdata),
    .s1_rdata(s1_rdata),
    .cw_we(cw_we),
    .cw_addr(cw_addr),
    .cw_wdata(cw_wdata),
    .cov_count(cov_count),
    .canc_busy(canc_busy)
  );

  csi_sram #(.WORDS(256), .WIDTH(128)) ram_smp0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(s0_ce),
    .we(s0_we),
    .addr(s0_addr),
    .wdata(s0_wdata),
    .rd_en(1'b0),
    .rd_addr(8'd0),
    .dbg_re(dbg_read[2]),
    .dbg_addr(dbg_addr),
    .rdata(s0_rdata)
  );

  csi_sram #(.WORDS(256), .WIDTH(128)) ram_smp1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(s1_ce),
    .we(s1_we),
    .addr(s1_addr),
    .wdata(s1_wdata),
    .rd_en(1'b0),
    .rd_addr(8'd0),
    .dbg_re(dbg_read[3]),
    .dbg_addr(dbg_addr),
    .rdata(s1_rdata)
  );

  // Covariance SRAMs
  // The canceller writes and the whitening unit reads. A read in a write
  // cycle is lost, and the whitening unit repeats it.
  csi_sram #(.WORDS(128), .WIDTH(64)) ram_cov0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(cw_we),
    .we(cw_we),
    .addr(cw_addr),
    .wdata(cw_wdata[63:0]),
    .rd_en(cr_re),
    .rd_addr(cr_addr),
    .dbg_re(dbg_read[4]),
    .dbg_addr(dbg_addr[6:0]),
    .rdata(cr_rdata[63:0])
  );

  csi_sram #(.WORDS(128), .WIDTH(64)) ram_cov1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(cw_we),
    .we(cw_we),
    .addr(cw_addr),
    .wdata(cw_wdata[127:64]),
    .rd_en(cr_re),
    .rd_addr(cr_addr),
    .dbg_re(dbg_read[5]),
    .dbg_addr(dbg_addr[6:0]),
    .rdata(cr_rdata[127:64])
  );

  csi_sram #(.WORDS(128), .WIDTH(64)) ram_cov2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(cw_we),
    .we(cw_we),
    .addr(cw_addr),
    .wdata(cw_wdata[191:128]),
    .rd_en(cr_re),
    .rd_addr(cr_addr),
    .dbg_re(dbg_read[6]),
    .dbg_addr(dbg_addr[6:0]),
    .rdata(cr_rdata[191:128])
  );

  csi_sram #(.WORDS(128), .WIDTH(64)) ram_cov3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(cw_we),
    .we(cw_we),
    .addr(cw_addr),
    .wdata(cw_wdata[255:192]),
    .rd_en(cr_re),
    .rd_addr(cr_addr),
    .dbg_re(dbg_read[7]),
    .dbg_addr(dbg_addr[6:0]),
    .rdata(cr_rdata[255:192])
  );

  // Whitening
  logic         g_valid;
  logic [1:0]   g_col;
  logic [127:0] g_data;

  csi_whiten whiten (
    .clk(clk_whiten),
    .rst_n(core_rst_n),
    .start(start),
    .cfg_diag_load(cfg_diag_load),
    .cfg_cov_shift(cfg_cov_shift),
    .cov_count(cov_count),
    .cw_we(cw_we),
    .cr_re(cr_re),
    .cr_addr(cr_addr),
    .cr_rdata(cr_rdata),
    .chq_valid(chq_valid),
    .chq_data(chq_data),
    .chq_pop(chq_pop),
    .g_ready(g_ready),
    .g_send(g_send),
    .g_valid(g_valid),
    .g_col(g_col),
    .g_data(g_data),
    .clamp_count(clamp_count),
    .whiten_busy(whiten_busy),
    .whiten_done()
  );

  // Lanes
  // The lane reset comes from a flop on the ungated clock, ahead of the
  // lane's root gate. Inputs of a lane left out of the report are held at
  // zero ahead of its input registers.
  logic [N_LANES-1:0]     lane_rst_n;
  logic [N_LANES-1:0]     lane_clk;
  logic [N_LANES-1:0]     lane_g_valid;
  logic [2*N_LANES-1:0]   lane_g_col;
  logic [128*N_LANES-1:0] lane_g_data;
  logic [N_LANES-1:0]     lane_job_valid;
  logic [5*N_LANES-1:0]   lane_job_hyp;
  logic [N_LANES-1:0]     res_valid;
  logic [5*N_LANES-1:0]   res_hyp;
  logic [12*N_LANES-1:0]  res_se0;
  logic [12*N_LANES-1:0]  res_se1;

  always_ff @(posedge clk) begin
    lane_rst_n <= {N_LANES{core_rst_n}};
  end

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane_edge
    csi_cg cg_lane (
      .clk(clk),
      .enable(gate_lane[i]),
      .scan_en(scan_en),
      .gclk(lane_clk[i])
    );

    assign lane_g_valid[i] = g_valid && lane_enable[i];
    assign lane_g_col[2 * i +: 2] = g_col & {2{lane_enable[i]}};
    assign lane_g_data[128 * i +: 128] = g_data & {128{lane_enable[i]}};
    assign lane_job_valid[i] = job_valid[i] && lane_enable[i];
    assign lane_job_hyp[5 * i +: 5] = job_hyp[5 * i +: 5] & {5{lane_enable[i]}};
  end

  csi_lane lane_0 (
    .clk(lane_clk[0]),
    .rst_n(lane_rst_n[0]),
    .g_valid(lane_g_valid[0]),
    .g_col(lane_g_col[1:0]),
    .g_data(lane_g_data[127:0]),
    .job_valid(lane_job_valid[0]),
    .job_hyp(lane_job_hyp[4:0]),
    .res_valid(res_valid[0]),
    .res_hyp(res_hyp[4:0]),
    .res_se0(res_se0[11:0]),
    .res_se1(res_se1[11:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out()
  );

  csi_lane lane_1 (
    .clk(lane_clk[1]),
    .rst_n(lane_rst_n[1]),
    .g_valid(lane_g_valid[1]),
    .g_col(lane_g_col[3:2]),
    .g_data(lane_g_data[255:128]),
    .job_valid(lane_job_valid[1]),
    .job_hyp(lane_job_hyp[9:5]),
    .res_valid(res_valid[1]),
    .res_hyp(res_hyp[9:5]),
    .res_se0(res_se0[23:12]),
    .res_se1(res_se1[23:12]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out()
  );

  if (N_LANES > 2) begin : g_lane_2
    csi_lane lane_2 (
      .clk(lane_clk[2]),
      .rst_n(lane_rst_n[2]),
      .g_valid(lane_g_valid[2]),
      .g_col(lane_g_col[5:4]),
      .g_data(lane_g_data[383:256]),
      .job_valid(lane_job_valid[2]),
      .job_hyp(lane_job_hyp[14:10]),
      .res_valid(res_valid[2]),
      .res_hyp(res_hyp[14:10]),
      .res_se0(res_se0[35:24]),
      .res_se1(res_se1[35:24]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(2'b00),
      .scan_out()
    );
  end

  if (N_LANES > 3) begin : g_lane_3
    csi_lane lane_3 (
      .clk(lane_clk[3]),
      .rst_n(lane_rst_n[3]),
      .g_valid(lane_g_valid[3]),
      .g_col(lane_g_col[7:6]),
      .g_data(lane_g_data[511:384]),
      .job_valid(lane_job_valid[3]),
      .job_hyp(lane_job_hyp[19:15]),
      .res_valid(res_valid[3]),
      .res_hyp(res_hyp[19:15]),
      .res_se0(res_se0[47:36]),
      .res_se1(res_se1[47:36]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(2'b00),
      .scan_out()
    );
  end

  // SE is capped at 1422 inside the lane, so bit 11 of every result is a
  // constant 0 that the lane's timing model has no arc for. The report takes
  // it as 0 to keep that pin out of the engine's timing.
  logic [12*N_LANES-1:0] report_se0;
  logic [12*N_LANES-1:0] report_se1;

  for (genvar i = 0; i < N_LANES; i++) begin : g_result
    assign report_se0[12 * i +: 12] = {1'b0, res_se0[12 * i +: 11]};
    assign report_se1[12 * i +: 12] = {1'b0, res_se1[12 * i +: 11]};
  end

  // Report and its SRAM
  logic        r_ce;
  logic        r_we;
  logic [7:0]  r_addr;
  logic [63:0] r_wdata;
  logic [63:0] r_rdata;

  csi_report #(.N_LANES(N_LANES)) report (
    .clk(clk_report),
    .rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n),
    .start(start),
    .res_valid(res_valid),
    .res_hyp(res_hyp),
    .res_se0(report_se0),
    .res_se1(report_se1),
    .report_id(report_id),
    .clamp_count(clamp_count),
    .drop_count(drop_count),
    .discard_count(discard_count),
    .r_ce(r_ce),
    .r_we(r_we),
    .r_addr(r_addr),
    .r_wdata(r_wdata),
    .r_rdata(r_rdata),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .results_done(results_done),
    .report_done(report_done),
    .report_busy(report_busy)
  );

  csi_sram #(.WORDS(256), .WIDTH(64)) ram_score (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(r_ce),
    .we(r_we),
    .addr(r_addr),
    .wdata(r_wdata),
    .rd_en(1'b0),
    .rd_addr(8'd0),
    .dbg_re(dbg_read[8]),
    .dbg_addr(dbg_addr),
    .rdata(r_rdata)
  );

  // Debug read data
  always_comb begin
    case (dbg_select)
      4'd0: dbg_rdata = n0_rdata;
      4'd1: dbg_rdata = n1_rdata;
      4'd2: dbg_rdata = s0_rdata;
      4'd3: dbg_rdata = s1_rdata;
      4'd4: dbg_rdata = {64'd0, cr_rdata[63:0]};
      4'd5: dbg_rdata = {64'd0, cr_rdata[127:64]};
      4'd6: dbg_rdata = {64'd0, cr_rdata[191:128]};
      4'd7: dbg_rdata = {64'd0, cr_rdata[255:192]};
      4'd8: dbg_rdata = {64'd0, r_rdata};
      default: dbg_rdata = '0;
    endcase
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
