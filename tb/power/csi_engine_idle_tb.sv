// Idle engine for power: configured over AHB, both clocks running, no report started
`timescale 1ns/1ps

module csi_engine_idle_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam int MAX_REGS = 64;

  // Clocks
  real period_ns = 0.9042;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic ch_ready;
  logic rpt_valid;
  logic rpt_last;
  logic [63:0] rpt_data;
  logic [7:0] scan_out;

  // Streams and test pins stay quiet, and the report sink is always ready.
  csi_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .re_valid(1'b0),
    .re_first(1'b0),
    .re_id(4'd0),
    .re_data(96'd0),
    .ch_valid(1'b0),
    .ch_first(1'b0),
    .ch_id(4'd0),
    .ch_data(96'd0),
    .ch_ready(ch_ready),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("IDLE ERROR t=%0.3f ns %s", $realtime, message);
  endfunction

  // One AHB-Lite transfer at a time, driven on the falling edge
  task automatic ahb_transfer(logic write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 256);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 256);

    if (waits >= 256)
      fail($sformatf("no response to the transfer at 0x%03h", addr));
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, addr, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  // Configuration from a test case
  string case_root = "tests/cases";
  string case_name = "basic";
  logic [31:0] meta_mem [0:2];
  logic [43:0] regs_mem [0:MAX_REGS-1];

  task automatic configure();
    int writes;
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({case_root, "/", case_name, "/meta.hex"}, meta_mem);
    $readmemh({case_root, "/", case_name, "/regs.hex"}, regs_mem);
    writes = int'(meta_mem[2]);
    if (writes < 1 || writes > MAX_REGS) begin
      fail($sformatf("case %s gives %0d register writes", case_name, writes));
      return;
    end
    for (int i = 0; i < writes; i++)
      write_register(regs_mem[i][43:32], regs_mem[i][31:0]);
    $display("configured from case %s, %0d register writes", case_name, writes);
  endtask

  // Activity window
  string vcd_path = "idle.vcd";
  int idle_cycles = 4000;
  int start = 0;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("start=%d", start));

    repeat (10) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);

    read_register(REG_ID, value);
    if (value[31:8] != 24'h4B4301)
      fail($sformatf("ID reads 0x%08h", value));
    configure();
    read_register(REG_STATUS, value);
    if (value[0])
      fail($sformatf("STATUS 0x%08h shows BUSY before any START", value));

    // Only for showing that the check fails: a START makes the run a busy one.
    if (start != 0) begin
      write_register(REG_CTRL, 32'h1);
      $display("START written");
    end

    repeat (64) @(posedge clk);
    @(posedge clk);
    $display("POWER window start %0.3f ns", $realtime);
    $dumpfile(vcd_path);
    $dumpvars(0, dut);
    repeat (idle_cycles) @(posedge clk);
    $display("POWER window end %0.3f ns after %0d core cycles", $realtime, idle_cycles);

    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL %0d errors", errors);
    $finish;
  end

endmodule
