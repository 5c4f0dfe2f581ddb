// Serving channel port: port registers, report lock and the four-entry queue.
//
// ch_ready comes from a flop, so a beat taken in one cycle reaches the port
// register in the next and the queue one cycle later. After start we keep
// ch_ready low until the RE stream is locked, then take and discard beats
// until ch_first arrives with the locked report number, and queue exactly
// 400 beats from there on.
module csi_engine_chq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        ch_valid,
  input  logic        ch_first,
  input  logic [3:0]  ch_id,
  input  logic [95:0] ch_data,
  output logic        ch_ready,

  input  logic        start,
  input  logic        re_locked,
  input  logic [3:0]  report_id,
  output logic        ch_discard,

  output logic        chq_valid,
  output logic [95:0] chq_data,
  input  logic        chq_pop
);

  localparam int BEATS = 400;
  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    CH_OFF,
    CH_WAIT,
    CH_SEEK,
    CH_QUEUE
  } ch_state_t;

  ch_state_t ch_state;

  logic        port_valid;
  logic        port_first;
  logic [3:0]  port_id;
  logic [95:0] port_data;
  logic        ready_before;
  logic        taken;
  logic        push;
  logic        pop;
  logic        lock_beat;

  logic [95:0] entry [DEPTH];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic [8:0]  queued;
  logic [8:0]  queued_next;
  ch_state_t   state_next;

  // Port registers
  always_ff @(posedge clk) begin
    port_valid <= ch_valid;
    port_first <= ch_first;
    port_id <= ch_id;
    port_data <= ch_data;
  end

  // Beat handling
  assign taken = port_valid && ready_before;
  assign lock_beat = ch_state == CH_SEEK && taken && port_first && port_id == report_id;
  assign push = taken && (ch_state == CH_QUEUE || lock_beat);
  assign pop = chq_valid && chq_pop;

  always_comb begin
    state_next = ch_state;
    if (start)
      state_next = CH_WAIT;
    else if (ch_state == CH_WAIT && re_locked)
      state_next = CH_SEEK;
    else if (lock_beat)
      state_next = CH_QUEUE;
    else if (ch_state == CH_QUEUE && queued_next == 9'(BEATS))
      state_next = CH_OFF;
  end

  assign fill_next = fill + 3'(push) - 3'(pop);
  assign queued_next = queued + 9'(push);

  // The beat of this cycle may still arrive while ch_ready was high, so
  // ch_ready for the next cycle leaves room for it as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_state <= CH_OFF;
      ready_before <= 1'b0;
      ch_discard <= 1'b0;
      fill <= '0;
      queued <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      ch_state <= state_next;
      ready_before <= ch_ready;
      ch_discard <= taken && ch_state == CH_SEEK && !lock_beat;
      fill <= fill_next;
      if (start)
        queued <= '0;
      else
        queued <= queued_next;
      if (push)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
    end
  end

  // ch_ready falls one edge ahead of the queue's reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      ch_ready <= 1'b0;
    else
      ch_ready <= (state_next == CH_SEEK || state_next == CH_QUEUE)
               && fill_next + 3'(ch_ready) < 3'(DEPTH)
               && queued_next + 9'(ch_ready) < 9'(BEATS);
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_slot] <= port_data;
  end

  assign chq_valid = fill != 3'd0;
  assign chq_data = entry[read_slot];

endmodule
