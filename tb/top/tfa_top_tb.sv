`timescale 1ns / 1ps

module tfa_top_tb;

  import tfa_pkg::*;
  import tfa_model_pkg::*;
  import tfa_top_bench_pkg::*;

  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime AHB_PERIOD = 10.0;
  localparam int INIT_CYCLES = 1000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TB_DIV = 12'h00c;
  localparam logic [11:0] TIME = 12'h010;
  localparam logic [11:0] PORT_SEGS = 12'h020;
  localparam logic [11:0] SLICE_EVENTS = 12'h030;
  localparam logic [11:0] EXPORT_RECORDS = 12'h040;
  localparam logic [11:0] REC_SEL = 12'h080;
  localparam logic [11:0] REC_WORD = 12'h0a0;

  localparam logic [31:0] ID_VALUE = 32'h5446_4101;
  localparam logic [31:0] TB_DIV_RESET = 32'd114;
  localparam logic [31:0] STATUS_READY = 32'h0000_00f1;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam int PORT_OFF = 0;
  localparam int PORT_PACED = 1;
  localparam int PORT_RANDOM = 2;
  localparam int PORT_FULL = 3;

  localparam int EXPORT_OPEN = 0;
  localparam int EXPORT_RANDOM = 1;
  localparam int EXPORT_STALLS = 2;
  localparam int EXPORT_CLOSED = 3;

  // dut ports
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
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic scan_clk_top;
  logic scan_clk_s0;
  logic scan_clk_s1;
  logic scan_clk_s2;
  logic scan_clk_s3;
  logic [SCAN_CHAINS-1:0] scan_in;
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
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk_top(scan_clk_top),
    .scan_clk_s0(scan_clk_s0),
    .scan_clk_s1(scan_clk_s1),
    .scan_clk_s2(scan_clk_s2),
    .scan_clk_s3(scan_clk_s3),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_list;
  string test_names [$];
  string test_name;
  int unsigned seed;
  realtime period_ns;
  realtime test_start;
  realtime watchdog_ns;
  int test_errors;
  bench_random rng;
  traffic_generator traffic;
  export_scoreboard board;

  longint cycle;
  longint epoch;
  bit clock_held;
  bit monitor_on;
  bit reset_checks_on;
  bit reset_pulse;
  bit ready_seen;
  int ready_edges;
  int ready_reference;

  logic [DESC_W-1:0] port_queue [PORTS][$];
  int port_mode;
  bit feeding;
  int gap_percent;
  int max_gap;
  int gap_left [PORTS];
  real paced_interval;
  real paced_next [PORTS];
  longint ingress_off_cycle;
  bit ingress_off;

  int export_mode;
  int export_percent;
  int export_left;
  bit export_level;
  bit export_stalled;
  logic [EVT_W-1:0] export_held;

  bit window_on;
  longint window_count [PORTS];
  realtime window_first [PORTS];
  realtime window_last [PORTS];
  longint port_wait_worst;

  longint export_low_cycle;
  int ahb_resets;

  // clocks
  initial begin
    string text;
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clock_held) begin
        clk = 1'b1;
      end
      #(period_ns - period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    ahb_hclk = 1'b0;
    #3.3;
    forever begin
      #(AHB_PERIOD / 2.0);
      ahb_hclk = 1'b1;
      #(AHB_PERIOD / 2.0);
      ahb_hclk = 1'b0;
    end
  end

  // watchdog
  initial begin
    #1;
    while ($realtime - test_start < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // a reset pulse may fall between two edges, and the edge after it is then the first after the release
  always @(negedge rst_n) begin
    reset_pulse = 1'b1;
  end

  // descriptor and export monitors, one place so their order within a cycle is fixed
  always @(posedge clk) begin
    logic [PORTS-1:0] taken;
    cycle = cycle + 1;
    if (!rst_n) begin
      epoch = cycle + 1;
    end else if (reset_pulse) begin
      epoch = cycle;
      export_stalled = 1'b0;
    end
    if (!rst_n || reset_pulse) begin
      ready_seen = 1'b0;
    end
    reset_pulse = 1'b0;
    taken = desc_valid & desc_ready;
    if (!rst_n || exp_ready !== 1'b1) begin
      export_low_cycle = cycle;
    end

    // edges from the rst_n release up to the first one that sees a ready port
    if (rst_n && !ready_seen && desc_ready != '0) begin
      ready_seen = 1'b1;
      ready_edges = int'(cycle - epoch) + 1;
    end

    if (monitor_on && reset_checks_on && !rst_n) begin
      if (desc_ready !== '0) begin
        fail($sformatf("descriptor ready %b while rst_n is asserted", desc_ready));
      end
      if (exp_valid !== 1'b0) begin
        fail("export record offered while rst_n is asserted");
      end
    end

    if (monitor_on && rst_n) begin
      if ($isunknown(desc_ready) || $isunknown(exp_valid)) begin
        fail($sformatf("unknown handshake output: desc_ready %b exp_valid %b", desc_ready, exp_valid));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (taken[p]) begin
          if (cycle - epoch < INIT_CYCLES) begin
            fail($sformatf("port %0d accepted a descriptor %0d cycles after rst_n was released, while the records are still being cleared",
                           p, cycle - epoch));
          end
          if (ingress_off && cycle > ingress_off_cycle) begin
            fail($sformatf("port %0d accepted a descriptor with INGRESS_EN at 0", p));
          end
          board.accept(p, desc_data[p], cycle - epoch);
          if (window_on) begin
            if (window_count[p] == 0) begin
              window_first[p] = $realtime;
            end
            window_last[p] = $realtime;
            window_count[p]++;
          end
        end
      end

      if (exp_valid && $isunknown(exp_data)) begin
        fail($sformatf("unknown bits in the export record %h", exp_data));
      end
      if (export_stalled && (exp_valid !== 1'b1 || exp_data !== export_held)) begin
        fail($sformatf("export record withdrawn or changed while exp_ready was low: held %s, now valid %b %s",
                       event_text(export_held), exp_valid, event_text(exp_data)));
      end
      if (exp_valid && exp_ready) begin
        board.record(exp_data);
      end
      export_stalled = exp_valid && !exp_ready;
      export_held = exp_data;
    end else begin
      export_stalled = 1'b0;
    end
  end

  always @(negedge ahb_hresetn) begin
    ahb_resets++;
  end

  // descriptor drivers
  always @(posedge clk) begin
    logic [PORTS-1:0] taken;
    logic [DESC_W-1:0] junk;
    taken = desc_valid & desc_ready;
    #(DRIVE_DELAY);
    for (int p = 0; p < PORTS; p++) begin
      while (feeding && port_queue[p].size() < 4 && traffic.connections[p].size() > 0) begin
        port_queue[p].push_back(pack_descriptor(traffic.next_descriptor(p)));
      end
      if (taken[p] && rst_n) begin
        void'(port_queue[p].pop_front());
        desc_valid[p] = 1'b0;
        if (port_mode == PORT_PACED) begin
          if (window_on && cycle - longint'($ceil(paced_next[p])) > port_wait_worst) begin
            port_wait_worst = cycle - longint'($ceil(paced_next[p]));
          end
          paced_next[p] += paced_interval;
        end else if (port_mode == PORT_RANDOM && rng.chance(gap_percent)) begin
          gap_left[p] = rng.range(1, max_gap);
        end
      end
      if (!desc_valid[p]) begin
        if (port_mode == PORT_PACED && port_queue[p].size() > 0 && real'(cycle) >= paced_next[p]) begin
          desc_valid[p] = 1'b1;
        end else if (port_mode == PORT_RANDOM && port_queue[p].size() > 0) begin
          if (gap_left[p] > 0) begin
            gap_left[p]--;
          end else begin
            desc_valid[p] = 1'b1;
          end
        end else if (port_mode == PORT_FULL && port_queue[p].size() > 0) begin
          desc_valid[p] = 1'b1;
        end
        if (desc_valid[p]) begin
          desc_data[p] = port_queue[p][0];
        end else if (port_mode == PORT_RANDOM) begin
          for (int w = 0; w < (DESC_W + 31) / 32; w++) begin
            junk[w * 32 +: 32] = rng.word();
          end
          desc_data[p] = junk;
        end
      end
    end
  end

  // export ready
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    case (export_mode)
      EXPORT_OPEN: exp_ready = 1'b1;
      EXPORT_RANDOM: exp_ready = rng.chance(export_percent);
      EXPORT_STALLS: begin
        if (export_left == 0) begin
          export_level = !export_level;
          export_left = export_level ? rng.range(20, 300) : rng.range(300, 2500);
        end
        export_left--;
        exp_ready = export_level;
      end
      default: exp_ready = 1'b0;
    endcase
  end

  // ahb master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    bit selected;
    logic [31:0] rdata;
    int result;
    longint first_cycle;
    longint last_cycle;
    realtime data_start;
    realtime data_end;
    longint start_cycle;
    longint start_epoch;
    int start_resets;
    int slice;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [$];
  longint ahb_first_cycle;
  longint ahb_last_cycle;
  realtime ahb_latency;
  bit ahb_lock;
  bit other_wait;
  bit ahb_checks_on;
  event ahb_data_phase;
  int ahb_wait_worst;

  // REC_WORD reads held to the bound of the interface specification while exp_ready stays high
  localparam int EXPORT_SETTLE = 16;
  int selected_slice;
  int bound_reads [SLICES];
  int bound_worst [SLICES];

  function automatic bit record_read(input ahb_transfer_t t);
    return !t.write && t.addr[11:5] == REC_WORD[11:5];
  endfunction

  function automatic void check_read_bound(input ahb_transfer_t t, input int waited);
    int limit;
    int slice;
    if (!record_read(t) || t.result != AHB_OKAY || epoch != t.start_epoch || ahb_resets != t.start_resets ||
        export_low_cycle >= t.start_cycle - EXPORT_SETTLE) begin
      return;
    end
    slice = t.slice;
    limit = read_wait_bound(slice, period_ns, AHB_PERIOD);
    if (slice < 0) begin
      slice = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (read_wait_bound(s, period_ns, AHB_PERIOD) > limit) begin
          limit = read_wait_bound(s, period_ns, AHB_PERIOD);
          slice = s;
        end
      end
    end
    bound_reads[slice]++;
    if (waited > bound_worst[slice]) begin
      bound_worst[slice] = waited;
    end
    if (waited > limit) begin
      fail($sformatf("REC_WORD read at %h of slice %0d waited %0d hclk cycles with exp_ready held high, bound %0d",
                     t.addr, slice, waited, limit));
    end
  endfunction

  // the slice of the REC_SEL value in the core, -1 when a write may or may not have landed
  function automatic void track_selection(input ahb_transfer_t t);
    if (!t.write || t.addr[11:2] != REC_SEL[11:2]) begin
      return;
    end
    if (t.result == AHB_OKAY && epoch == t.start_epoch) begin
      selected_slice = int'(t.wdata[10:9]);
    end else if (epoch == t.start_epoch) begin
      selected_slice = -1;
    end
  endfunction

  assign ahb_hready = ahb_hreadyout && !other_wait;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h000;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
  endtask

  task automatic ahb_present(input int index);
    ahb_hsel = ahb_list[index].selected;
    ahb_htrans = 2'b10;
    ahb_hwrite = ahb_list[index].write;
    ahb_haddr = ahb_list[index].addr;
    ahb_hsize = ahb_list[index].size;
  endtask

  // the transfers in ahb_list, back to back, each address phase beside the data phase before it
  task automatic ahb_run(input bit aligned);
    int issued;
    int in_data;
    int waited;
    bit presenting;

    for (int i = 0; i < ahb_list.size(); i++) begin
      ahb_list[i].result = AHB_ABORTED;
      ahb_list[i].rdata = 32'd0;
    end
    if (!aligned) begin
      @(posedge ahb_hclk);
      #(DRIVE_DELAY);
    end
    issued = 0;
    in_data = -1;
    waited = 0;
    presenting = 1'b0;
    if (ahb_hresetn) begin
      ahb_present(0);
      presenting = 1'b1;
    end

    while (ahb_hresetn && (in_data >= 0 || issued < ahb_list.size())) begin
      @(posedge ahb_hclk);
      if (!ahb_hresetn) begin
        break;
      end
      if (ahb_hready) begin
        if (in_data >= 0) begin
          ahb_list[in_data].result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
          ahb_list[in_data].rdata = ahb_hrdata;
          ahb_list[in_data].last_cycle = cycle - epoch;
          ahb_list[in_data].data_end = $realtime;
          if ($isunknown(ahb_hresp) || (!ahb_list[in_data].write && !ahb_hresp && $isunknown(ahb_hrdata))) begin
            fail($sformatf("unknown AHB response %b data %h at address %h", ahb_hresp, ahb_hrdata, ahb_list[in_data].addr));
          end
          if (waited > ahb_wait_worst) begin
            ahb_wait_worst = waited;
          end
          check_read_bound(ahb_list[in_data], waited);
          track_selection(ahb_list[in_data]);
          in_data = -1;
        end
        if (presenting) begin
          ahb_list[issued].data_start = $realtime;
          ahb_list[issued].first_cycle = cycle - epoch;
          ahb_list[issued].start_cycle = cycle;
          ahb_list[issued].start_epoch = epoch;
          ahb_list[issued].start_resets = ahb_resets;
          ahb_list[issued].slice = selected_slice;
          if (ahb_list[issued].selected) begin
            in_data = issued;
            waited = 0;
            ->ahb_data_phase;
          end else begin
            ahb_list[issued].result = AHB_OKAY;
          end
          issued++;
        end
        #(DRIVE_DELAY);
        if (in_data >= 0) begin
          ahb_hwdata = ahb_list[in_data].wdata;
        end
        if (issued < ahb_list.size()) begin
          ahb_present(issued);
          presenting = 1'b1;
        end else begin
          ahb_idle();
          presenting = 1'b0;
        end
      end else begin
        waited++;
        if (waited > 5000) begin
          fail($sformatf("AHB transfer at address %h waited more than 5000 cycles", ahb_list[in_data].addr));
          break;
        end
      end
    end
    if (!ahb_hresetn) begin
      ahb_idle();
    end
  endtask

  // one user of the bus at a time, from filling ahb_list to reading its results
  task automatic ahb_acquire();
    while (ahb_lock) begin
      @(posedge ahb_hclk);
    end
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  function automatic ahb_transfer_t transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    ahb_transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.size = 3'd2;
    t.selected = 1'b1;
    t.rdata = 32'd0;
    t.result = AHB_ABORTED;
    t.first_cycle = 0;
    t.last_cycle = 0;
    t.data_start = 0.0;
    t.data_end = 0.0;
    t.start_cycle = 0;
    t.start_epoch = 0;
    t.start_resets = 0;
    t.slice = -1;
    return t;
  endfunction

  task automatic ahb_single(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result);
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(write, addr, wdata));
    ahb_run(1'b0);
    rdata = ahb_list[0].rdata;
    result = ahb_list[0].result;
    ahb_first_cycle = ahb_list[0].first_cycle;
    ahb_last_cycle = ahb_list[0].last_cycle;
    ahb_latency = ahb_list[0].data_end - ahb_list[0].data_start;
    ahb_release();
  endtask

  function automatic string result_text(input int result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    ahb_single(1'b1, addr, data, unused, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("write of %h to %h ended %s", data, addr, result_text(result)));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int result;
    ahb_single(1'b0, addr, 32'd0, data, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("read of %h ended %s", addr, result_text(result)));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
    end
  endtask

  // ahb protocol at the slave
  bit ahb_in_data;
  bit ahb_error_first;

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      if (ahb_checks_on && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is not 1 while ahb_hresetn is asserted");
      end
      ahb_in_data = 1'b0;
      ahb_error_first = 1'b0;
    end else if (ahb_checks_on) begin
      if (ahb_in_data) begin
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          if (ahb_error_first) begin
            fail("ERROR response longer than two cycles");
          end
          ahb_error_first = 1'b1;
        end else if (ahb_hresp === 1'b1) begin
          if (!ahb_error_first) begin
            fail("ERROR response without its first cycle");
          end
          ahb_error_first = 1'b0;
        end else begin
          if (ahb_error_first) begin
            fail("ERROR response cut short");
          end
          ahb_error_first = 1'b0;
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("slave answers hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hready) begin
        ahb_in_data = ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    board.core_reset();
    selected_slice = 0;
  endtask

  task automatic ahb_reset_assert();
    ahb_hresetn = 1'b0;
    ahb_idle();
  endtask

  // master releases hresetn just after an hclk edge, so the next edge sees the first address phase
  task automatic ahb_reset_release();
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    board.core_reset();
    selected_slice = 0;
    repeat (12) @(posedge clk);
    reset_checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    #(period_ns * 0.37);
    rst_n = 1'b1;
    repeat (3) @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  // polls STATUS, which answers ERROR until the core is out of reset and every slice has cleared its records
  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    int result;
    int errors_seen;
    result = AHB_ERROR;
    errors_seen = 0;
    for (int attempt = 0; attempt < 3000 && result != AHB_OKAY; attempt++) begin
      ahb_single(1'b0, STATUS, 32'd0, data, result);
      if (result == AHB_ERROR) begin
        errors_seen++;
      end
    end
    if (result != AHB_OKAY) begin
      fail($sformatf("%s: the core never became ready", what));
      return;
    end
    if (cycle - epoch < INIT_CYCLES) begin
      fail($sformatf("%s: STATUS answered OKAY %0d cycles after rst_n was released, before the records can be cleared",
                     what, cycle - epoch));
    end
    if (data !== STATUS_READY) begin
      fail($sformatf("%s: STATUS reads %h once ready, expected %h", what, data, STATUS_READY));
    end
    $display("%s: core ready %0d cycles after rst_n released, %0d ERROR responses before", what, cycle - epoch, errors_seen);
    check_ready_edges(what);
  endtask

  // every release of rst_n restarts the same synchronizer, stages and record clearing
  task automatic check_ready_edges(input string what);
    for (int n = 0; n < 200 && !ready_seen; n++) begin
      @(posedge clk);
    end
    if (!ready_seen) begin
      fail($sformatf("%s: no descriptor port ready after the release of rst_n", what));
      return;
    end
    if (ready_reference == 0) begin
      ready_reference = ready_edges;
    end else if (ready_edges != ready_reference) begin
      fail($sformatf("%s: descriptor ports ready %0d clock edges after the release of rst_n, %0d after the first release",
                     what, ready_edges, ready_reference));
    end
  endtask

  // traffic
  task automatic fill_ports(input int count);
    for (int p = 0; p < PORTS; p++) begin
      if (traffic.connections[p].size() == 0) begin
        continue;
      end
      for (int n = 0; n < count; n++) begin
        port_queue[p].push_back(pack_descriptor(traffic.next_descriptor(p)));
      end
    end
  endtask

  task automatic add_connections(input int per_port, input int slice, input int rivals, input int others);
    connection c;
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < per_port; n++) begin
        c = traffic.add_connection(p, slice, 8'd6);
        if (n < rivals && c != null) begin
          void'(traffic.add_rival(c));
        end
      end
      for (int n = 0; n < others; n++) begin
        void'(traffic.add_connection(p, slice, rng.chance(50) ? 8'd17 : 8'd1));
      end
    end
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_ports_idle();
    while (!ports_idle()) begin
      @(posedge clk);
    end
  endtask

  // no record offered for a while after the ports are empty, then every accepted segment is modelled
  task automatic drain(input string what);
    int quiet;
    wait_ports_idle();
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      quiet = exp_valid ? 0 : quiet + 1;
    end
    board.flush();
    $display("%s: %0d segments accepted, %0d records exported (%s)", what, board.segments, board.exported,
             board.flag_summary());
  endtask

  task automatic check_counters(input string what);
    for (int p = 0; p < PORTS; p++) begin
      reg_check(PORT_SEGS + 12'(4 * p), 32'(board.accepted[p]), $sformatf("%s: PORT_SEGS %0d", what, p));
    end
    for (int s = 0; s < SLICES; s++) begin
      reg_check(SLICE_EVENTS + 12'(4 * s), 32'(board.slice_events[s]), $sformatf("%s: SLICE_EVENTS %0d", what, s));
    end
    reg_check(EXPORT_RECORDS, 32'(board.exported), $sformatf("%s: EXPORT_RECORDS", what));
  endtask

  // REC_SEL then the eight words, back to back
  logic [31:0] record_words [8];

  task automatic read_record(input int slice, input logic [INDEX_W-1:0] index, output bit ok);
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, REC_SEL, {21'd0, 2'(slice), index}));
    for (int w = 0; w < 8; w++) begin
      ahb_list.push_back(transfer(1'b0, REC_WORD + 12'(4 * w), 32'd0));
    end
    ahb_run(1'b0);
    ok = 1'b1;
    for (int i = 0; i < 9; i++) begin
      if (ahb_list[i].result != AHB_OKAY) begin
        ok = 1'b0;
        fail($sformatf("record read of slice %0d index %0d: transfer %0d ended %s", slice, index, i,
                       result_text(ahb_list[i].result)));
      end
    end
    for (int w = 0; w < 8; w++) begin
      record_words[w] = ahb_list[w + 1].rdata;
    end
    ahb_release();
  endtask

  task automatic check_record(input int slice, input logic [INDEX_W-1:0] index, input string what);
    bit ok;
    read_record(slice, index, ok);
    for (int w = 0; w < 8 && ok; w++) begin
      if (record_words[w] !== board.word_of(slice, index, w)) begin
        fail($sformatf("%s: slice %0d index %0d word %0d reads %h, expected %h", what, slice, index, w,
                       record_words[w], board.word_of(slice, index, w)));
      end
    end
  endtask

  // records that the traffic made, and a few that it never touched
  task automatic check_records(input int count, input string what);
    int slices [$];
    int indices [$];
    int pick;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < RECORDS; i++) begin
        if (board.model[s].present[i]) begin
          slices.push_back(s);
          indices.push_back(i);
        end
      end
    end
    for (int n = 0; n < count && slices.size() > 0; n++) begin
      pick = rng.below(slices.size());
      check_record(slices[pick], INDEX_W'(indices[pick]), what);
      slices.delete(pick);
      indices.delete(pick);
    end
    for (int n = 0; n < 2; n++) begin
      pick = rng.below(SLICES * RECORDS);
      if (!board.model[pick / RECORDS].present[pick % RECORDS]) begin
        check_record(pick / RECORDS, INDEX_W'(pick % RECORDS), what);
      end
    end
  endtask

  // records that no later traffic touches, read back while other traffic runs
  typedef struct {
    int slice;
    logic [INDEX_W-1:0] index;
    logic [8*32-1:0] words;
  } frozen_t;

  frozen_t frozen [$];

  task automatic freeze_records(input int count);
    frozen_t f;
    frozen.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < RECORDS; i++) begin
        if (board.model[s].present[i] && frozen.size() < count && rng.chance(40)) begin
          f.slice = s;
          f.index = INDEX_W'(i);
          for (int w = 0; w < 8; w++) begin
            f.words[w * 32 +: 32] = board.word_of(s, INDEX_W'(i), w);
          end
          frozen.push_back(f);
        end
      end
    end
  endtask

  // register reads beside the traffic
  bit background_stop;
  bit background_running;
  int background_reads;

  task automatic background(input bit records);
    logic [31:0] data;
    int result;
    int pick;
    int p;
    frozen_t f;
    bit ok;
    longint low;
    longint first;

    background_running = 1'b1;
    while (!background_stop) begin
      repeat (rng.range(20, 200)) begin
        @(posedge ahb_hclk);
      end
      if (background_stop) begin
        break;
      end
      pick = rng.below(records && frozen.size() > 0 ? 6 : 5);
      case (pick)
        0: begin
          ahb_single(1'b0, ID, 32'd0, data, result);
          if (result == AHB_OKAY && data !== ID_VALUE) begin
            fail($sformatf("ID reads %h during traffic", data));
          end
        end
        1: begin
          ahb_single(1'b0, TIME, 32'd0, data, result);
          if (result == AHB_OKAY) begin
            board.check_time_register(ahb_first_cycle, ahb_last_cycle, data);
          end
        end
        2, 3: begin
          p = rng.below(PORTS);
          low = board.accepted[p];
          ahb_single(1'b0, PORT_SEGS + 12'(4 * p), 32'd0, data, result);
          if (result == AHB_OKAY && (longint'(data) + 2 < low || longint'(data) > board.accepted[p])) begin
            fail($sformatf("PORT_SEGS %0d reads %0d during traffic, between %0d and %0d accepted", p, data, low,
                           board.accepted[p]));
          end
        end
        4: begin
          low = board.exported;
          ahb_single(1'b0, EXPORT_RECORDS, 32'd0, data, result);
          if (result == AHB_OKAY && (longint'(data) + 2 < low || longint'(data) > board.exported)) begin
            fail($sformatf("EXPORT_RECORDS reads %0d during traffic, between %0d and %0d exported", data, low,
                           board.exported));
          end
        end
        default: begin
          f = frozen[rng.below(frozen.size())];
          read_record(f.slice, f.index, ok);
          for (int w = 0; w < 8 && ok; w++) begin
            if (record_words[w] !== f.words[w * 32 +: 32]) begin
              fail($sformatf("record read during traffic: slice %0d index %0d word %0d reads %h, expected %h",
                             f.slice, f.index, w, record_words[w], f.words[w * 32 +: 32]));
            end
          end
          result = ok ? AHB_OKAY : AHB_ERROR;
        end
      endcase
      if (result != AHB_OKAY && !background_stop) begin
        fail($sformatf("background read %0d ended %s", pick, result_text(result)));
      end
      background_reads++;
    end
    background_running = 1'b0;
  endtask

  task automatic start_background(input bit records);
    background_stop = 1'b0;
    fork
      background(records);
    join_none
    #0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running) begin
      @(posedge ahb_hclk);
    end
  endtask

  task automatic set_ports(input int mode, input int percent, input int gap);
    port_mode = mode;
    gap_percent = percent;
    max_gap = gap;
  endtask

  // scan shift: slices rise at 0, 4, 8 and 12 ns, the top at 16 ns, each high for 10 ns of the 20 ns period
  task automatic scan_shift(input int shifts);
    realtime start;
    realtime now;
    realtime phase;
    int rises [5];
    logic level [5];
    logic [31:0] word;
    rises = '{0, 4, 8, 12, 16};
    start = $realtime;
    for (int step = 0; step < shifts * 10 + 14; step++) begin
      now = 2.0 * step;
      for (int c = 0; c < 5; c++) begin
        phase = now - rises[c];
        level[c] = phase >= 0.0 && phase < 20.0 * shifts && (phase - 20.0 * $floor(phase / 20.0)) < 10.0;
      end
      scan_clk_s0 = level[0];
      scan_clk_s1 = level[1];
      scan_clk_s2 = level[2];
      scan_clk_s3 = level[3];
      scan_clk_top = level[4];
      if (step % 10 == 1) begin
        word = rng.word();
        scan_in = word[SCAN_CHAINS-1:0];
      end
      #2.0;
    end
    scan_clk_s0 = 1'b0;
    scan_clk_s1 = 1'b0;
    scan_clk_s2 = 1'b0;
    scan_clk_s3 = 1'b0;
    scan_clk_top = 1'b0;
  endtask

  task automatic report_test();
    $display("%0d register reads beside the traffic, longest AHB wait %0d hclk cycles", background_reads, ahb_wait_worst);
    for (int s = 0; s < SLICES; s++) begin
      $display("read bound, slice %0d: %0d REC_WORD reads with exp_ready held high, longest wait %0d of %0d hclk cycles",
               s, bound_reads[s], bound_worst[s], read_wait_bound(s, period_ns, AHB_PERIOD));
    end
    if (board.time_known) begin
      $display("test %s seed %0d: %0d segments accepted, %0d records checked, stamps %0d to %0d cycles from the rst_n release",
               test_name, seed, board.segments, board.exported, board.offset_low, board.offset_high);
    end else begin
      $display("test %s seed %0d: %0d segments accepted, %0d records checked, stamps unchecked after a TB_DIV write",
               test_name, seed, board.segments, board.exported);
    end
    $display("test %s: %0d mismatches", test_name, bench_errors - test_errors);
  endtask

  task automatic finish_bench();
    report_test();
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in +test=%s", bench_errors, test_list);
    end
    $finish;
  endtask

  `include "tfa_top_tests.svh"

  // +test=a,b runs the named tests one after another
  function automatic void split_tests(input string list, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // bench state as at time 0, with fresh draws from the seed, so each test of a list runs as it would alone
  task automatic bench_init();
    test_start = $realtime;
    watchdog_ns = 3.0e6;
    test_errors = bench_errors;
    cycle = 0;
    epoch = 0;
    clock_held = 1'b0;
    monitor_on = 1'b0;
    reset_checks_on = 1'b0;
    reset_pulse = 1'b0;
    ready_seen = 1'b0;
    ready_edges = 0;
    ready_reference = 0;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    desc_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      desc_data[p] = '0;
      gap_left[p] = 0;
      paced_next[p] = 0.0;
      window_count[p] = 0;
      window_first[p] = 0.0;
      window_last[p] = 0.0;
    end
    port_mode = PORT_OFF;
    feeding = 1'b0;
    gap_percent = 0;
    max_gap = 1;
    paced_interval = 77.0;
    ingress_off = 1'b0;
    ingress_off_cycle = 0;
    export_mode = EXPORT_OPEN;
    export_percent = 100;
    export_left = 0;
    export_level = 1'b0;
    export_stalled = 1'b0;
    export_held = '0;
    exp_ready = 1'b0;
    window_on = 1'b0;
    port_wait_worst = 0;
    export_low_cycle = 0;
    ahb_resets = 0;
    selected_slice = 0;
    for (int s = 0; s < SLICES; s++) begin
      bound_reads[s] = 0;
      bound_worst[s] = 0;
    end
    ahb_lock = 1'b0;
    other_wait = 1'b0;
    ahb_checks_on = 1'b0;
    ahb_wait_worst = 0;
    ahb_in_data = 1'b0;
    ahb_error_first = 1'b0;
    ahb_hwdata = 32'd0;
    ahb_idle();
    background_stop = 1'b0;
    background_running = 1'b0;
    background_reads = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk_top = 1'b0;
    scan_clk_s0 = 1'b0;
    scan_clk_s1 = 1'b0;
    scan_clk_s2 = 1'b0;
    scan_clk_s3 = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
    end
    ahb_list.delete();
    frozen.delete();
    handshake_table.delete();
    answer_table.delete();
    rng = new(seed);
    traffic = new(rng);
    board = new();
  endtask

  // the next test starts on a falling clk edge that lies on a whole ahb_hclk period, where both clocks stand as
  // they did at time 0, so the two clock domains meet at the same offsets as in a run of that test alone
  task automatic align_clocks();
    realtime phase;
    for (int n = 0; n < 100000; n++) begin
      @(negedge clk);
      phase = $realtime - AHB_PERIOD * $floor($realtime / AHB_PERIOD);
      if (phase < 0.0005 || phase > AHB_PERIOD - 0.0005) begin
        return;
      end
    end
    fail("no falling clk edge on a whole ahb_hclk period within 100000 cycles");
    finish_bench();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    split_tests(test_list, test_names);
    foreach (test_names[i]) begin
      if (i > 0) begin
        report_test();
        bench_init();
        align_clocks();
      end
      test_name = test_names[i];
      bench_init();
      #1.0;
      run_test();
    end
    finish_bench();
  end

endmodule
