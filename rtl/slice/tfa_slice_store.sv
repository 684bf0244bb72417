module tfa_slice_store
  import tfa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               read_slot,

  // read issue, with enable and capture from the pass registers
  input  logic [INDEX_W-1:0] issue_index,
  input  logic               read_en,
  input  logic               read_capture,

  // record clearing
  input  logic               clear_active,
  input  logic [INDEX_W-1:0] clear_index,

  // forwarding register
  input  logic               fwd_pending,
  input  logic [INDEX_W-1:0] fwd_index,
  input  record_t            fwd_record,
  input  counters_t          fwd_counters,

  // write-back register
  output logic               wb_valid,
  output logic [INDEX_W-1:0] wb_index,
  output record_t            wb_record,
  output counters_t          wb_counters,

  // read register
  output record_t            read_record,
  output counters_t          read_counters
);

  logic               write_en;
  logic [INDEX_W-1:0] address;
  logic               wb_load;

  // reads are set up in read slots and writes in the cycles between
  assign wb_load = ~read_slot & (clear_active | fwd_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      write_en <= wb_load;
      if (!read_slot) begin
        wb_valid <= ~clear_active & fwd_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      address <= issue_index;
    end else if (clear_active) begin
      address <= clear_index;
    end else begin
      address <= fwd_index;
    end
  end

  // write-back register drives the write data pins
  logic wb_clk;

  tfa_clock_gate u_wb_gate (
    .clk(clk),
    .enable(wb_load),
    .scan_en(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_index <= fwd_index;
    if (clear_active) begin
      wb_record <= '0;
      wb_counters <= '0;
    end else begin
      wb_record <= fwd_record;
      wb_counters <= fwd_counters;
    end
  end

  // arrays
  logic [63:0] word0_out;
  logic [63:0] word1_out;
  logic [63:0] word2_out;
  logic [63:0] counters_out;

  tfa_sram_512x64 u_word0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(read_en),
    .write_en(write_en),
    .addr(address),
    .write_data(wb_record.w0),
    .read_data(word0_out)
  );

  tfa_sram_512x64 u_word1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(read_en),
    .write_en(write_en),
    .addr(address),
    .write_data(wb_record.w1),
    .read_data(word1_out)
  );

  tfa_sram_512x64 u_word2 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(read_en),
    .write_en(write_en),
    .addr(address),
    .write_data(wb_record.w2),
    .read_data(word2_out)
  );

  tfa_sram_512x64 u_counters (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(read_en),
    .write_en(write_en),
    .addr(address),
    .write_data(wb_counters),
    .read_data(counters_out)
  );

  // read register beside the array pins, with nothing else on the path because the access
  // takes most of the cycle
  logic read_clk;

  tfa_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record <= {word0_out, word1_out, word2_out};
    read_counters <= counters_out;
  end

endmodule
