`timescale 1ns / 1ps

module tfa_slice_xprop_tb;

  import tfa_pkg::*;

  localparam realtime PERIOD = 8.695;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 1400;
  localparam int SEGMENTS = 40;
  localparam int CONFIG_READS = 4;
  localparam int CONTROLS = 4;

  string control_name [CONTROLS] = '{"seg_ready", "evt_valid", "cfg_ack", "init_done"};

  logic clk;
  logic rst_n;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic seg_valid;
  logic seg_first;
  logic [SEG_W-1:0] seg_data;
  logic seg_ready;
  logic evt_valid;
  logic evt_ready;
  logic [EVT_W-1:0] evt_data;
  logic cfg_req;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic init_done;

  tfa_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .seg_valid(seg_valid),
    .seg_first(seg_first),
    .seg_data(seg_data),
    .seg_ready(seg_ready),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .cfg_req(cfg_req),
    .cfg_addr(cfg_addr),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .init_done(init_done)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // every control output is sampled mid-cycle once reset is released
  bit checking;
  longint cycle;
  longint unknown_cycles [CONTROLS];
  longint first_unknown [CONTROLS];
  int events;

  always @(negedge clk) begin
    logic [CONTROLS-1:0] controls;
    controls = {init_done, cfg_ack, evt_valid, seg_ready};
    if (checking) begin
      cycle++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            $display("FAIL %s is unknown %0d cycles after reset", control_name[index], cycle);
          end
          unknown_cycles[index]++;
        end
      end
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        events++;
      end
      evt_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // a beat moves at the rising edge after a mid-cycle sample that sees ready
  task automatic send_beat(logic first, logic [SEG_W-1:0] data);
    seg_valid = 1'b1;
    seg_first = first;
    seg_data = data;
    do begin
      @(negedge clk);
    end while (seg_ready !== 1'b1);
    @(posedge clk);
    #(PERIOD / 4);
    seg_valid = 1'b0;
  endtask

  task automatic send_segment();
    logic [SEG_W-1:0] beat0;
    logic [SEG_W-1:0] beat1;
    beat0 = {$urandom(), $urandom(), $urandom()};
    beat0[B0_FLOW_HI -: FLOW_W] = $urandom_range(0, 7);
    beat0[B0_WSCALE_HI -: 4] = $urandom_range(0, 14);
    beat0[B0_WSCALE_HI - 4:0] = '0;
    beat1 = {$urandom(), $urandom(), $urandom()};
    send_beat(1'b1, beat0);
    send_beat(1'b0, beat1);
  endtask

  task automatic read_config(logic [CFG_ADDR_W-1:0] address);
    cfg_req = 1'b1;
    cfg_addr = address;
    do begin
      @(negedge clk);
    end while (cfg_ack !== 1'b1);
    @(posedge clk);
    #(PERIOD / 4);
    cfg_req = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  int unsigned seed;
  int failures;
  longint init_cycle;
  bit start_unknown;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    seg_valid = 1'b0;
    seg_first = 1'b0;
    seg_data = '0;
    evt_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_addr = '0;

    // two cycles before reset show that the run starts from unknown state
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start_unknown = $isunknown({init_done, cfg_ack, evt_valid, seg_ready});
    rst_n = 1'b0;

    // the top releases the slice reset on its own clock edge
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    checking = 1'b1;

    init_cycle = -1;
    for (int wait_cycle = 0; wait_cycle < INIT_LIMIT; wait_cycle++) begin
      @(negedge clk);
      if (init_done === 1'b1) begin
        init_cycle = cycle;
        break;
      end
    end
    @(posedge clk);
    #(PERIOD / 4);

    if (init_cycle >= 0) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        send_segment();
        if (segment % (SEGMENTS / CONFIG_READS) == 0) begin
          read_config(CFG_ADDR_W'($urandom()));
        end
      end
      repeat (64) @(posedge clk);
    end

    failures = 0;
    $display("output     unknown cycles  first");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s  %14d  %5d", {control_name[index], {(9 - control_name[index].len()){" "}}}, unknown_cycles[index],
               first_unknown[index]);
      failures += (unknown_cycles[index] > 0);
    end
    if (!start_unknown) begin
      $display("FAIL every control output was known before reset, so the run did not start from unknown state");
      failures++;
    end
    if (init_cycle < 0) begin
      $display("FAIL init_done was not seen within %0d cycles of reset", INIT_LIMIT);
      failures++;
    end else begin
      $display("init_done %0d cycles after reset, %0d segments, %0d configuration reads, %0d events, %0d cycles checked",
               init_cycle, SEGMENTS, CONFIG_READS, events, cycle);
    end
    if (failures > 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
