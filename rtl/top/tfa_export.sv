module tfa_export
  import tfa_pkg::*;
#(
  parameter int LINK_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,

  // link from the last merge node
  input  logic               in_valid,
  input  logic [CHAIN_W-1:0] in_data,
  output logic               in_credit,

  // export link
  output logic               exp_valid,
  input  logic               exp_ready,
  output logic [EVT_W-1:0]   exp_data,
  output logic               record_sent
);

  localparam int WORD_BEATS = 64 / CHAIN_W;
  localparam int COUNT_W = $clog2(WORD_BEATS);
  localparam int HELD_W = 64 - CHAIN_W;

  logic               head_valid;
  logic [CHAIN_W-1:0] head_data;
  logic               head_pop;

  logic [HELD_W-1:0]  held_beats;
  logic [COUNT_W-1:0] held_count;
  logic               have_word;
  logic               write_slot;
  logic [8:0]         write_ptr;
  logic [8:0]         read_ptr;
  logic [8:0]         used;
  logic               space;
  logic               records_ready;
  logic               do_write;
  logic               start_read;
  logic               do_read;
  logic               reading_second;
  logic [1:0]         out_used;

  logic               op_write;
  logic               op_read;
  logic               op_second;
  logic [7:0]         op_addr;
  logic [63:0]        op_data;
  logic [63:0]        read_data;
  logic               read_pending;
  logic               read_pending_second;
  logic [63:0]        upper;
  logic [63:0]        lower;
  logic               complete;

  logic               pop_out;
  logic               hold_valid;
  logic [EVT_W-1:0]   hold_data;
  logic               exp_load;
  logic               hold_load;
  logic               exp_clk;
  logic               hold_clk;
  logic               held_clk;
  logic               write_clk;
  logic               upper_clk;
  logic               lower_clk;

  // receiving end of the link from the last merge node
  tfa_beat_fifo #(
    .WIDTH(CHAIN_W),
    .DEPTH(LINK_DEPTH)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(in_valid),
    .push_data(in_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(head_pop),
    .credit(in_credit)
  );

  // buffer slots alternate between write and read, one record each way every four cycles
  // used counts the 256 words, and reaches its top bit only when the buffer is full
  assign space = !used[8];
  assign records_ready = write_ptr[8:1] != read_ptr[8:1];
  assign have_word = held_count == COUNT_W'(WORD_BEATS - 1);
  assign do_write = write_slot && have_word && head_valid && space;
  assign start_read = !write_slot && !reading_second && enable && records_ready && out_used != 2'd2;
  assign do_read = start_read || (!write_slot && reading_second);
  assign head_pop = do_write || (head_valid && !have_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      write_slot <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      used <= '0;
      reading_second <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_second <= 1'b0;
    end else begin
      write_slot <= !write_slot;
      if (head_pop) begin
        held_count <= held_count + 1'b1;
      end
      if (do_write) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (do_read) begin
        read_ptr <= read_ptr + 9'd1;
        reading_second <= start_read;
      end
      if (do_write) begin
        used <= used + 9'd1;
      end else if (do_read) begin
        used <= used - 9'd1;
      end
      op_write <= do_write;
      op_read <= do_read;
      op_second <= reading_second;
    end
  end

  tfa_clock_gate u_held_gate (
    .clk(clk),
    .enable(head_pop && !do_write),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  tfa_clock_gate u_write_gate (
    .clk(clk),
    .enable(do_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // the first beats of a word wait here for its last, which goes straight into the write data
  always_ff @(posedge held_clk) begin
    held_beats <= HELD_W'({held_beats, head_data});
  end

  always_ff @(posedge write_clk) begin
    op_data <= {held_beats, head_data};
  end

  always_ff @(posedge clk) begin
    if (do_write || do_read) begin
      op_addr <= do_write ? write_ptr[7:0] : read_ptr[7:0];
    end
  end

  // the sram pins are driven straight from registers for hold at the macro
  tfa_sram_256x64 u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(op_read),
    .write_en(op_write),
    .addr(op_addr),
    .write_data(op_data),
    .read_data(read_data)
  );

  // read data registered beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_second <= 1'b0;
      complete <= 1'b0;
    end else begin
      read_pending <= op_read;
      read_pending_second <= op_second;
      complete <= read_pending && read_pending_second;
    end
  end

  tfa_clock_gate u_upper_gate (
    .clk(clk),
    .enable(read_pending && !read_pending_second),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  tfa_clock_gate u_lower_gate (
    .clk(clk),
    .enable(read_pending && read_pending_second),
    .scan_en(scan_en),
    .gated_clk(lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper <= read_data;
  end

  always_ff @(posedge lower_clk) begin
    lower <= read_data;
  end

  // two record output stage, counted from the start of the read
  assign pop_out = exp_valid && exp_ready;
  assign exp_load = (!exp_valid || pop_out) && (hold_valid || complete);
  assign hold_load = complete && (hold_valid || (exp_valid && !pop_out));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_used <= '0;
      exp_valid <= 1'b0;
      hold_valid <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      out_used <= out_used + {1'b0, start_read} - {1'b0, pop_out};
      record_sent <= pop_out;
      if (!exp_valid || pop_out) begin
        exp_valid <= hold_valid || complete;
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (exp_load) begin
        hold_valid <= 1'b0;
      end
    end
  end

  tfa_clock_gate u_exp_gate (
    .clk(clk),
    .enable(exp_load),
    .scan_en(scan_en),
    .gated_clk(exp_clk)
  );

  tfa_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge exp_clk) begin
    exp_data <= hold_valid ? hold_data : {upper, lower};
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= {upper, lower};
  end

endmodule
