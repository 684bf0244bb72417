`timescale 1ns / 1ps

module tfa_top_xprop_tb;

  import tfa_pkg::*;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime AHB_PERIOD = 10.0;
  localparam realtime AHB_OFFSET = 3.3;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 1300;
  localparam int DESCRIPTORS = 8;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5446_4101;

  // core-side controls first, then the two on the fabric clock
  localparam int CONTROLS = PORTS + 3;
  localparam int CORE_CONTROLS = PORTS + 1;
  string control_name [CONTROLS] = '{"desc0_ready", "desc1_ready", "desc2_ready", "desc3_ready", "exp_valid",
                                      "ahb_hreadyout", "ahb_hresp"};

  logic clk;
  logic rst_n;
  logic [PORTS-1:0] desc_valid;
  logic [PORTS-1:0] desc_ready;
  logic [DESC_W-1:0] desc_data [PORTS];
  logic exp_valid;
  logic exp_ready;
  logic [EVT_W-1:0] exp_data;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  tfa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc0_valid(desc_valid[0]),
    .desc0_ready(desc_ready[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_ready(desc_ready[1]),
    .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_ready(desc_ready[2]),
    .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_ready(desc_ready[3]),
    .desc3_data(desc_data[3]),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(32'h0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk_top(1'b0),
    .scan_clk_s0(1'b0),
    .scan_clk_s1(1'b0),
    .scan_clk_s2(1'b0),
    .scan_clk_s3(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    #(AHB_OFFSET);
    forever #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;
  end

  // each control output is sampled mid-cycle of its own clock once reset is released
  bit checking;
  longint core_cycle;
  longint ahb_cycle;
  longint unknown_cycles [CONTROLS];
  longint first_unknown [CONTROLS];
  int records;

  function automatic void check_control(int index, logic value, longint cycle);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
        $display("FAIL %s is unknown %0d cycles after reset", control_name[index], cycle);
      end
      unknown_cycles[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      for (int port = 0; port < PORTS; port++) begin
        check_control(port, desc_ready[port], core_cycle);
      end
      check_control(PORTS, exp_valid, core_cycle);
      if (exp_valid === 1'b1 && exp_ready === 1'b1) begin
        records++;
      end
      exp_ready <= $urandom_range(0, 3) != 0;
    end
  end

  always @(negedge ahb_hclk) begin
    if (checking) begin
      ahb_cycle++;
      check_control(CORE_CONTROLS, ahb_hreadyout, ahb_cycle);
      check_control(CORE_CONTROLS + 1, ahb_hresp, ahb_cycle);
    end
  end

  // a descriptor moves at the rising edge after a mid-cycle sample that sees ready
  task automatic send_descriptor(int port);
    logic [DESC_W-1:0] descriptor;
    for (int word = 0; word < DESC_W; word += 32) begin
      descriptor[word +: 32] = $urandom();
    end
    descriptor[D_WSCALE_HI -: 4] = $urandom_range(0, 14);
    desc_data[port] = descriptor;
    desc_valid[port] = 1'b1;
    do begin
      @(negedge clk);
    end while (desc_ready[port] !== 1'b1);
    @(posedge clk);
    #(CORE_PERIOD / 4);
    desc_valid[port] = 1'b0;
  endtask

  // single read; the data phase ends when hreadyout is seen high mid-cycle
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic response);
    @(posedge ahb_hclk);
    #(AHB_PERIOD / 4);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    do begin
      @(negedge ahb_hclk);
    end while (ahb_hreadyout !== 1'b1);
    @(posedge ahb_hclk);
    #(AHB_PERIOD / 4);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(negedge ahb_hclk);
    end while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  int unsigned seed;
  int failures;
  bit start_unknown;
  logic [31:0] id_data;
  logic [31:0] status_data;
  logic id_response;
  logic status_response;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    desc_valid = '0;
    foreach (desc_data[port]) begin
      desc_data[port] = '0;
    end
    exp_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;

    // two cycles before reset show that the run starts from unknown state
    repeat (2) @(negedge clk);
    start_unknown = $isunknown({exp_valid, desc_ready, ahb_hreadyout, ahb_hresp});
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);

    // rst_n is asynchronous, ahb_hresetn is released just after a fabric clock edge
    rst_n = 1'b1;
    @(posedge ahb_hclk);
    #(AHB_PERIOD / 4);
    ahb_hresetn = 1'b1;
    checking = 1'b1;

    repeat (INIT_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    for (int round = 0; round < DESCRIPTORS; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        send_descriptor(port);
      end
    end
    ahb_read(ID, id_data, id_response);
    ahb_read(STATUS, status_data, status_response);
    repeat (200) @(posedge clk);

    failures = 0;
    $display("output         unknown cycles  first");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s  %14d  %5d", {control_name[index], {(13 - control_name[index].len()){" "}}},
               unknown_cycles[index], first_unknown[index]);
      failures += (unknown_cycles[index] > 0);
    end
    if (!start_unknown) begin
      $display("FAIL every control output was known before reset, so the run did not start from unknown state");
      failures++;
    end
    if (id_response !== 1'b0 || id_data !== ID_VALUE) begin
      $display("FAIL ID read gave %h with response %b", id_data, id_response);
      failures++;
    end
    $display("%0d descriptors, %0d records exported, STATUS %h (response %b), %0d core and %0d fabric cycles checked",
             DESCRIPTORS * PORTS, records, status_data, status_response, core_cycle, ahb_cycle);
    if (failures > 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
