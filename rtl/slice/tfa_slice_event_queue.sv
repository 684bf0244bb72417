module tfa_slice_event_queue
  import tfa_pkg::*;
#(
  parameter int WIDTH = EVT_W
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the event register
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  // head of the queue
  output logic             head_valid,
  input  logic             head_ready,
  output logic [WIDTH-1:0] head_data,
  output logic             pop
);

  // the head register counts as one of the entries and the rest wait behind it
  localparam int SLOTS = EVENT_QUEUE_DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);

  wire  [WIDTH-1:0]     slots [SLOTS];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;
  logic                 head_free;
  logic                 stored_empty;
  logic                 head_load;
  logic                 slot_write;
  logic                 slot_read;

  assign pop = head_valid & head_ready;
  assign head_free = ~head_valid | pop;
  assign stored_empty = stored == '0;
  assign head_load = (pop & ~stored_empty) | (push_valid & head_free & stored_empty);
  assign slot_write = push_valid & ~(head_free & stored_empty);
  assign slot_read = pop & ~stored_empty;

  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(SLOTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (slot_write) begin
        write_pointer <= step(write_pointer);
      end
      if (slot_read) begin
        read_pointer <= step(read_pointer);
      end
      stored <= stored + COUNT_W'(slot_write) - COUNT_W'(slot_read);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // head, or bypass when nothing waits
  logic head_clk;

  tfa_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        oldest = slots[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_data <= stored_empty ? push_data : oldest;
  end

  // waiting entries
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    tfa_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write && (write_pointer == POINTER_W'(i))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_data;
    end

    assign slots[i] = entry;
  end

endmodule
