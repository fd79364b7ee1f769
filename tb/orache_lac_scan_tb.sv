// Orache-LAC scan enable testbench

`timescale 1ns/1ps

module orache_lac_scan_tb;

  localparam int PIPES = 4;
  localparam int KEYS = 3;
  localparam int RESET_CYCLES = 260;
  localparam int LATENCY = 18;
  localparam int SETTLE_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int TUNNELS = 8;
  localparam int CUT_OFFSETS = 24;
  localparam int CUT_LAPS = 2;
  localparam int LONG_PULSE = 3;
  localparam int QUEUED_FIRST = 14;
  localparam int QUEUED_LAST = 18;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  real period_ns = 0.8889;
  int seed = 1;
  int edges = 0;
  bit checking = 1'b0;
  int mismatches = 0;
  int frames_checked = 0;
  event never;

  // Ingress beats waiting to be driven, one queue a pipe
  logic [264:0] beats [PIPES][$];

  // Expected egress of the frame in flight on each pipe
  byte unsigned want [PIPES][$];
  byte unsigned got [PIPES][$];
  bit pending [PIPES];
  int start_cycle [PIPES];

  // Engine state as the bench expects it
  logic [255:0] templates [TUNNELS];
  logic [15:0] counters [TUNNELS];
  logic [47:0] key_mac [PIPES][KEYS];
  logic [15:0] key_session [PIPES][KEYS];
  logic [9:0] key_index [PIPES][KEYS];
  bit key_valid [PIPES][KEYS];
  logic [5:0] key_tunnel [PIPES][KEYS];
  logic [15:0] key_l2tp [PIPES][KEYS];

  // Block after $finish, because the calling loop would otherwise run on to the end of the time step
  task automatic fail_now(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    @(never);
  endtask

  task automatic report(input int pipe, input string detail);
    mismatches++;
    $display("MISMATCH cycle %0d pipe %0d %s", edges, pipe, detail);
    if (mismatches >= 10) fail_now($sformatf("stopped after %0d mismatches", mismatches));
  endtask

  // Clock and cycle count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) edges <= edges + 1;

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * period_ns);
    fail_now($sformatf("watchdog at cycle %0d", edges));
  end

  // Drive ingress between edges
  always @(negedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (beats[pipe].size() != 0) begin
        logic [264:0] beat;
        beat = beats[pipe].pop_front();
        rx_valid[pipe] = 1'b1;
        {rx_sop[pipe], rx_eop[pipe], rx_control[pipe], rx_bytes[pipe], rx_data[pipe]} = beat;
        if (rx_sop[pipe]) start_cycle[pipe] = edges;
      end else begin
        rx_valid[pipe] = 1'b0;
        rx_sop[pipe] = 1'b0;
        rx_eop[pipe] = 1'b0;
        rx_bytes[pipe] = '0;
        rx_control[pipe] = 1'($urandom);
        for (int i = 0; i < 8; i++) rx_data[pipe][32*i +: 32] = $urandom;
      end
    end
    scan_in = scan_en ? {8'($urandom), $urandom} : '0;
  end

  // Check egress between edges
  always @(negedge clk) begin
    if (checking) begin
      for (int pipe = 0; pipe < PIPES; pipe++) check_pipe(pipe);
    end
  end

  task automatic check_pipe(input int pipe);
    if (!tx_valid[pipe]) begin
      if ({tx_sop[pipe], tx_eop[pipe], tx_bytes[pipe], tx_data[pipe]} != '0)
        report(pipe, "egress outputs not 0 without tx_valid");
      return;
    end
    if (!pending[pipe]) begin
      report(pipe, "egress beat with no frame in flight");
      return;
    end
    if (tx_sop[pipe]) begin
      got[pipe].delete();
      if (edges - start_cycle[pipe] != LATENCY)
        report(pipe, $sformatf("first egress beat %0d cycles after the first ingress beat", edges - start_cycle[pipe]));
    end
    if (tx_bytes[pipe] == 7'd0 || tx_bytes[pipe] > 7'd64 || (!tx_eop[pipe] && tx_bytes[pipe] != 7'd64))
      report(pipe, $sformatf("tx_bytes %0d", tx_bytes[pipe]));
    for (int i = 0; i < 64; i++) begin
      byte unsigned value;
      value = tx_data[pipe][511-8*i -: 8];
      if (i < int'(tx_bytes[pipe])) got[pipe].push_back(value);
      else if (value != 8'd0) report(pipe, $sformatf("byte %0d past tx_bytes is %02h", i, value));
    end
    if (tx_eop[pipe]) begin
      if (got[pipe].size() != want[pipe].size()) begin
        report(pipe, $sformatf("frame of %0d bytes, expected %0d", got[pipe].size(), want[pipe].size()));
      end else begin
        for (int i = 0; i < want[pipe].size(); i++) begin
          if (got[pipe][i] != want[pipe][i]) begin
            report(pipe, $sformatf("byte %0d is %02h, expected %02h", i, got[pipe][i], want[pipe][i]));
            break;
          end
        end
      end
      pending[pipe] = 1'b0;
      frames_checked++;
    end
  endtask

  // Frame helpers
  function automatic logic [7:0] crc8(input logic [87:0] key);
    logic [7:0] crc;
    crc = '0;
    for (int i = 87; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [87:0] key_of(input int pipe, input int k);
    return {key_mac[pipe][k], 12'd0, 12'd0, key_session[pipe][k]};
  endfunction

  function automatic byte unsigned ignored_byte();
    return 8'($urandom_range(255, 1));
  endfunction

  task automatic push16(ref byte unsigned bytes[$], input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endtask

  task automatic push_field(ref byte unsigned bytes[$], input logic [255:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) bytes.push_back(value[8*i +: 8]);
  endtask

  // Queue a frame's beats on a pipe
  task automatic send(input int pipe, input byte unsigned frame[$], input bit control);
    int count;
    count = (frame.size() + 31) / 32;
    for (int beat = 0; beat < count; beat++) begin
      logic [264:0] word;
      int valid;
      valid = beat == count - 1 ? frame.size() - 32 * beat : 32;
      word[264] = beat == 0;
      word[263] = beat == count - 1;
      word[262] = beat == 0 ? control : 1'($urandom);
      word[261:256] = 6'(valid);
      for (int i = 0; i < 32; i++)
        word[255-8*i -: 8] = i < valid ? frame[32*beat + i] : ignored_byte();
      beats[pipe].push_back(word);
    end
  endtask

  // Configuration frame with one command
  task automatic send_command(input int via, input logic [7:0] opcode, input logic [7:0] target,
                              input logic [15:0] index, input logic [255:0] data);
    byte unsigned frame[$];
    for (int i = 0; i < 12; i++) frame.push_back(8'($urandom));
    push16(frame, 16'h88B5);
    frame.push_back(opcode);
    frame.push_back(target);
    push16(frame, index);
    push_field(frame, data, 32);
    while (frame.size() < 60) frame.push_back(ignored_byte());
    send(via, frame, 1'b1);
  endtask

  function automatic logic [255:0] random_template();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [127:0] session_entry(input int pipe, input int k, input bit valid);
    return {valid, 7'($urandom), 2'b00, key_tunnel[pipe][k], key_l2tp[pipe][k], 8'($urandom), key_of(pipe, k)};
  endfunction

  task automatic write_template(input int via, input int tunnel, input logic [255:0] value);
    send_command(via, 8'h01, 8'($urandom), 16'(tunnel), value);
  endtask

  task automatic write_counter(input int via, input int tunnel, input logic [15:0] value);
    logic [255:0] data;
    data = {value, 240'd0};
    for (int i = 0; i < 30; i++) data[8*i +: 8] = ignored_byte();
    send_command(via, 8'h02, 8'($urandom), 16'(tunnel), data);
  endtask

  task automatic write_entry(input int via, input int pipe, input int k, input bit valid);
    logic [255:0] data;
    data = {session_entry(pipe, k, valid), 128'd0};
    for (int i = 0; i < 16; i++) data[8*i +: 8] = ignored_byte();
    send_command(via, 8'h03, 8'(pipe), {6'($urandom), key_index[pipe][k]}, data);
  endtask

  // Untagged PPPoE session frame
  task automatic session_frame(input int pipe, input int k, input int payload, input int padding, ref byte unsigned frame[$]);
    for (int i = 0; i < 6; i++) frame.push_back(8'($urandom));
    push_field(frame, {208'd0, key_mac[pipe][k]}, 6);
    push16(frame, 16'h8864);
    frame.push_back(8'h11);
    frame.push_back(8'h00);
    push16(frame, key_session[pipe][k]);
    push16(frame, 16'(payload));
    push16(frame, 16'h0021);
    while (frame.size() < 20 + payload) frame.push_back(8'($urandom));
    while (frame.size() < 60 || padding > 0) begin
      frame.push_back(ignored_byte());
      padding--;
    end
  endtask

  // Outer header and payload of a hit
  task automatic encapsulate(input byte unsigned frame[$], input int pipe, input int k, input int payload,
                             input logic [255:0] template_word, input logic [15:0] sequence_number,
                             ref byte unsigned output_frame[$]);
    logic [15:0] address;
    logic [15:0] total_length;
    logic [16:0] sum;
    address = template_word[1] ? 16'd0 : 16'd2;
    total_length = 16'd40 + address + 16'(payload);
    sum = {1'b0, template_word[31:16]} + {1'b0, total_length};
    sum = {1'b0, sum[15:0]} + {16'd0, sum[16]};
    push_field(output_frame, template_word[255:160], 12);
    if (template_word[0]) begin
      push16(output_frame, 16'h8100);
      push16(output_frame, template_word[159:144]);
    end
    push16(output_frame, 16'h0800);
    output_frame.push_back(8'h45);
    output_frame.push_back(template_word[143:136]);
    push16(output_frame, total_length);
    push16(output_frame, 16'h0000);
    push16(output_frame, 16'h4000);
    output_frame.push_back(template_word[135:128]);
    output_frame.push_back(8'd17);
    push16(output_frame, ~sum[15:0]);
    push_field(output_frame, {192'd0, template_word[127:64]}, 8);
    push16(output_frame, 16'd1701);
    push16(output_frame, template_word[63:48]);
    push16(output_frame, 16'd20 + address + 16'(payload));
    push16(output_frame, 16'h0000);
    push16(output_frame, 16'h4802);
    push16(output_frame, 16'd12 + address + 16'(payload));
    push16(output_frame, template_word[47:32]);
    push16(output_frame, key_l2tp[pipe][k]);
    push16(output_frame, sequence_number);
    push16(output_frame, 16'h0000);
    if (address != 0) push16(output_frame, 16'hFF03);
    for (int i = 20; i < 20 + payload; i++) output_frame.push_back(frame[i]);
  endtask

  // Session frame and its expected egress
  task automatic send_session(input int pipe, input int k, input int payload, input int padding);
    byte unsigned frame[$];
    byte unsigned output_frame[$];
    int tunnel;
    session_frame(pipe, k, payload, padding, frame);

    // Build the outer header on a hit
    if (key_valid[pipe][k]) begin
      tunnel = int'(key_tunnel[pipe][k]);
      encapsulate(frame, pipe, k, payload, templates[tunnel], counters[tunnel], output_frame);
      counters[tunnel]++;
    end else begin
      output_frame = frame;
    end

    if (pending[pipe]) fail_now($sformatf("pipe %0d already has a frame in flight", pipe));
    want[pipe] = output_frame;
    pending[pipe] = 1'b1;
    send(pipe, frame, 1'b0);
  endtask

  // Session frame whose egress is not checked
  task automatic send_unchecked(input int pipe, input int k);
    byte unsigned frame[$];
    session_frame(pipe, k, 44, 0, frame);
    send(pipe, frame, 1'b0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send one frame of every key on its own pipe and wait for them to leave
  task automatic send_keys(input string label);
    for (int k = 0; k < KEYS; k++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) send_session(pipe, k, $urandom_range(120, 40), $urandom_range(9, 0));
      wait_cycles(SETTLE_CYCLES);
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (pending[pipe]) fail_now($sformatf("%s: pipe %0d sent no frame for key %0d", label, pipe, k));
    end
  endtask

  task automatic probe(input string label);
    send_keys(label);
    $display("cycle %0d: %s, %0d frames checked, %0d mismatches", edges, label, frames_checked, mismatches);
  endtask

  // Write the session entries of every pipe as the bench holds them, 12 cycles apart on each pipe
  task automatic write_entries(input int via);
    for (int k = 0; k < KEYS; k++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) write_entry((via + pipe + k) % PIPES, pipe, k, key_valid[pipe][k]);
      wait_cycles(12);
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Write one template, one counter and every entry, on rotating pipes
  task automatic write_all(input int via, input int tunnel_a, input logic [255:0] template_word,
                           input int tunnel_b, input logic [15:0] counter_value);
    write_template(via % PIPES, tunnel_a, template_word);
    write_counter((via + 1) % PIPES, tunnel_b, counter_value);
    wait_cycles(12);
    write_entries(via);
  endtask

  // Flip every entry's valid bit and give it a new tunnel and L2TP session ID
  task automatic change_entries();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int k = 0; k < KEYS; k++) begin
        key_valid[pipe][k] = !key_valid[pipe][k];
        key_tunnel[pipe][k] = 6'($urandom_range(TUNNELS - 1, 0));
        key_l2tp[pipe][k] = 16'($urandom);
      end
    end
  endtask

  // Drop scan_en and reset, checking egress from the fourth reset cycle on
  task automatic reset_after_shift();
    scan_en = 1'b0;
    rst_n = 1'b0;
    wait_cycles(4);
    for (int pipe = 0; pipe < PIPES; pipe++) pending[pipe] = 1'b0;
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - 4);
    rst_n = 1'b1;
    wait_cycles(2);
    for (int t = 0; t < TUNNELS; t++) counters[t] = '0;
  endtask

  // Write every template in use with a new word, then the entries
  task automatic rewrite_tables(input int via, input int tunnels[$]);
    foreach (tunnels[i]) begin
      templates[tunnels[i]] = random_template();
      write_template((via + i) % PIPES, tunnels[i], templates[tunnels[i]]);
      if (i % PIPES == PIPES - 1 || i == tunnels.size() - 1) wait_cycles(12);
    end
    write_entries(via);
  endtask

  // Cut a template write by a scan_en pulse of pulse cycles from cycle offset of its frame,
  // then reset and write the tables again. Hits every four cycles on all pipes read the
  // copies in the cycles around the write. The writer's own frame leaves a gap in its reads,
  // so one other pipe shares its phase, and the phase that no pipe reads in is 3 in the
  // first lap and 1 in the second. The pulses run on the functional clock, although scan_en
  // changes only at the shift period, because the RTL counts cycles and not time.
  task automatic cut_template_write(input int tunnel, input int writer, input int offset, input int lap,
                                    input int pulse, input int in_use[$]);
    int phase [PIPES];
    int next_phase;

    phase[writer] = 0;
    next_phase = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe == writer) continue;
      phase[pipe] = lap == 0 ? next_phase : (next_phase == 0 ? 0 : next_phase + 1);
      next_phase++;
    end

    // Send the hits and the write, each queued a cycle ahead of its first beat
    checking = 1'b0;
    @(posedge clk);
    for (int cycle = -8; cycle <= offset; cycle++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if ((cycle - phase[pipe] + 8) % 4 != 0) continue;
        if (pipe == writer && cycle == 0) write_template(writer, tunnel, random_template());
        else send_unchecked(pipe, 0);
      end
      if (cycle == offset) begin
        @(negedge clk);
        scan_en = 1'b1;
      end
      @(posedge clk);
    end
    repeat (pulse - 1) @(posedge clk);
    @(negedge clk);
    reset_after_shift();

    rewrite_tables(writer, in_use);
    send_keys($sformatf("template write from pipe %0d cut at cycle %0d", writer, offset));
  endtask

  // Queue a template write of tunnel first on pipe 0 and a template or counter write of
  // tunnel second on pipe 1, both frames in cycle 0, so the spine takes them in cycles 7
  // and 9. Hits of key 2 on pipes 0, 1 and 3 start in cycle 7 and read their copies in
  // the first write's cycle. Cut both by scan_en in cycle offset, then reset and write
  // the tables again.
  task automatic cut_queued_writes(input int first, input int second, input int offset, input bit counter,
                                   input int in_use[$]);
    string kind;
    kind = counter ? "counter" : "template";
    checking = 1'b0;
    @(posedge clk);
    for (int cycle = 0; cycle <= offset; cycle++) begin
      if (cycle == 0) begin
        write_template(0, first, random_template());
        if (counter) write_counter(1, second, 16'($urandom_range(65535, 1)));
        else write_template(1, second, random_template());
      end
      if (cycle == 7) begin
        send_unchecked(0, 2);
        send_unchecked(1, 2);
        send_unchecked(3, 2);
      end
      if (cycle == offset) begin
        @(negedge clk);
        scan_en = 1'b1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    reset_after_shift();

    rewrite_tables(offset, in_use);
    send_keys($sformatf("%s write of tunnel %0d queued behind tunnel %0d, cut at cycle %0d", kind, second, first, offset));
  endtask

  // Main sequence
  initial begin
    int tunnel_a;
    int tunnel_b;
    int cut_tunnel;
    int all_tunnels [$];
    int queued [$];
    string kind;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan enable test, seed %0d, period %0.4f ns", seed, period_ns);

    // Reset from power-up
    wait_cycles(3);
    rst_n = 1'b0;
    wait_cycles(4);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - 4);
    rst_n = 1'b1;
    wait_cycles(2);
    $display("cycle %0d: reset done", edges);

    // Load tunnels 0 to 7, then three entries a pipe with the last one invalid
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      templates[tunnel] = random_template();
      counters[tunnel] = 16'($urandom);
      write_template(tunnel % PIPES, tunnel, templates[tunnel]);
      write_counter((tunnel + 1) % PIPES, tunnel, counters[tunnel]);
      wait_cycles(12);
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int k = 0; k < KEYS; k++) begin
        key_mac[pipe][k] = {$urandom, 16'($urandom)};
        key_session[pipe][k] = 16'($urandom);
        key_index[pipe][k] = {crc8(key_of(pipe, k)), 2'(k + pipe)};
        key_valid[pipe][k] = k != KEYS - 1;
        key_tunnel[pipe][k] = 6'($urandom_range(TUNNELS - 1, 0));
        key_l2tp[pipe][k] = 16'($urandom);
      end
    end
    write_entries(0);
    probe("tables loaded");

    // Send commands while scan_en is high, with frames in flight as it rises and falls
    tunnel_a = int'(key_tunnel[0][0]);
    tunnel_b = int'(key_tunnel[1][0]);
    change_entries();
    checking = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) send_unchecked(pipe, pipe % KEYS);
    wait_cycles(8);
    scan_en = 1'b1;
    $display("cycle %0d: scan_en high, writing the tunnel %0d template, the tunnel %0d counter and %0d session entries",
             edges, tunnel_a, tunnel_b, PIPES * KEYS);
    wait_cycles(4);
    write_all(1, tunnel_a, random_template(), tunnel_b, 16'($urandom));
    for (int pipe = 0; pipe < PIPES; pipe++) send_unchecked(pipe, pipe % KEYS);
    wait_cycles(8);
    $display("cycle %0d: scan_en low, reset", edges);
    reset_after_shift();

    // Write every table again, counters restart from 0
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) all_tunnels.push_back(tunnel);
    change_entries();
    rewrite_tables(1, all_tunnels);
    probe("after the scan window, reset and rewrite");

    // The same writes with scan_en low must take effect
    change_entries();
    templates[tunnel_a] = random_template();
    counters[tunnel_b] = 16'($urandom);
    write_all(2, tunnel_a, templates[tunnel_a], tunnel_b, counters[tunnel_b]);
    probe("after the same writes in functional mode");

    // Template writes cut by scan_en in every cycle of their window, from every pipe
    // Key 0 of every pipe names the cut tunnel and keys 1 and 2 the other seven, so that
    // the frames after each rewrite read every template.
    cut_tunnel = int'(key_tunnel[0][0]);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      key_tunnel[pipe][0] = 6'(cut_tunnel);
      key_tunnel[pipe][1] = 6'((cut_tunnel + 1 + pipe) % TUNNELS);
      key_tunnel[pipe][2] = 6'((cut_tunnel + 5 + pipe) % TUNNELS);
      for (int k = 0; k < KEYS; k++) key_valid[pipe][k] = 1'b1;
    end
    write_entries(0);
    for (int lap = 0; lap < CUT_LAPS; lap++) begin
      for (int offset = 1; offset <= CUT_OFFSETS; offset++)
        cut_template_write(cut_tunnel, (offset + 2 * lap) % PIPES, offset, lap, 1, all_tunnels);
      $display("cycle %0d: tunnel %0d template writes cut by scan_en, lap %0d, %0d frames checked, %0d mismatches",
               edges, cut_tunnel, lap, frames_checked, mismatches);
    end

    // Cut them again by a longer pulse
    for (int lap = 0; lap < CUT_LAPS; lap++) begin
      for (int offset = 1; offset <= CUT_OFFSETS; offset++)
        cut_template_write(cut_tunnel, (offset + 2 * lap) % PIPES, offset, lap, LONG_PULSE, all_tunnels);
      $display("cycle %0d: tunnel %0d template writes cut by scan_en for %0d cycles, lap %0d, %0d frames checked, %0d mismatches",
               edges, cut_tunnel, LONG_PULSE, lap, frames_checked, mismatches);
    end

    // Point keys 0, 1 and 2 at three tunnels, key 2 of pipe 2 at a fourth, then cut two queued writes
    for (int i = 0; i < 4; i++) queued.push_back((cut_tunnel + i) % TUNNELS);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int k = 0; k < KEYS; k++) key_tunnel[pipe][k] = 6'(queued[k]);
    end
    key_tunnel[2][2] = 6'(queued[3]);
    write_entries(0);
    for (int counter = 0; counter < 2; counter++) begin
      kind = counter != 0 ? "counter" : "template";
      for (int offset = QUEUED_FIRST; offset <= QUEUED_LAST; offset++)
        cut_queued_writes(queued[0], queued[1], offset, 1'(counter), queued);
      $display("cycle %0d: tunnel %0d template and tunnel %0d %s writes cut by scan_en, %0d frames checked, %0d mismatches",
               edges, queued[0], queued[1], kind, frames_checked, mismatches);
    end

    // Final checks
    if (frames_checked != (3 + 2 * CUT_LAPS * CUT_OFFSETS + 2 * (QUEUED_LAST - QUEUED_FIRST + 1)) * PIPES * KEYS)
      fail_now($sformatf("%0d frames checked", frames_checked));
    if (mismatches != 0) fail_now($sformatf("%0d mismatches", mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
