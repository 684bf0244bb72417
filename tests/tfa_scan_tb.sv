`timescale 1ns / 1ps

module tfa_scan_tb;

  import tfa_pkg::*;

  localparam int PHASES = 5;
  localparam realtime SHIFT_PERIOD = 20.0;
  localparam realtime CLOCK_HIGH = 10.0;
  localparam real CROSSING_LIMIT = 8.0;
  localparam real BALANCE_LIMIT = 0.10;

  localparam int RANDOM = 0;
  localparam int ZEROS = 1;
  localparam int ONES = 2;
  localparam int ALTERNATING = 3;
  localparam int RESET = 4;
  localparam int PATTERNS = 5;

  // phase order: slices 0 to 3, then the top's own flops
  string clock_name [PHASES] = '{"scan_clk_s0", "scan_clk_s1", "scan_clk_s2", "scan_clk_s3", "scan_clk_top"};
  real clock_rise [PHASES] = '{0.0, 4.0, 8.0, 12.0, 16.0};
  string pattern_name [PATTERNS] = '{"random", "zeros", "ones", "alternating", "capture reset"};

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
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [PHASES-1:0] scan_clock;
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
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h000),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0000),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'h0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk_top(scan_clock[4]),
    .scan_clk_s0(scan_clock[0]),
    .scan_clk_s1(scan_clock[1]),
    .scan_clk_s2(scan_clock[2]),
    .scan_clk_s3(scan_clock[3]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains as the hand-off file defines them, position 1 next to scan_in
  int length [SCAN_CHAINS];
  int spares [SCAN_CHAINS];
  bit out_parity [SCAN_CHAINS];
  bit seen_in [SCAN_CHAINS];
  bit seen_out [SCAN_CHAINS];
  int latches [SCAN_CHAINS];
  int crossings [SCAN_CHAINS];
  int latched [SCAN_CHAINS];
  bit input_parity [SCAN_CHAINS][$];
  bit behind_reset [SCAN_CHAINS][$];
  int structure_faults;

  // tester program: scan_in changes this long after each scan_clk_s0 rise, and scan_out is strobed this long
  // after the scan_clk_top rise that launched the bit
  real drive_after_s0;
  real strobe_after_launch;
  realtime strobe_time;
  int strobe_lag;
  logic [SCAN_CHAINS-1:0] strobe_value;

  // expected strobe of every shifted bit, with the pattern it belongs to
  logic expected [SCAN_CHAINS][$];
  int pattern_of [SCAN_CHAINS][$];
  logic driven [SCAN_CHAINS][$];
  logic strobed [SCAN_CHAINS][$];
  int shifts;
  int compared [SCAN_CHAINS][PATTERNS];
  int mismatches [SCAN_CHAINS][PATTERNS];
  int unknown_strobes [SCAN_CHAINS];
  int reported [SCAN_CHAINS];

  function automatic int phase_of(string clock);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (clock == clock_name[phase]) begin
        return phase;
      end
    end
    return -1;
  endfunction

  // spare flops by the last part of their name, which at the top follows the slice instance
  function automatic bit is_spare(string name);
    int start;
    start = 0;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "/") begin
        start = index + 1;
      end
    end
    return name.substr(start, start + 5) == "spare_";
  endfunction

  function automatic void structure_fault(string text);
    structure_faults++;
    $display("FAIL %s", text);
  endfunction

  // a hop from a flop on phase a to one on phase b keeps the shift order when b
  // captures in the next cycle, or when a latch on phase a holds the old bit
  function automatic void check_hop(int chain, int position, int from_phase, int to_phase, int hop_latches,
                                    int latch_phase);
    real step;
    step = clock_rise[to_phase] - clock_rise[from_phase];
    if (from_phase != to_phase) begin
      crossings[chain]++;
    end
    if (hop_latches == 0) begin
      if (step > 0.0) begin
        structure_fault($sformatf("chain %0d position %0d: %s to %s without a lockup latch", chain, position,
                                  clock_name[from_phase], clock_name[to_phase]));
      end
    end else if (hop_latches > 1) begin
      structure_fault($sformatf("chain %0d position %0d: %0d latches in one hop", chain, position, hop_latches));
    end else begin
      latched[chain]++;
      if (latch_phase != from_phase) begin
        structure_fault($sformatf("chain %0d position %0d: lockup latch on %s, launching phase %s", chain, position,
                                  clock_name[latch_phase], clock_name[from_phase]));
      end
      if (step > CROSSING_LIMIT || step <= CLOCK_HIGH - SHIFT_PERIOD) begin
        structure_fault($sformatf("chain %0d position %0d: latched step of %.1f ns from %s to %s", chain, position,
                                  step, clock_name[from_phase], clock_name[to_phase]));
      end
    end
  endfunction

  // the windows that the shift constraints time, as tester_window.tcl gives them
  function automatic real window_value(string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) begin
      $fatal(1, "no tester window: give +%s from the shift constraints", name);
    end
    return value;
  endfunction

  function automatic string window_clock(string name);
    string value;
    if (!$value$plusargs({name, "=%s"}, value)) begin
      $fatal(1, "no tester window: give +%s from the shift constraints", name);
    end
    return value;
  endfunction

  function automatic void check_tester();
    string in_clock;
    string out_clock;
    real in_rise;
    real out_rise;
    real earliest;
    real latest;

    in_clock = window_clock("in_clock");
    out_clock = window_clock("out_clock");
    in_rise = window_value("in_rise");
    out_rise = window_value("out_rise");
    if (in_clock != clock_name[0] || in_rise != clock_rise[0] || window_value("in_period") != SHIFT_PERIOD) begin
      structure_fault($sformatf("tester: the constraints time scan_in from %s rising at %.1f ns, the bench drives it from %s at %.1f ns",
                                in_clock, in_rise, clock_name[0], clock_rise[0]));
    end
    if (out_clock != clock_name[PHASES-1] || out_rise != clock_rise[PHASES-1]
        || window_value("out_period") != SHIFT_PERIOD) begin
      structure_fault($sformatf("tester: the constraints time scan_out from %s rising at %.1f ns, the bench strobes it from %s at %.1f ns",
                                out_clock, out_rise, clock_name[PHASES-1], clock_rise[PHASES-1]));
    end

    // scan_in may change from the smallest to the largest input delay after its clock edge
    earliest = window_value("in_min");
    latest = window_value("in_max");
    if (drive_after_s0 < earliest || drive_after_s0 > latest) begin
      structure_fault($sformatf("tester: scan_in changes %.1f ns after scan_clk_s0, outside the %.1f to %.1f ns that the shift constraints time",
                                drive_after_s0, earliest, latest));
    end

    // the launched bit is on scan_out from a period less the largest output delay until a period less the smallest
    earliest = SHIFT_PERIOD - window_value("out_max");
    latest = SHIFT_PERIOD - window_value("out_min");
    if (strobe_after_launch < earliest || strobe_after_launch > latest) begin
      structure_fault($sformatf("tester: scan_out is strobed %.1f ns after its launch, outside the %.1f to %.1f ns that the shift constraints time",
                                strobe_after_launch, earliest, latest));
    end
    $display("tester: scan_in changes %.1f ns after scan_clk_s0, scan_out is strobed %.1f ns after the scan_clk_top rise that launched it",
             drive_after_s0, strobe_after_launch);
  endfunction

  task automatic read_chains(string path);
    int file;
    string line;
    int fields;
    int chain;
    int position;
    string kind;
    string name;
    string clock;
    string rise;
    string domain;
    string reset;
    int parity;
    int last_position [SCAN_CHAINS];
    int last_phase [SCAN_CHAINS];
    int hop_latches [SCAN_CHAINS];
    int latch_phase [SCAN_CHAINS];
    int phase;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain file %s", path);
    end
    foreach (last_position[index]) begin
      last_position[index] = -1;
      last_phase[index] = -1;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %s %s %s %s %s %s %d", chain, position, kind, name, clock, rise, domain, reset,
                       parity);
      if (fields != 9 || chain < 0 || chain >= SCAN_CHAINS) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      if (position != last_position[chain] + 1) begin
        $fatal(1, "chain %0d jumps from position %0d to %0d in %s", chain, last_position[chain], position, path);
      end
      last_position[chain] = position;
      case (kind)
        "in": begin
          seen_in[chain] = 1'b1;
        end
        "out": begin
          seen_out[chain] = 1'b1;
          out_parity[chain] = parity[0];
        end
        "flop", "latch": begin
          phase = phase_of(clock);
          if (phase < 0) begin
            $fatal(1, "chain %0d position %0d: %s is on %s, which the bench does not drive", chain, position, name,
                   clock);
          end
          if (rise.atoreal() != clock_rise[phase]) begin
            structure_fault($sformatf("%s rises at %s ns in the chain file and at %.1f ns here", clock, rise,
                                      clock_rise[phase]));
          end
          if (kind == "latch") begin
            latches[chain]++;
            hop_latches[chain]++;
            latch_phase[chain] = phase;
          end else begin
            if (last_phase[chain] >= 0) begin
              check_hop(chain, length[chain] + 1, last_phase[chain], phase, hop_latches[chain], latch_phase[chain]);
            end
            hop_latches[chain] = 0;
            last_phase[chain] = phase;
            length[chain]++;
            if (is_spare(name)) begin
              spares[chain]++;
            end
            input_parity[chain].push_back(parity[0]);
            case (reset)
              "rst_n": behind_reset[chain].push_back(1'b1);
              "none", "ahb_hresetn": behind_reset[chain].push_back(1'b0);
              default: begin
                structure_fault($sformatf("chain %0d position %0d: %s is reset from %s", chain, position, name,
                                          reset));
                behind_reset[chain].push_back(1'b0);
              end
            endcase
          end
        end
        default: begin
          $fatal(1, "unknown element kind %s in %s", kind, path);
        end
      endcase
    end
    $fclose(file);
    for (int index = 0; index < SCAN_CHAINS; index++) begin
      if (!seen_in[index] || !seen_out[index] || length[index] == 0) begin
        $fatal(1, "chain %0d is incomplete in %s", index, path);
      end
      if (hop_latches[index] > 0) begin
        structure_fault($sformatf("chain %0d ends on a latch", index));
      end
    end
  endtask

  task automatic report_structure(int expected_spares);
    int longest;
    int shortest;
    int spare_total;
    longest = 0;
    shortest = length[0];
    spare_total = 0;
    $display("chain  flops  spares  latches  crossings  latched");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("%5d  %5d  %6d  %7d  %9d  %7d", chain, length[chain], spares[chain], latches[chain], crossings[chain],
               latched[chain]);
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      spare_total += spares[chain];
    end
    if (spare_total != expected_spares) begin
      structure_fault($sformatf("%0d spare flops in the chains, %0d expected", spare_total, expected_spares));
    end else begin
      $display("spare flops: %0d in the chains, as expected", spare_total);
    end
    if (longest - shortest > BALANCE_LIMIT * longest) begin
      structure_fault($sformatf("chains of %0d to %0d flops are not balanced within 10%%", shortest, longest));
    end else begin
      $display("balance: %0d to %0d flops, within 10%%", shortest, longest);
    end
  endtask

  // one shift cycle from the scan_clk_s0 rise: the five phases, the drive and the strobe
  // a strobe at the scan_clk_top rise reads scan_out before that edge, as a tester strobing on the edge does
  task automatic shift(input logic [SCAN_CHAINS-1:0] bits, output logic [SCAN_CHAINS-1:0] strobe);
    for (int phase = 0; phase < PHASES; phase++) begin
      fork
        automatic int index = phase;
        begin
          #(clock_rise[index]);
          if (index == PHASES - 1 && strobe_time == clock_rise[index]) begin
            strobe_value = scan_out;
          end
          scan_clock[index] = 1'b1;
          #(CLOCK_HIGH);
          scan_clock[index] = 1'b0;
        end
      join_none
    end
    fork
      begin
        #(drive_after_s0);
        scan_in = bits;
      end
      begin
        if (strobe_time != clock_rise[PHASES-1]) begin
          #(strobe_time);
          strobe_value = scan_out;
        end
      end
    join_none
    #(SHIFT_PERIOD);
    strobe = strobe_value;
  endtask

  task automatic settle();
    wait fork;
    #(SHIFT_PERIOD);
  endtask

  function automatic void compare(int chain, logic value);
    int index;
    int pattern;
    strobed[chain].push_back(value);
    index = shifts - length[chain] - strobe_lag;
    if (index < 0) begin
      return;
    end
    pattern = pattern_of[chain][index];
    compared[chain][pattern]++;
    if ($isunknown(value)) begin
      unknown_strobes[chain]++;
    end
    if (value !== expected[chain][index]) begin
      mismatches[chain][pattern]++;
      if (reported[chain] < 3) begin
        reported[chain]++;
        $display("chain %0d: shift %0d strobed %b, expected %b (%s)", chain, shifts, value, expected[chain][index],
                 pattern_name[pattern]);
      end
    end
  endfunction

  task automatic run_pattern(int pattern, int count);
    logic [SCAN_CHAINS-1:0] bits;
    logic [SCAN_CHAINS-1:0] strobe;
    for (int step = 0; step < count; step++) begin
      case (pattern)
        RANDOM: bits = $urandom();
        ZEROS: bits = '0;
        ONES: bits = '1;
        ALTERNATING: bits = (step % 2 == 0) ? '0 : '1;
        default: bits = '0;
      endcase
      shift(bits, strobe);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        compare(chain, strobe[chain]);
        driven[chain].push_back(bits[chain]);
        expected[chain].push_back(bits[chain] ^ out_parity[chain]);
        pattern_of[chain].push_back(pattern);
      end
      shifts++;
    end
  endtask

  // a bit driven in one shift enters the chain at the next scan_clk_s0 rise, so flop j holds the bit of shift
  // (shifts - 1 - j); a reset flop now holds 0
  task automatic capture_reset();
    int index;
    settle();
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    rst_n = 1'b0;
    #(SHIFT_PERIOD);
    rst_n = 1'b1;
    #(SHIFT_PERIOD);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int position = 1; position <= length[chain]; position++) begin
        index = shifts - 1 - position;
        pattern_of[chain][index] = RESET;
        if (behind_reset[chain][position - 1]) begin
          expected[chain][index] = out_parity[chain] ^ input_parity[chain][position - 1];
        end
      end
    end
  endtask

  // a chain that fails on random data is matched against other lengths to tell a lost or an extra bit
  function automatic int apparent_length(int chain);
    int best;
    int best_errors;
    int errors;
    best = -1;
    best_errors = -1;
    for (int guess = length[chain] - 16; guess <= length[chain] + 16; guess++) begin
      errors = 0;
      for (int shift_index = guess + strobe_lag; shift_index < 2 * length[chain]; shift_index++) begin
        if (strobed[chain][shift_index] !== driven[chain][shift_index - guess - strobe_lag] ^ out_parity[chain]) begin
          errors++;
        end
      end
      if (best_errors < 0 || errors < best_errors) begin
        best = guess;
        best_errors = errors;
      end
    end
    return (best_errors == 0) ? best : -1;
  endfunction

  string chain_file;
  int unsigned seed;
  int spare_flops;
  int longest;
  int failing_chains;
  int total_compared [PATTERNS];
  int total_mismatches [PATTERNS];

  initial begin
    clk = 1'b0;
    ahb_hclk = 1'b0;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    desc_valid = '0;
    foreach (desc_data[port]) begin
      desc_data[port] = '0;
    end
    exp_ready = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock = '0;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain file: give +chains=FILE");
    end
    if (!$value$plusargs("spare_flops=%d", spare_flops)) begin
      $fatal(1, "no spare flop count: give +spare_flops=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // the program of the integration manual unless a plusarg moves it
    drive_after_s0 = 8.0;
    strobe_after_launch = SHIFT_PERIOD;
    void'($value$plusargs("drive_after_s0=%f", drive_after_s0));
    void'($value$plusargs("strobe_after_launch=%f", strobe_after_launch));
    if (drive_after_s0 <= 0.0 || drive_after_s0 >= SHIFT_PERIOD || strobe_after_launch <= 0.0
        || strobe_after_launch > SHIFT_PERIOD) begin
      $fatal(1, "the bench drives within a cycle and strobes within a period of the launch");
    end
    strobe_time = clock_rise[PHASES-1] + strobe_after_launch;
    if (strobe_time >= SHIFT_PERIOD) begin
      strobe_time -= SHIFT_PERIOD;
    end
    strobe_lag = (strobe_time <= clock_rise[PHASES-1]) ? 1 : 0;
    check_tester();
    void'($urandom(seed));
    read_chains(chain_file);
    report_structure(spare_flops);

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    #(SHIFT_PERIOD);
    run_pattern(RANDOM, longest);
    run_pattern(RANDOM, longest);
    run_pattern(ZEROS, longest);
    run_pattern(ONES, longest);
    run_pattern(ALTERNATING, longest);
    run_pattern(ONES, longest);
    capture_reset();
    run_pattern(RANDOM, longest);
    run_pattern(ZEROS, longest);
    settle();

    failing_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        total_compared[pattern] += compared[chain][pattern];
        total_mismatches[pattern] += mismatches[chain][pattern];
        errors += mismatches[chain][pattern];
        if (compared[chain][pattern] == 0) begin
          errors++;
          $display("FAIL chain %0d: no %s bit was compared", chain, pattern_name[pattern]);
        end
      end
      if (errors > 0) begin
        int guess;
        failing_chains++;
        guess = apparent_length(chain);
        if (guess > 0) begin
          $display("FAIL chain %0d: %0d flops in the chain file, the unload matches a chain of %0d", chain,
                   length[chain], guess);
        end else begin
          $display("FAIL chain %0d: %0d mismatches, %0d unknown strobes", chain, errors, unknown_strobes[chain]);
        end
      end
    end

    $display("pattern        compared  mismatches");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      $display("%s  %8d  %10d", {pattern_name[pattern], {(13 - pattern_name[pattern].len()){" "}}},
               total_compared[pattern], total_mismatches[pattern]);
    end
    $display("%0d shifts, %0d of %0d chains pass, %0d structure faults", shifts, SCAN_CHAINS - failing_chains,
             SCAN_CHAINS, structure_faults);
    if (failing_chains > 0 || structure_faults > 0) begin
      $error("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
