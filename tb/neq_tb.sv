`timescale 1ns / 1ps

module neq_tb;

  localparam integer MAX_RECORDS = 16384;
  localparam integer MAX_OPS = 1024;
  localparam integer STIM_BITS = 336;
  localparam integer EXPECT_BITS = 304;
  localparam integer OP_BITS = 152;
  localparam integer HOLD_LIMIT = 4000;
  localparam longint EDGE_LIMIT = 40000;
  localparam integer FAIL_LIMIT = 40;
  localparam real FAB_PERIOD = 2.5;
  localparam integer READY_EDGE = 26;
  localparam integer FIRST_RISE = 28;

  localparam [7:0] OP_END = 0;
  localparam [7:0] OP_WAIT_LINE = 1;
  localparam [7:0] OP_IDLE = 2;
  localparam [7:0] OP_WRITE = 3;
  localparam [7:0] OP_READ = 4;
  localparam [7:0] OP_POLL = 5;
  localparam [7:0] OP_FAB_RESET = 6;
  localparam [7:0] OP_DEADLINE = 7;
  localparam [7:0] OP_ERROR_THEN_WRITE = 8;
  localparam [7:0] OP_READ_EITHER = 9;
  localparam [7:0] OP_SIZE = 10;
  localparam [7:0] OP_WRITE_RETRY = 11;
  localparam [7:0] OP_WAIT_HOLD = 12;
  localparam [7:0] OP_WATCH = 13;
  localparam [7:0] OP_READ_OUTCOME = 14;
  localparam [7:0] OP_TIMED_COMMAND = 15;

  // ports
  logic line_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic line_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [287:0] smp_data = '0;
  wire [287:0] sym_data;
  wire sym_valid;
  wire sym_first;
  wire sym_train;
  logic map_valid = 1'b0;
  wire map_ready;
  logic [5:0] map_onu = '0;
  logic [15:0] map_start = '0;
  logic [11:0] map_preamble = '0;
  logic map_sync = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  // single subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  neq_top dut (
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .smp_data(smp_data),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_train(sym_train),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_onu(map_onu),
    .map_start(map_start),
    .map_preamble(map_preamble),
    .map_sync(map_sync),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [STIM_BITS-1:0] stim [0:MAX_RECORDS-1];
  logic [EXPECT_BITS-1:0] expected [0:MAX_RECORDS-1];
  logic [OP_BITS-1:0] ops [0:MAX_OPS-1];

  string test_name = "";
  string case_names [$];
  real line_period = 0.9645;
  bit started = 1'b0;
  bit figures = 1'b0;
  integer failures = 0;
  integer case_failures = 0;
  bit case_abort = 1'b0;
  integer failed_cases = 0;

  // line side state
  integer rec = 0;
  longint edge_count = 0;
  bit line_done = 1'b0;
  bit advance = 1'b0;
  bit in_hold = 1'b0;
  integer hold_cycles = 0;
  bit in_timed = 1'b0;
  integer timed_cycles = 0;
  real timed_edge = -1.0;
  integer hold_syncs = 0;
  integer reset_records = 0;
  integer hold_reset_records = 0;
  integer compared_symbols = 0;
  longint case_edges = 0;

  // reset and handshake times
  real line_edge_time = 0.0;
  real fab_edge_time = 0.0;
  real line_release_time = -1.0;
  real fab_release_time = -1.0;
  real rise_time = -1.0;
  real issue_time = -1.0;
  logic line_reset_seen = 1'b0;
  logic fab_reset_seen = 1'b0;
  real line_reset_time = -1.0;
  real command_time = -1.0;

  // line reset edges as the bench drives them, counted from edge a and from edge r
  bit line_low = 1'b0;
  integer low_edges = 0;
  integer high_edges = 1000;

  // figures
  longint marker_edge = -1;
  longint latency = -1;
  longint first_valid_edge = -1;
  longint last_valid_edge = -1;
  longint valid_cycles = 0;
  bit throughput_done = 1'b0;

  // fabric side state
  bit fab_done = 1'b0;
  integer op_index = 0;
  bit checker_on = 1'b0;
  bit data_phase = 1'b0;
  bit error_first = 1'b0;
  integer transfers = 0;

  // reads met by a line reset
  integer reads_done = 0;
  integer reads_dropped = 0;
  real spacing_min = 0.0;
  real spacing_max = 0.0;

  task automatic fail(input string reason);
    failures++;
    case_failures++;
    if (case_failures <= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: %s (record %0d, line edge %0d, operation %0d, %0t)", test_name, reason, rec,
               edge_count, op_index, $realtime);
    end
    if (case_failures == FAIL_LIMIT) begin
      $display("BENCH FAIL %s: too many mismatches, case stopped", test_name);
      stop_case();
    end
  endtask

  // the next case of the run starts from both resets, so a failed case need not end the run
  task automatic stop_case();
    case_abort = 1'b1;
    line_done = 1'b1;
  endtask

  // clocks
  initial begin : line_clock
    real next_edge;
    next_edge = 0.0;
    #0;
    forever begin
      next_edge = next_edge + line_period / 2.0;
      #(next_edge - $realtime);
      line_clk = ~line_clk;
    end
  end

  initial begin : fabric_clock
    #0.7311;
    forever begin
      fab_clk = ~fab_clk;
      #1.25;
    end
  end

  // bursts of several onus back to back at full rate with channel samples, weight loads of
  // written-back onus met by lane 0 reads; gives the throughput and latency figures and the
  // power activity. A last burst drives a lane 0 weight into negative saturation.
  task automatic run_workload();
    load_case("workload");
    figures = 1'b1;
  endtask

  // late, close and idle map entries, a full queue, cancelled decision-directed burst with no
  // write-back, stored weights after an idle marker, dropped count and sticky flags, and the
  // longest preamble with the remaining gear shifts
  task automatic run_map();
    load_case("map");
  endtask

  // map_sync with queued entries, line reset alone mid-burst, early map_sync, automatic config
  // with a new seed and gear, two-cycle line reset, commands and map entries right after reset
  task automatic run_sync();
    load_case("sync");
  endtask

  // register file, error responses, error then write, command while busy, fabric resets with
  // traffic and accesses inside and right after, early flag rules
  task automatic run_ahb();
    load_case("ahb");
  endtask

  // each reset alone during a pending command and after a completed one, no replay
  task automatic run_reset_command();
    load_case("reset_command");
  endtask

  // commands at burst starts against the weight changeover, shortest preambles back to back
  task automatic run_changeover();
    load_case("changeover");
  endtask

  // default weights, partial rows, valid bit commands, lock while software loads an onu
  task automatic run_valid();
    load_case("valid");
  endtask

  // READ_ROW and READ_STATUS met by a three-cycle line reset at spacings across the lane's
  // acknowledge; RDATA keeps its value when DROPPED is set and takes the result otherwise
  task automatic run_read_drop();
    load_case("read_drop");
  endtask

  // map_valid held high through line resets, with map_sync giving the queue room up to the edge
  // at which the reset takes hold
  task automatic run_map_reset();
    load_case("map_reset");
  endtask

  // one reset order each, in mid-traffic: STATUS read in every fabric cycle through the automatic
  // config, a register access and a map offer in the first cycle out of reset, the cycle at which
  // map_ready rises, and the seed and gear that later bursts train with
  task automatic run_reset(input string name);
    load_case(name);
  endtask

  task automatic load_case(input string name);
    string base;
    integer handle;
    base = {"tests/cases/", name};
    handle = $fopen({base, ".stim.hex"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL no case files for test=%s", name);
      $finish;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      stim[i] = '0;
      expected[i] = '0;
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = '0;
    end
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".expect.hex"}, expected);
    $readmemh({base, ".ops.hex"}, ops);
  endtask

  // +test takes one case or several with commas between them, run one after the other
  initial begin : control
    string list;
    integer first;
    if ($value$plusargs("period_ns=%f", line_period)) begin
      $display("line clock period %0.4f ns", line_period);
    end
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        case_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (case_names[n]) begin
      test_name = case_names[n];
      case (test_name)
        "workload": run_workload();
        "map": run_map();
        "sync": run_sync();
        "ahb": run_ahb();
        "reset_command": run_reset_command();
        "changeover": run_changeover();
        "valid": run_valid();
        "read_drop": run_read_drop();
        "map_reset": run_map_reset();
        "power_on", "line_alone", "fabric_alone", "line_first_line_last", "line_first_fabric_last",
        "fabric_first_line_last", "fabric_first_fabric_last", "fabric_in_config", "line_in_config":
          run_reset(test_name);
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
      run_case();
    end
    finish_run();
  end

  task automatic run_case();
    case_failures = 0;
    case_abort = 1'b0;
    rec = 0;
    line_done = 1'b0;
    advance = 1'b0;
    in_hold = 1'b0;
    hold_cycles = 0;
    hold_syncs = 0;
    in_timed = 1'b0;
    timed_edge = -1.0;
    reset_records = 0;
    op_index = 0;
    fab_done = 1'b0;
    case_edges = 0;
    rise_time = -1.0;
    issue_time = -1.0;
    reads_done = 0;
    reads_dropped = 0;
    @(posedge line_clk);
    started = 1'b1;
    wait (line_done && fab_done);
    started = 1'b0;
    repeat (4) @(posedge line_clk);
    if (reads_done + reads_dropped > 0) begin
      $display("case %s: %0d reads completed and %0d dropped, resets %0.2f to %0.2f line cycles after the CMD write",
               test_name, reads_done, reads_dropped, spacing_min, spacing_max);
    end
    if (case_failures == 0) begin
      $display("case %s passed", test_name);
    end else begin
      failed_cases++;
    end
  endtask

  task automatic finish_run();
    real rate;
    $display("compared %0d soft symbols, %0d register transfers", compared_symbols, transfers);
    if (figures) begin
      if (valid_cycles == 0) begin
        fail("no burst words seen");
      end else begin
        rate = 48.0 * valid_cycles / (last_valid_edge - first_valid_edge + 1);
        $display("FIGURE symbols_per_cycle %0.2f", rate);
      end
      if (latency < 0) begin
        fail("latency not measured");
      end else begin
        $display("FIGURE latency_cycles %0d", latency);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %0d of %0d cases", failures, failed_cases, case_names.size());
    end
    $finish;
  endtask

  // watchdog
  always @(posedge line_clk) begin
    edge_count <= edge_count + 1;
    case_edges <= case_edges + 1;
    if (case_edges > EDGE_LIMIT) begin
      $display("BENCH FAIL %s: watchdog at line edge %0d", test_name, edge_count);
      $finish;
    end
  end

  // edge times, and the edge at which each reset port is first sampled high
  always @(posedge line_clk) begin
    if (line_rst_n === 1'b1 && line_reset_seen === 1'b0) begin
      line_release_time = $realtime;
    end
    if (line_rst_n === 1'b0 && line_reset_seen === 1'b1) begin
      line_reset_time = $realtime;
    end
    line_reset_seen = line_rst_n;
    line_edge_time = $realtime;
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b1 && fab_reset_seen === 1'b0) begin
      fab_release_time = $realtime;
    end
    fab_reset_seen = fab_rst_n;
    fab_edge_time = $realtime;
  end

  // line side: compare what the next edge samples, then drive its record
  always @(negedge line_clk) begin
    if (started && !line_done) begin
      check_outputs();
      drive_record();
      check_map_reset();
    end
  end

  always @(posedge line_clk) begin
    if (started && !line_done && advance) begin
      if (stim[rec][327]) begin
        line_done <= 1'b1;
      end else begin
        rec <= rec + 1;
      end
      in_hold <= 1'b0;
      in_timed <= 1'b0;
    end
  end

  task automatic check_outputs();
    logic [EXPECT_BITS-1:0] e;
    e = expected[rec];
    if (e[292]) begin
      if (sym_valid !== e[288] || sym_first !== e[289] || sym_train !== e[290]) begin
        fail($sformatf("flags valid/first/train %b%b%b, expected %b%b%b", sym_valid, sym_first, sym_train,
                       e[288], e[289], e[290]));
      end
      // throughput is taken over the first unbroken run of burst words
      if (sym_valid === 1'b1 && !throughput_done) begin
        valid_cycles++;
        if (first_valid_edge < 0) begin
          first_valid_edge = edge_count + 1;
        end
        last_valid_edge = edge_count + 1;
      end else if (sym_valid === 1'b0 && first_valid_edge >= 0) begin
        throughput_done = 1'b1;
      end
      if (sym_first === 1'b1 && marker_edge >= 0 && latency < 0) begin
        latency = edge_count + 1 - marker_edge;
      end
    end
    if (e[293] && map_ready !== e[291]) begin
      fail($sformatf("map_ready %b, expected %b", map_ready, e[291]));
    end
    if (e[292] && e[288]) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (e[294 + lane]) begin
          compared_symbols += 6;
          if (sym_data[36 * lane +: 36] !== e[36 * lane +: 36]) begin
            fail($sformatf("lane %0d soft symbols %h, expected %h", lane, sym_data[36 * lane +: 36],
                           e[36 * lane +: 36]));
          end
        end
      end
    end
  endtask

  // No map entry may be transferred at edges a+3 to r+17 of a line reset, while the line
  // registers are held in reset. The check sees line_rst_n, map_valid and map_ready as the next
  // edge samples them.
  task automatic check_map_reset();
    bit held;
    if (line_rst_n !== 1'b1) begin
      if (!line_low) begin
        low_edges = 0;
      end
      line_low = 1'b1;
      held = low_edges >= 3;
      if (held && map_valid === 1'b1 && map_ready === 1'b1) begin
        fail($sformatf("map entry transferred at edge a+%0d of a line reset", low_edges));
      end
      low_edges++;
    end else begin
      if (line_low) begin
        high_edges = 0;
      end
      line_low = 1'b0;
      held = low_edges + high_edges >= 3 && high_edges <= 17;
      if (held && map_valid === 1'b1 && map_ready === 1'b1) begin
        fail($sformatf("map entry transferred at edge r+%0d of a line reset", high_edges));
      end
      if (high_edges <= 17) begin
        high_edges++;
      end
    end
  endtask

  task automatic drive_record();
    logic [STIM_BITS-1:0] s;
    s = stim[rec];
    smp_data = s[287:0];
    map_onu = s[293:288];
    map_start = s[309:294];
    map_preamble = s[321:310];
    line_rst_n = s[324];
    if (!s[324]) begin
      reset_records++;
    end
    if (s[326] && marker_edge < 0) begin
      marker_edge = edge_count + 1;
    end
    if (s[325]) begin
      drive_hold();
    end else if (s[329]) begin
      drive_timed();
    end else begin
      map_valid = s[322];
      map_sync = s[323];
      advance = 1'b1;
    end
  endtask

  // After a line reset the MAC repeats map_sync every 8 words until map_ready rises, then sends
  // one more, which the case takes as word time 0. The first word after the reset also carries
  // a map entry and a map_sync that must both be ignored. With the early bit the entry and a
  // map_sync are also offered at edge r+18, the first in which the line domain is out of reset,
  // so map_ready rises as soon as the config arrives.
  task automatic drive_hold();
    logic [STIM_BITS-1:0] s;
    s = stim[rec];
    if (!in_hold) begin
      in_hold = 1'b1;
      hold_cycles = 0;
      hold_syncs = 0;
      hold_reset_records = reset_records;
      reset_records = 0;
      rise_time = -1.0;
    end
    advance = 1'b0;
    map_valid = 1'b0;
    map_sync = 1'b0;
    if (hold_cycles == 0) begin
      if (hold_reset_records >= 4 && map_ready !== 1'b0) begin
        fail("map_ready high in the first cycle after a line reset");
      end
      map_valid = 1'b1;
      map_sync = 1'b1;
    end else if (hold_cycles == 18 && s[328]) begin
      if (map_ready !== 1'b0) begin
        fail("map_ready high at edge r+18 of a line reset");
      end
      map_valid = 1'b1;
      map_sync = 1'b1;
      hold_syncs++;
    end else if (map_ready === 1'b1 && (hold_reset_records >= 4 || hold_cycles >= 4)) begin
      // the config is issued after the line domain is ready at r+26 and arrives an edge later
      if (hold_cycles < FIRST_RISE) begin
        fail($sformatf("map_ready high %0d cycles after the line reset ended", hold_cycles));
      end
      if (hold_syncs == 0) begin
        fail("map_sync in the first cycle after a line reset was taken");
      end
      rise_time = line_edge_time;
      map_sync = 1'b1;
      advance = 1'b1;
    end else if (hold_cycles % 8 == 0) begin
      map_sync = 1'b1;
      hold_syncs++;
    end
    hold_cycles++;
    if (hold_cycles > HOLD_LIMIT) begin
      fail("map_ready never rose after a line reset");
      stop_case();
    end
  endtask

  // A timed record is held until a timed CMD write has set the edge that samples the next record.
  task automatic drive_timed();
    logic [STIM_BITS-1:0] s;
    s = stim[rec];
    if (!in_timed) begin
      in_timed = 1'b1;
      timed_cycles = 0;
    end
    map_valid = s[322];
    map_sync = s[323];
    advance = timed_edge > 0.0 && $realtime + 1.75 * line_period >= timed_edge;
    if (advance) begin
      timed_edge = -1.0;
    end
    timed_cycles++;
    if (timed_cycles > HOLD_LIMIT) begin
      fail("no timed CMD write for a timed record");
      stop_case();
    end
  endtask

  // AHB-Lite protocol checker: OKAY in zero wait states, ERROR in exactly two cycles
  always @(posedge fab_clk) begin
    if (checker_on) begin
      if (data_phase) begin
        if (ahb_hreadyout !== 1'b1 && ahb_hresp !== 1'b1) begin
          fail("wait state or unknown response in an OKAY data phase");
        end else if (ahb_hreadyout === 1'b0) begin
          if (error_first) begin
            fail("ERROR response longer than two cycles");
          end
          error_first = 1'b1;
        end else if (ahb_hresp === 1'b1) begin
          if (!error_first) begin
            fail("one-cycle ERROR response");
          end
          error_first = 1'b0;
        end else if (error_first) begin
          fail("ERROR response that ends with OKAY");
          error_first = 1'b0;
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("response %b%b without a transfer", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hreadyout === 1'b1) begin
        data_phase = ahb_hsel && ahb_htrans[1];
      end
    end
  end

  initial begin : checker_enable
    forever begin
      wait (started);
      repeat (4) @(posedge fab_clk);
      data_phase = 1'b0;
      error_first = 1'b0;
      checker_on = 1'b1;
      wait (!started);
      checker_on = 1'b0;
    end
  end

  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    transfers++;

    // the data phase ends at the next fabric edge
    if (write && addr == 12'h010) begin
      command_time = $realtime + FAB_PERIOD / 2.0;
    end
  endtask

  // CMD write whose data phase ends the given number of twelfths of a line cycle before the edge
  // that samples the record after the timed one. A transfer started at this fabric cycle ends its
  // data phase 2.5 fabric cycles later, and the write waits for the cycle that puts that edge
  // within 1/16 of a line cycle of a line clock edge.
  task automatic timed_command(input logic [31:0] field, input integer twelfths);
    real ahead;
    real edges;
    logic [31:0] rdata;
    bit error;
    @(negedge fab_clk);
    while (!in_timed && !line_done) begin
      @(negedge fab_clk);
    end
    forever begin
      ahead = $realtime + 2.5 * FAB_PERIOD + twelfths * line_period / 12.0 - line_edge_time;
      edges = ahead / line_period;
      if (edges > 3.0 && edges - $floor(edges + 0.5) < 0.0625 && $floor(edges + 0.5) - edges < 0.0625) begin
        break;
      end
      @(negedge fab_clk);
    end
    timed_edge = line_edge_time + $floor(edges + 0.5) * line_period;
    ahb_transfer(12'h010, 1'b1, field, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("timed CMD write %h refused", field));
    end
  endtask

  // STATUS and RDATA after a read that a line reset may have dropped: either DROPPED is 0 and
  // RDATA holds the read's result, or DROPPED is 1 and RDATA holds what it held before the read
  task automatic read_outcome(input integer trial, input logic [3:0] opcode, input logic [31:0] kept,
                              input logic [31:0] result);
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    real spacing;
    string name;
    name = opcode == 4'd2 ? "READ_ROW" : "READ_STATUS";
    spacing = (line_reset_time - command_time) / line_period;
    if (reads_done + reads_dropped == 0 || spacing < spacing_min) begin
      spacing_min = spacing;
    end
    if (reads_done + reads_dropped == 0 || spacing > spacing_max) begin
      spacing_max = spacing;
    end
    ahb_transfer(12'h004, 1'b0, 32'h0, 3'd2, status, error);
    if (error || status[3:0] & 4'b1101) begin
      fail($sformatf("trial %0d %s: STATUS %h after the line reset", trial, name, status));
      return;
    end
    ahb_transfer(12'h014, 1'b0, 32'h0, 3'd2, rdata, error);
    if (status[1]) begin
      reads_dropped++;
    end else begin
      reads_done++;
    end
    if (error || rdata !== (status[1] ? kept : result)) begin
      fail($sformatf("trial %0d %s, reset %0.2f line cycles after the CMD write: DROPPED %0d and RDATA %h, expected %h",
                     trial, name, spacing, status[1], rdata, status[1] ? kept : result));
    end
  endtask

  // read of an erroring address with a write's address phase issued in the error's first cycle
  task automatic error_then_write(input logic [11:0] bad_addr, input logic [11:0] addr,
                                  input logic [31:0] wdata);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = bad_addr;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
      fail("first ERROR cycle missing");
    end
    @(negedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
      fail("second ERROR cycle missing");
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    if (ahb_hresp !== 1'b0) begin
      fail("write after an ERROR response failed");
    end
    transfers += 2;
  endtask

  // checked as the watch sees it, because a later line reset moves the release time
  task automatic check_issue(input real issue_at, input logic [31:0] control);
    real ready_time;
    if (!control[15]) begin
      issue_time = issue_at;
    end
    if (control[13]) begin
      ready_time = line_release_time + READY_EDGE * line_period;
      if (issue_at <= ready_time || issue_at > ready_time + 4 * FAB_PERIOD + 0.001) begin
        fail($sformatf("automatic config issued at %0.3f ns, line domain ready at edge r+26 (%0.3f ns)", issue_at,
                       ready_time));
      end
    end
    if (control[14]) begin
      ready_time = fab_release_time + FAB_PERIOD + 8 * line_period;
      if (issue_at <= ready_time) begin
        fail($sformatf("automatic config issued at %0.3f ns, less than eight line cycles after the fabric reset (%0.3f ns)",
                       issue_at, ready_time));
      end
    end
  endtask

  // STATUS read in every cycle, pipelined, until it has passed through the given phases in order
  // and no other values. A phase flagged in control bits 31:24 may be skipped. The times at which
  // the watch sees the automatic config issued and completed bound the edge at which map_ready
  // rises.
  task automatic watch_status(input logic [31:0] phases, input logic [31:0] control, input logic [3:0] mask,
                              input integer limit);
    integer count;
    integer phase;
    integer cycles;
    integer issue;
    integer done;
    real enter_time [0:7];
    real issue_at;
    logic [3:0] seen;
    bit ok;
    count = control[3:0];
    issue = control[7:4];
    done = control[11:8];
    phase = -1;
    cycles = 0;
    ok = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h004;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    forever begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("STATUS read in a watch not answered with OKAY");
        ok = 1'b0;
        break;
      end
      seen = ahb_hrdata[3:0] & mask;
      transfers++;
      if (phase < 0) begin
        if (seen !== phases[3:0]) begin
          fail($sformatf("watch starts at STATUS %h, expected %h", seen, phases[3:0]));
          ok = 1'b0;
          break;
        end
        phase = 0;
        enter_time[0] = fab_edge_time;
      end else if (seen !== phases[4 * phase +: 4]) begin
        if (phase + 1 < count && seen === phases[4 * (phase + 1) +: 4]) begin
          phase++;
          enter_time[phase] = fab_edge_time;
          if (phase == issue) begin
            check_issue(fab_edge_time, control);
          end
        end else if (phase + 2 < count && control[24 + phase + 1] && seen === phases[4 * (phase + 2) +: 4]) begin
          phase += 2;
          enter_time[phase - 1] = fab_edge_time;
          enter_time[phase] = fab_edge_time;
          if (phase - 1 == issue || phase == issue) begin
            check_issue(fab_edge_time, control);
          end
        end else begin
          fail($sformatf("STATUS %h after %h in watch phase %0d, expected %h next", seen, phases[4 * phase +: 4],
                         phase, phases[4 * (phase + 1) +: 4]));
          ok = 1'b0;
          break;
        end
      end
      if (phase == count - 1) begin
        break;
      end
      cycles++;
      if (cycles > limit || case_abort) begin
        fail($sformatf("STATUS stays %h in watch phase %0d, expected %h next", seen, phase,
                       phases[4 * (phase + 1) +: 4]));
        ok = 1'b0;
        break;
      end
      @(negedge fab_clk);
    end

    // no address phase at the next edge, which ends the last data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    if (!ok) begin
      return;
    end

    if (issue != 15) begin
      issue_at = enter_time[issue];
    end
    if (done != 15) begin
      if (control[16] && issue != 15 && enter_time[done] - issue_at > 32 * FAB_PERIOD + 0.001) begin
        fail($sformatf("BUSY cleared %0.3f ns after the automatic config was issued", enter_time[done] - issue_at));
      end
      if (control[12]) begin
        if (rise_time < 0.0) begin
          fail("map_ready still 0 when the automatic config completed");
        end else if (rise_time <= issue_time || rise_time >= enter_time[done]) begin
          fail($sformatf("map_ready rose at %0.3f ns, outside the config's flight from %0.3f to %0.3f ns", rise_time,
                         issue_time, enter_time[done]));
        end
      end
    end
  endtask

  // fabric side: register operations of the case, timed against the line records
  initial begin : fabric
    logic [OP_BITS-1:0] op;
    logic [7:0] kind;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic [31:0] arg;
    logic [31:0] rdata;
    bit error;
    bit matched;
    forever begin
      wait (started && !fab_done);
      op = ops[op_index];
      kind = op[7:0];
      addr = op[19:8];
      wdata = op[55:24];
      expect_data = op[87:56];
      mask = op[119:88];
      arg = op[151:120];
      if (kind == OP_END || case_abort) begin
        fab_done = 1'b1;
        continue;
      end
      case (kind)
        OP_WAIT_LINE: begin
          while (rec < arg && !line_done) begin
            @(negedge fab_clk);
          end
        end
        OP_IDLE: begin
          repeat (arg) @(negedge fab_clk);
        end
        OP_WRITE: begin
          ahb_transfer(addr, 1'b1, wdata, 3'd2, rdata, error);
          if (!expect_data[1] && error != expect_data[0]) begin
            fail($sformatf("write %h response %0d, expected %0d", addr, error, expect_data[0]));
          end
        end
        OP_SIZE: begin
          ahb_transfer(addr, 1'b1, wdata, arg[2:0], rdata, error);
          if (error != expect_data[0]) begin
            fail($sformatf("write %h of size %0d response %0d", addr, arg[2:0], error));
          end
        end
        OP_WRITE_RETRY: begin
          error = 1'b1;
          for (int n = 0; n < arg && error; n++) begin
            ahb_transfer(addr, 1'b1, wdata, 3'd2, rdata, error);
          end
          if (error) begin
            fail($sformatf("write %h refused %0d times", addr, arg));
          end
        end
        OP_READ: begin
          ahb_transfer(addr, 1'b0, 32'h0, 3'd2, rdata, error);
          if (error != arg[0]) begin
            fail($sformatf("read %h response %0d, expected %0d", addr, error, arg[0]));
          end else if (!error && (rdata & mask) !== (expect_data & mask)) begin
            fail($sformatf("read %h gives %h, expected %h under mask %h", addr, rdata, expect_data, mask));
          end
        end
        OP_READ_EITHER: begin
          ahb_transfer(addr, 1'b0, 32'h0, 3'd2, rdata, error);
          if (error || ((rdata & mask) !== (expect_data & mask) && (rdata & mask) !== (arg & mask))) begin
            fail($sformatf("read %h gives %h, expected %h or %h", addr, rdata, expect_data, arg));
          end
        end
        OP_POLL: begin
          matched = 1'b0;
          for (int n = 0; n < arg && !matched && !case_abort; n++) begin
            ahb_transfer(addr, 1'b0, 32'h0, 3'd2, rdata, error);
            matched = !error && (rdata & mask) == expect_data;
          end
          if (!matched) begin
            fail($sformatf("poll of %h for %h under mask %h timed out at %h", addr, expect_data, mask, rdata));
          end
        end
        OP_FAB_RESET: begin
          @(negedge fab_clk);
          fab_rst_n = wdata[0];
        end
        OP_DEADLINE: begin
          if (rec > arg) begin
            fail($sformatf("command finished at record %0d, after its window ending at %0d", rec, arg));
          end
        end
        OP_ERROR_THEN_WRITE: begin
          error_then_write(addr, arg[11:0], wdata);
        end
        OP_WAIT_HOLD: begin
          // the next transfer has its address phase at the first fabric edge after edge r+arg
          while (!(in_hold && hold_cycles > 1) && !line_done) begin
            @(negedge fab_clk);
          end
          while ($realtime + 1.5 * FAB_PERIOD <= line_release_time + arg * line_period && !line_done) begin
            @(negedge fab_clk);
          end
        end
        OP_WATCH: begin
          watch_status(wdata, expect_data, mask[3:0], arg);
        end
        OP_READ_OUTCOME: begin
          read_outcome(wdata, addr[3:0], expect_data, arg);
        end
        OP_TIMED_COMMAND: begin
          timed_command(wdata, arg);
        end
        default: begin
          fail($sformatf("unknown bench operation %0d", kind));
        end
      endcase
      op_index++;
    end
  end

endmodule
