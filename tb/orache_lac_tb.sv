// Orache-LAC top-level testbench

`timescale 1ns/1ps

module orache_lac_tb;

  localparam int NUM_TUNNELS = 32;
  localparam int PIPES = 4;
  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_CONTROL = 256;
  localparam int MAX_GROUPS = 256;
  localparam int LABEL_BYTES = 64;
  localparam int MAX_REPORTS = 10;
  localparam int PROGRESS_CYCLES = 1000;
  localparam logic [31:0] FORMAT = 32'h4C414302;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [PIPES-1:0] rx_valid = '0;
  logic [PIPES-1:0] rx_sop = '0;
  logic [PIPES-1:0] rx_eop = '0;
  logic [PIPES-1:0] rx_control = '0;
  logic [PIPES-1:0][5:0] rx_bytes = '0;
  logic [PIPES-1:0][255:0] rx_data = '0;
  wire [PIPES-1:0] tx_valid;
  wire [PIPES-1:0] tx_sop;
  wire [PIPES-1:0] tx_eop;
  wire [PIPES-1:0][6:0] tx_bytes;
  wire [PIPES-1:0][511:0] tx_data;
  wire [39:0] scan_out;

  orache_lac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx0_valid   (rx_valid[0]),
    .rx0_sop     (rx_sop[0]),
    .rx0_eop     (rx_eop[0]),
    .rx0_bytes   (rx_bytes[0]),
    .rx0_control (rx_control[0]),
    .rx0_data    (rx_data[0]),
    .tx0_valid   (tx_valid[0]),
    .tx0_sop     (tx_sop[0]),
    .tx0_eop     (tx_eop[0]),
    .tx0_bytes   (tx_bytes[0]),
    .tx0_data    (tx_data[0]),
    .rx1_valid   (rx_valid[1]),
    .rx1_sop     (rx_sop[1]),
    .rx1_eop     (rx_eop[1]),
    .rx1_bytes   (rx_bytes[1]),
    .rx1_control (rx_control[1]),
    .rx1_data    (rx_data[1]),
    .tx1_valid   (tx_valid[1]),
    .tx1_sop     (tx_sop[1]),
    .tx1_eop     (tx_eop[1]),
    .tx1_bytes   (tx_bytes[1]),
    .tx1_data    (tx_data[1]),
    .rx2_valid   (rx_valid[2]),
    .rx2_sop     (rx_sop[2]),
    .rx2_eop     (rx_eop[2]),
    .rx2_bytes   (rx_bytes[2]),
    .rx2_control (rx_control[2]),
    .rx2_data    (rx_data[2]),
    .tx2_valid   (tx_valid[2]),
    .tx2_sop     (tx_sop[2]),
    .tx2_eop     (tx_eop[2]),
    .tx2_bytes   (tx_bytes[2]),
    .tx2_data    (tx_data[2]),
    .rx3_valid   (rx_valid[3]),
    .rx3_sop     (rx_sop[3]),
    .rx3_eop     (rx_eop[3]),
    .rx3_bytes   (rx_bytes[3]),
    .rx3_control (rx_control[3]),
    .rx3_data    (rx_data[3]),
    .tx3_valid   (tx_valid[3]),
    .tx3_sop     (tx_sop[3]),
    .tx3_eop     (tx_eop[3]),
    .tx3_bytes   (tx_bytes[3]),
    .tx3_data    (tx_data[3]),
    .scan_en     (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // Test files (stimulus: cycle, flags, data; expected: cycle, first ingress cycle of the frame, outcome group, outcome mask, flags, data)
  logic [31:0] meta [0:15];
  logic [303:0] stimulus [0:MAX_ENTRIES-1];
  logic [639:0] expected [0:MAX_ENTRIES-1];
  logic [63:0] control [0:MAX_CONTROL-1];
  logic [8*LABEL_BYTES-1:0] labels [0:MAX_GROUPS-1];

  string test;
  real period_ns = 0.8889;
  int cycles;
  int stimulus_count;
  int expected_count;
  int control_count;
  int group_count;
  int label_count;
  bit loaded = 1'b0;

  // Run state
  int cycle;
  int stimulus_index = 0;
  int expected_index = 0;
  int control_index = 0;
  bit checking = 1'b0;
  int mismatches = 0;
  int beats_in = 0;
  int beats_out = 0;
  logic [31:0] outcomes [0:MAX_GROUPS-1];

  // Figures
  int window_sops [PIPES];
  int window_first [PIPES];
  int window_last [PIPES];
  int first_sop [PIPES];

  event never;

  // Block after $finish, because the calling loop would otherwise run on to the end of the time step
  task automatic fail_now(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    @(never);
  endtask

  task automatic load(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] !== FORMAT) fail_now({"cannot read ", folder, "meta.hex"});
    cycles = meta[1];
    stimulus_count = meta[2];
    expected_count = meta[3];
    control_count = meta[4];
    group_count = meta[5];
    if (meta[6] != NUM_TUNNELS) fail_now($sformatf("cases are for NUM_TUNNELS %0d, bench has %0d", meta[6], NUM_TUNNELS));
    label_count = meta[10];
    if (stimulus_count > MAX_ENTRIES || expected_count > MAX_ENTRIES || control_count > MAX_CONTROL || group_count > MAX_GROUPS)
      fail_now("test files exceed the bench's tables");
    if (label_count != 0 && label_count != group_count) fail_now($sformatf("%0d group labels for %0d groups", label_count, group_count));

    // Mark the ends so that a short file is caught
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    for (int i = 0; i < MAX_CONTROL; i++) control[i] = '1;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "control.hex"}, control);
    if ((stimulus_count > 0 && &stimulus[stimulus_count-1]) || (expected_count > 0 && &expected[expected_count-1]) || &control[control_count-1])
      fail_now({"test files in ", folder, " are short"});

    // Read the group labels of a case that names its commands
    if (label_count != 0) begin
      for (int g = 0; g < MAX_GROUPS; g++) labels[g] = '1;
      $readmemh({folder, "labels.hex"}, labels);
      if (&labels[label_count-1]) fail_now({"labels.hex in ", folder, " is short"});
    end
    for (int g = 0; g < MAX_GROUPS; g++) outcomes[g] = '1;
  endtask

  // Egress check
  function automatic string field_mismatch(input logic [639:0] entry, input int pipe);
    logic [511:0] want;
    logic [511:0] got;
    if (entry[525] !== tx_valid[pipe]) return $sformatf("field tx_valid expected %0d actual %0d", entry[525], tx_valid[pipe]);
    if (entry[524] !== tx_sop[pipe]) return $sformatf("field tx_sop expected %0d actual %0d", entry[524], tx_sop[pipe]);
    if (entry[523] !== tx_eop[pipe]) return $sformatf("field tx_eop expected %0d actual %0d", entry[523], tx_eop[pipe]);
    if (entry[518:512] !== tx_bytes[pipe]) return $sformatf("field tx_bytes expected %0d actual %0d", entry[518:512], tx_bytes[pipe]);
    want = entry[511:0];
    got = tx_data[pipe];
    for (int i = 0; i < 64; i++)
      if (want[511-8*i -: 8] !== got[511-8*i -: 8])
        return $sformatf("field tx_data byte %0d expected %02h actual %02h\n  expected %h\n  actual   %h", i, want[511-8*i -: 8], got[511-8*i -: 8], want, got);
    return "";
  endfunction

  function automatic string group_name(input int group);
    string label;
    label = "";
    if (group < label_count)
      for (int i = 0; i < LABEL_BYTES; i++)
        if (labels[group][8*LABEL_BYTES-1-8*i -: 8] != 8'd0) label = {label, string'(labels[group][8*LABEL_BYTES-1-8*i -: 8])};
    return label == "" ? $sformatf("outcome group %0d ", group) : $sformatf("outcome group %0d (%s) ", group, label);
  endfunction

  function automatic bit beat_matches(input logic [639:0] entry, input int pipe);
    return entry[525:523] === {tx_valid[pipe], tx_sop[pipe], tx_eop[pipe]} && entry[518:512] === tx_bytes[pipe] && entry[511:0] === tx_data[pipe];
  endfunction

  task automatic report(input int pipe, input string detail);
    mismatches++;
    $display("MISMATCH cycle %0d pipe %0d %s", cycle, pipe, detail);
    if (mismatches >= MAX_REPORTS) fail_now($sformatf("stopped after %0d mismatches", mismatches));
  endtask

  task automatic check_egress();
    int last;
    last = expected_index;
    while (last < expected_count && expected[last][639:608] == cycle) last++;
    if (!checking && last != expected_index) fail_now($sformatf("expected egress in unchecked cycle %0d", cycle));

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int outcome_group;
      int found;
      logic [31:0] matched;
      logic [639:0] first;
      outcome_group = 0;
      found = 0;
      matched = '0;
      for (int i = expected_index; i < last; i++) begin
        if (expected[i][527:526] != pipe[1:0]) continue;
        outcome_group = int'(expected[i][575:560]);
        if ((expected[i][559:528] & outcomes[outcome_group]) == '0 && outcome_group != 0) continue;
        if (found == 0) first = expected[i];
        found++;
        if (beat_matches(expected[i], pipe)) matched |= expected[i][559:528];
      end

      if (found == 0) begin
        if (checking && {tx_valid[pipe], tx_sop[pipe], tx_eop[pipe], tx_bytes[pipe], tx_data[pipe]} !== '0)
          report(pipe, $sformatf("field idle expected all outputs 0 actual valid %0d sop %0d eop %0d bytes %0d data %h", tx_valid[pipe], tx_sop[pipe], tx_eop[pipe], tx_bytes[pipe], tx_data[pipe]));
      end else if (matched == '0) begin
        report(pipe, {$sformatf("frame from cycle %0d ", first[607:576]), outcome_group != 0 ? group_name(outcome_group) : "", field_mismatch(first, pipe)});
      end else if (outcome_group != 0) begin
        outcomes[outcome_group] &= matched;
      end
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (tx_valid[pipe] && tx_sop[pipe]) begin
        if (first_sop[pipe] < 0 && meta[7] != 0 && cycle >= meta[7]) first_sop[pipe] = cycle;
        if (cycle >= meta[8] && cycle < meta[9]) begin
          if (window_sops[pipe] == 0) window_first[pipe] = cycle;
          window_last[pipe] = cycle;
          window_sops[pipe]++;
        end
      end
      if (tx_valid[pipe]) beats_out++;
    end
    expected_index = last;
  endtask

  // Ingress drive
  task automatic drive_ingress();
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_bytes = '0;

    // Fill idle cycles with random data and control, which the engine must ignore
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      rx_control[pipe] = 1'($urandom);
      for (int i = 0; i < 8; i++) rx_data[pipe][32*i +: 32] = $urandom;
    end

    while (stimulus_index < stimulus_count && stimulus[stimulus_index][303:272] == cycle) begin
      logic [303:0] beat;
      int pipe;
      beat = stimulus[stimulus_index];
      pipe = int'(beat[271:270]);
      if (rx_valid[pipe]) fail_now($sformatf("two ingress beats for pipe %0d in cycle %0d", pipe, cycle));
      rx_valid[pipe] = 1'b1;
      rx_sop[pipe] = beat[269];
      rx_eop[pipe] = beat[268];
      rx_control[pipe] = beat[267];
      rx_bytes[pipe] = beat[261:256];
      rx_data[pipe] = beat[255:0];
      stimulus_index++;
      beats_in++;
    end
  endtask

  // Figures of the workload
  task automatic print_figures();
    real slowest;
    int latency;
    slowest = 0.0;
    latency = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      real per_frame;
      if (window_sops[pipe] < 2) fail_now($sformatf("pipe %0d sent %0d frames in the measuring window", pipe, window_sops[pipe]));
      per_frame = real'(window_last[pipe] - window_first[pipe]) / real'(window_sops[pipe] - 1);
      if (per_frame > slowest) slowest = per_frame;
      if (first_sop[pipe] < 0) fail_now($sformatf("pipe %0d sent no frame", pipe));
      if (first_sop[pipe] - int'(meta[7]) > latency) latency = first_sop[pipe] - int'(meta[7]);
    end
    $display("FIGURE cycles_per_frame %0.2f", slowest);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // Per-pipe latency and round trip
  localparam int SETTLE_CYCLES = 8;
  localparam int STALE_CYCLES = 64;

  int frame_starts [PIPES][$];
  int latency_worst [PIPES] = '{default: 0};
  int latency_best [PIPES] = '{default: 0};
  int frames_timed [PIPES] = '{default: 0};
  bit latency_lost [PIPES] = '{default: 0};
  bit reset_seen = 1'b0;
  int reset_cycle = 0;

  // Only the target check's own RTL run defines ORACHE_LAC_PROBES. The round trip needs the
  // partition ports, which a flattened netlist lacks and the sign-off bench must not reach.
`ifdef ORACHE_LAC_PROBES
  wire [PIPES-1:0] request_valid = {dut.u_pipe3.req_valid, dut.u_pipe2.req_valid, dut.u_pipe1.req_valid, dut.u_pipe0.req_valid};
  wire [PIPES-1:0] response_valid = {dut.u_pipe3.rsp_valid, dut.u_pipe2.rsp_valid, dut.u_pipe1.rsp_valid, dut.u_pipe0.rsp_valid};

  int request_cycles [PIPES][$];
  int round_trip_worst [PIPES] = '{default: 0};
  int round_trip_best [PIPES] = '{default: 0};
  int requests_timed [PIPES] = '{default: 0};
  bit round_trip_lost [PIPES] = '{default: 0};
`endif

  // Sample a quarter period after the rising edge, when the inputs of this cycle and the
  // outputs of the next are both settled, so that gate-level runs see no race at the edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (!rst_n) begin
      reset_seen = 1'b1;
      reset_cycle = cycle;
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bit settled;

      // Ignore an unmatched beat or response just after rst_n falls, because the
      // outputs run on for a few cycles while the queues are already empty
      settled = reset_seen && cycle - reset_cycle > SETTLE_CYCLES;

      // Drop what a reset discards
      if (!rst_n) frame_starts[pipe].delete();

      // Queue frames that will leave, skipping configuration frames and beats before cycle R + 2
      if (reset_seen && cycle >= reset_cycle + 3 && rx_valid[pipe] && rx_sop[pipe]
          && !(rx_control[pipe] && rx_data[pipe][159:144] == 16'h88B5))
        frame_starts[pipe].push_back(cycle);

      // Time the first egress beat, which the outputs show for the next cycle
      if (tx_valid[pipe] === 1'b1 && tx_sop[pipe] === 1'b1) begin
        if (frame_starts[pipe].size() != 0) begin
          int latency;
          latency = cycle + 1 - frame_starts[pipe].pop_front();
          if (frames_timed[pipe] == 0 || latency > latency_worst[pipe]) latency_worst[pipe] = latency;
          if (frames_timed[pipe] == 0 || latency < latency_best[pipe]) latency_best[pipe] = latency;
          frames_timed[pipe]++;
        end else if (settled && !latency_lost[pipe]) begin
          $display("monitor: pipe %0d egress frame in cycle %0d has no ingress frame", pipe, cycle + 1);
          latency_lost[pipe] = 1'b1;
        end
      end

`ifdef ORACHE_LAC_PROBES
      // Time the round trip to the response register, one cycle after rsp_valid at the port
      if (!rst_n) request_cycles[pipe].delete();
      if (request_valid[pipe] === 1'b1) request_cycles[pipe].push_back(cycle + 1);
      if (response_valid[pipe] === 1'b1) begin
        if (request_cycles[pipe].size() != 0) begin
          int round_trip;
          round_trip = cycle + 2 - request_cycles[pipe].pop_front();
          if (requests_timed[pipe] == 0 || round_trip > round_trip_worst[pipe]) round_trip_worst[pipe] = round_trip;
          if (requests_timed[pipe] == 0 || round_trip < round_trip_best[pipe]) round_trip_best[pipe] = round_trip;
          requests_timed[pipe]++;
        end else if (settled && !round_trip_lost[pipe]) begin
          $display("monitor: pipe %0d response in cycle %0d has no request", pipe, cycle + 1);
          round_trip_lost[pipe] = 1'b1;
        end
      end
`endif
    end
  end

  // Print the figures, or say why one is missing. A run that stops early leaves frames
  // in flight, so only a frame or request older than STALE_CYCLES counts as lost.
  final begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (frame_starts[pipe].size() != 0 && cycle - frame_starts[pipe][0] > STALE_CYCLES && !latency_lost[pipe]) begin
        $display("monitor: pipe %0d ingress frame of cycle %0d never left", pipe, frame_starts[pipe][0]);
        latency_lost[pipe] = 1'b1;
      end
      if (frames_timed[pipe] != 0 && !latency_lost[pipe]) begin
        $display("monitor: pipe %0d latency %0d to %0d cycles over %0d frames", pipe, latency_best[pipe], latency_worst[pipe], frames_timed[pipe]);
        $display("FIGURE latency_cycles_pipe%0d %0d", pipe, latency_worst[pipe]);
      end

`ifdef ORACHE_LAC_PROBES
      if (request_cycles[pipe].size() != 0 && cycle - request_cycles[pipe][0] > STALE_CYCLES && !round_trip_lost[pipe]) begin
        $display("monitor: pipe %0d request of cycle %0d has no response", pipe, request_cycles[pipe][0]);
        round_trip_lost[pipe] = 1'b1;
      end
      if (requests_timed[pipe] != 0 && !round_trip_lost[pipe]) begin
        $display("monitor: pipe %0d round trip %0d to %0d cycles over %0d requests", pipe, round_trip_best[pipe], round_trip_worst[pipe], requests_timed[pipe]);
        $display("FIGURE round_trip_cycles_pipe%0d %0d", pipe, round_trip_worst[pipe]);
      end
`endif
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((cycles + 1000) * period_ns);
    fail_now($sformatf("watchdog at cycle %0d", cycle));
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test)) fail_now("no +test=NAME");
    void'($value$plusargs("period_ns=%f", period_ns));
    load(test);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      window_sops[pipe] = 0;
      first_sop[pipe] = -1;
    end
    $display("test %s: %0d cycles, %0d ingress beats, %0d expected entries, %0d free outcomes, period %0.4f ns",
             test, cycles, stimulus_count, expected_count, group_count - 1, period_ns);
    loaded = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      while (control_index < control_count && control[control_index][63:32] == cycle) begin
        rst_n = control[control_index][0];
        checking = control[control_index][1];
        control_index++;
      end
      check_egress();
      drive_ingress();
      if (cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d: %0d beats in, %0d beats out, %0d mismatches", cycle, beats_in, beats_out, mismatches);
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end

    // Final checks
    if (stimulus_index != stimulus_count) fail_now($sformatf("%0d ingress beats were not driven", stimulus_count - stimulus_index));
    if (expected_index != expected_count) fail_now($sformatf("%0d expected entries were not reached", expected_count - expected_index));
    for (int g = 1; g < group_count; g++) begin
      if (outcomes[g] == '0) fail_now({group_name(g), "has no consistent outcome"});
      $display("outcome group %0d: outcomes %h remain", g, outcomes[g]);
    end
    $display("cycle %0d: %0d beats in, %0d beats out, %0d mismatches", cycle, beats_in, beats_out, mismatches);
    if (meta[8] != meta[9]) print_figures();
    if (mismatches != 0) fail_now($sformatf("%0d mismatches", mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
