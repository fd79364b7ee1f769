// Configuration decoder

module lac_config #(
  parameter int NUM_TUNNELS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       config_valid,
  input  logic [3:0]       config_last,
  input  logic [3:0][95:0] config_data,
  input  logic [3:0]       template_read,
  input  logic [3:0]       response_busy,
  output logic             counter_write_valid,
  output logic [5:0]       counter_write_tunnel,
  output logic [15:0]      counter_write_value,
  output logic [3:0]       template_write,
  output logic [5:0]       template_write_address,
  output logic [255:0]     template_write_data,
  output logic [3:0]       session_write,
  output logic [9:0]       session_write_index,
  output logic [127:0]     session_write_entry
);

  logic [3:0]        held;
  logic [3:0][287:0] held_command;
  logic [3:0]        take;

  // Fill one holding register per pipe
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    logic [1:0] word_index;
    logic       capturing;
    logic       accept;

    // A command that starts while the previous one is held is dropped whole
    assign accept = (word_index == 2'd0) ? !held[p] : capturing;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_index <= 2'd0;
        capturing <= 1'b0;
      end else if (config_valid[p]) begin
        if (config_last[p]) begin
          word_index <= 2'd0;
          capturing <= 1'b0;
        end else begin
          word_index <= word_index + 2'd1;
          capturing <= accept;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[p] <= 1'b0;
      end else if (take[p]) begin
        held[p] <= 1'b0;
      end else if (config_valid[p] && config_last[p] && capturing && word_index == 2'd2) begin
        held[p] <= 1'b1;
      end
    end

    // Load each word through its own clock gate
    for (genvar w = 0; w < 3; w++) begin : g_word
      logic        word_enable;
      logic        word_clk;
      logic [95:0] word;

      assign word_enable = config_valid[p] && accept && word_index == 2'(w);

      lac_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= config_data[p];
      end
    end

    assign held_command[p] = {g_word[0].word, g_word[1].word, g_word[2].word};
  end

  // Choose the next held command in turn
  logic [1:0] pointer;
  logic       taken_last;
  logic [1:0] chosen;
  logic       found;

  always_comb begin
    found = 1'b0;
    chosen = pointer;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found && held[2'(pointer + 2'(offset))]) begin
        found = 1'b1;
        chosen = 2'(pointer + 2'(offset));
      end
    end
  end

  always_comb begin
    take = 4'd0;
    if (found && !taken_last) begin
      take[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      taken_last <= 1'b0;
    end else begin
      taken_last <= |take;
      if (|take) begin
        pointer <= chosen + 2'd1;
      end
    end
  end

  // Decode the chosen command
  logic [287:0] command;
  logic [7:0]   opcode;
  logic [7:0]   target_pipe;
  logic [15:0]  index;
  logic [5:0]   entry_tunnel;
  logic         template_command;
  logic         counter_command;
  logic         session_command;

  always_comb begin
    command = 288'd0;
    for (int p = 0; p < 4; p++) begin
      command = command | ({288{take[p]}} & held_command[p]);
    end
  end

  assign opcode = command[287:280];
  assign target_pipe = command[279:272];
  assign index = command[271:256];
  assign entry_tunnel = command[245:240];

  assign template_command = opcode == 8'h01 && 32'(index) < NUM_TUNNELS;
  assign counter_command = opcode == 8'h02 && 32'(index) < NUM_TUNNELS;
  assign session_command = opcode == 8'h03 && target_pipe < 8'd4 && 32'(entry_tunnel) < NUM_TUNNELS;

  // Hold the command being carried out
  logic [255:0] command_data;
  logic [9:0]   command_index;
  logic [1:0]   command_pipe;
  logic         command_counter;
  logic         session_pending;
  logic         data_clk;

  lac_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (|take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= command[255:0];
    command_index <= index[9:0];
    command_pipe <= target_pipe[1:0];
    command_counter <= counter_command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_pending <= 1'b0;
    end else if (|take) begin
      session_pending <= session_command;
    end else begin
      session_pending <= session_pending && !(|session_write);
    end
  end

  // Send the session entry when the pipe's link is free
  always_comb begin
    session_write = 4'd0;
    session_write[command_pipe] = session_pending && !response_busy[command_pipe];
  end

  assign session_write_index = command_index;
  assign session_write_entry = command_data[255:128];

  // Delay template and counter writes by seven cycles
  // A session entry reaches the lookup of frames up to seven cycles later than
  // an undelayed template or counter write taken in the same cycle would reach
  // their template and Ns reads. The delay puts every template and counter
  // write after the entry writes taken before it, so the commands of one pipe
  // take effect in the order of its frames.
  localparam int DELAY = 7;
  localparam int SLOTS = 4;

  logic             delayed_pop;
  logic [DELAY:1]   delay_valid;
  logic [1:0]       push_slot;
  logic [1:0]       pop_slot;
  logic [SLOTS-1:0] slot_counter;
  logic [5:0]       slot_tunnel [SLOTS];
  logic [255:0]     slot_data [SLOTS];

  assign delayed_pop = delay_valid[DELAY];

  // Drop the writes in flight on a reset or a shift, before any copy is written
  always_ff @(posedge clk) begin
    if (!rst_n || scan_en) begin
      delay_valid <= '0;
      push_slot <= 2'd0;
      pop_slot <= 2'd0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], |take && (template_command || counter_command)};
      if (delay_valid[1]) begin
        push_slot <= push_slot + 2'd1;
      end
      if (delayed_pop) begin
        pop_slot <= pop_slot + 2'd1;
      end
    end
  end

  // Copy the command register into a slot in the cycle after the take, to keep
  // the slots' load off the arbitration path
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic         counter;
    logic [5:0]   tunnel;
    logic [255:0] data;

    lac_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (delay_valid[1] && push_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      counter <= command_counter;
      tunnel <= command_index[5:0];
      data <= command_data;
    end

    assign slot_counter[s] = counter;
    assign slot_tunnel[s] = tunnel;
    assign slot_data[s] = data;
  end

  // Move the oldest write to the write register
  // One data register feeds all four template copies, so the hold buffers that
  // the SRAM inputs need are placed once, ahead of the fan-out. It loads through
  // an enable rather than a clock gate, because scan_en opens every clock gate
  // and a copy written later still needs the word.
  logic [255:0] write_data;
  logic [5:0]   write_tunnel;
  logic         template_start;
  logic         counter_start;
  logic         template_first;
  logic [3:0]   template_rest;

  always_ff @(posedge clk) begin
    if (delayed_pop) begin
      write_data <= slot_data[pop_slot];
      write_tunnel <= slot_tunnel[pop_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_start <= 1'b0;
      counter_start <= 1'b0;
    end else begin
      template_start <= delayed_pop && !slot_counter[pop_slot] && !scan_en;
      counter_start <= delayed_pop && slot_counter[pop_slot] && !scan_en;
    end
  end

  // Write the counter in the first cycle
  assign counter_write_valid = counter_start && !scan_en;
  assign counter_write_tunnel = write_tunnel;
  assign counter_write_value = write_data[255:240];

  // Write each template copy unless its pipe reads it this cycle
  // A copy whose pipe reads in the first cycle is written in a later one. Those
  // copies have no reset, so that a reset after the first cycle never leaves the
  // copies different, and they wait while scan_en blocks the wrappers. A reset
  // or scan_en in the first cycle writes no copy.
  assign template_first = template_start && rst_n && !scan_en;

  always_ff @(posedge clk) begin
    template_rest <= ({4{template_first}} & template_read) | (template_rest & ({4{scan_en}} | template_read));
  end

  assign template_write = ({4{template_first}} | template_rest) & ~template_read & ~{4{scan_en}};
  assign template_write_address = write_tunnel;
  assign template_write_data = write_data;

endmodule
