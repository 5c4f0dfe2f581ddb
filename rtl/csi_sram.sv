// Single-port SRAM wrapper with a registered read port and a debug read
module csi_sram #(
  parameter int WORDS = 256,
  parameter int WIDTH = 128,
  localparam int ADDR = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ce,
  input  logic             we,
  input  logic [ADDR-1:0]  addr,
  input  logic [WIDTH-1:0] wdata,

  input  logic             rd_en,
  input  logic [ADDR-1:0]  rd_addr,

  input  logic             dbg_re,
  input  logic [ADDR-1:0]  dbg_addr,

  output logic [WIDTH-1:0] rdata
);

  logic             macro_ce;
  logic             macro_we;
  logic [ADDR-1:0]  macro_addr;
  logic [WIDTH-1:0] macro_rdata;
  logic             read_issued;

  // Request select
  // Every input below comes from a flop through one level of selection.
  // The chip enable stays low during scan shift, so the macro contents and
  // its output are left alone by the shifting flops.
  assign macro_ce = !scan_en && (dbg_re || ce || rd_en);
  assign macro_we = !dbg_re && ce && we;

  always_comb begin
    if (dbg_re)
      macro_addr = dbg_addr;
    else if (ce)
      macro_addr = addr;
    else
      macro_addr = rd_addr;
  end

  // Macro
  if (WORDS == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 macro (
      .rd_out(macro_rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else if (WORDS == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 macro (
      .rd_out(macro_rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else if (WORDS == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 macro (
      .rd_out(macro_rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end

  // Read data register
  // The macro output is only valid in the cycle after a read, so the
  // register loads only then and holds the word until the next read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= macro_ce && !macro_we;
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      rdata <= macro_rdata;
  end

endmodule
