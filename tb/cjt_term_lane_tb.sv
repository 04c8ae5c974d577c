// Term lane sine and cosine testbench

`timescale 1ns / 1ps

module cjt_term_lane_tb;

  localparam int PHASES = 4096;
  localparam int MAX_LATENCY = 24;

  logic clk;
  logic core_rst;
  logic scan_enable;
  logic load_start;
  logic load_valid;
  logic [2:0] load_pair;
  logic [22:0] load_coef0;
  logic [22:0] load_coef1;
  logic bc_valid;
  logic bc_pass;
  logic bc_swap;
  logic [1:0] bc_n1;
  logic [1:0] bc_n2;
  logic [47:0] bc_phase;
  logic [17:0] term_i;
  logic [17:0] term_q;
  logic term_i_negative;
  logic term_q_negative;
  logic signed [18:0] value_i;
  logic signed [18:0] value_q;
  logic signed [18:0] sampled_i;
  logic signed [18:0] sampled_q;

  cjt_term_lane dut (
    .clk(clk),
    .core_rst(core_rst),
    .scan_enable(scan_enable),
    .load_start(load_start),
    .load_valid(load_valid),
    .load_pair(load_pair),
    .load_coef0(load_coef0),
    .load_coef1(load_coef1),
    .bc_valid(bc_valid),
    .bc_pass(bc_pass),
    .bc_swap(bc_swap),
    .bc_n1(bc_n1),
    .bc_n2(bc_n2),
    .bc_phase(bc_phase),
    .term_i(term_i),
    .term_q(term_q),
    .term_i_negative(term_i_negative),
    .term_q_negative(term_q_negative)
  );

  // A negative term leaves the lane in ones' complement, and its negative bit adds the missing 1
  assign value_i = $signed({term_i[17], term_i}) + $signed({18'b0, term_i_negative});
  assign value_q = $signed({term_q[17], term_q}) + $signed({18'b0, term_q_negative});

  // Sample the terms late in each cycle, so that no edge depends on the order of processes at that edge
  always @(negedge clk) begin
    #0.4;
    sampled_i = value_i;
    sampled_q = value_q;
  end

  logic [23:0] sincos [PHASES];
  int error_count;
  int latency;
  bit checking;
  longint cycle;

  // Expected terms of each issued port, by issue cycle
  bit expect_valid [longint];
  logic signed [17:0] expect_i [longint];
  logic signed [17:0] expect_q [longint];
  int expect_theta [longint];

  initial begin
    clk = 0;
    forever #0.5 clk = !clk;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [22:0] coefficient(logic [7:0] amp, logic [3:0] code, logic [3:0] l, logic [3:0] m,
                                              logic [1:0] f);
    return {1'b1, amp, code, l, m, f};
  endfunction

  task automatic note_error(string message);
    error_count++;
    $display("ERROR: term lane at %0d ns: %s", $time, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Load one coefficient into lane 0's shadow
  task automatic load(logic [22:0] coef);
    @(negedge clk);
    load_start = 1;
    @(negedge clk);
    load_start = 0;
    load_valid = 1;
    load_pair = 3'd0;
    load_coef0 = coef;
    load_coef1 = '0;
    @(negedge clk);
    load_valid = 0;
    load_coef0 = '0;
  endtask

  // Issue one port and record its expected term
  task automatic issue(bit swap, logic [1:0] n1, logic [1:0] n2, logic [47:0] phase, int amp, int theta);
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    @(negedge clk);
    bc_valid = 1;
    bc_pass = 0;
    bc_swap = swap;
    bc_n1 = n1;
    bc_n2 = n2;
    bc_phase = phase;
    cosine = sincos[theta][23:12];
    sine = sincos[theta][11:0];
    expect_valid[cycle + 1] = 1;
    expect_i[cycle + 1] = 18'(amp * cosine);
    expect_q[cycle + 1] = 18'(amp * sine);
    expect_theta[cycle + 1] = theta;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      bc_valid = 0;
      bc_swap = 0;
      bc_phase = $urandom();
      bc_n1 = 2'($urandom());
      bc_n2 = 2'($urandom());
    end
  endtask

  // Compare the output of every cycle against the port issued a latency earlier
  initial cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      longint source;
      source = cycle - longint'(latency);
      if (expect_valid.exists(source)) begin
        if (sampled_i !== 19'(expect_i[source]) || sampled_q !== 19'(expect_q[source]))
          note_error($sformatf("phase %0d: term (%0d, %0d), expected (%0d, %0d)", expect_theta[source],
                               sampled_i, sampled_q, expect_i[source], expect_q[source]));
        expect_valid.delete(source);
      end else if (sampled_i !== 0 || sampled_q !== 0) begin
        note_error($sformatf("term (%0d, %0d) with no valid port", sampled_i, sampled_q));
      end
    end
  end

  // Sweep every phase sum, with the phase taken from slot f of the basis word
  task automatic sweep(int amp, logic [3:0] code, logic [3:0] l, logic [3:0] m, logic [1:0] f, bit bubbles);
    int spatial;
    int basis;
    int theta;
    logic [47:0] phase;
    for (int step = 0; step < PHASES; step++) begin
      logic [1:0] n1;
      logic [1:0] n2;
      n1 = 2'(step);
      n2 = 2'(step >> 2);
      spatial = 256 * ((int'(n1) * int'(l) + int'(n2) * int'(m)) % 16);
      theta = step;
      basis = (theta - spatial - 256 * int'(code) + 2 * PHASES) % PHASES;
      phase = {$urandom(), $urandom()};
      phase[12 * f +: 12] = 12'(basis);
      issue(0, n1, n2, phase, amp, theta);
      if (bubbles && $urandom_range(9, 0) == 0) idle($urandom_range(3, 1));
    end
    idle(MAX_LATENCY);
  endtask

  initial begin
    error_count = 0;
    latency = 0;
    checking = 0;
    scan_enable = 0;
    load_start = 0;
    load_valid = 0;
    load_pair = '0;
    load_coef0 = '0;
    load_coef1 = '0;
    bc_valid = 0;
    bc_pass = 0;
    bc_swap = 0;
    bc_n1 = '0;
    bc_n2 = '0;
    bc_phase = '0;
    $readmemh("tests/cases/term_lane_sincos.hex", sincos);

    // Reset
    core_rst = 1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    core_rst = 0;
    idle(4);

    // Find the latency from one swap-marked port at phase 0 with amplitude 1
    load(coefficient(8'd1, 4'd0, 4'd0, 4'd0, 2'd0));
    @(negedge clk);
    bc_valid = 1;
    bc_pass = 0;
    bc_swap = 1;
    bc_n1 = 0;
    bc_n2 = 0;
    bc_phase = '0;
    @(negedge clk);
    bc_valid = 0;
    bc_swap = 0;
    for (int wait_cycles = 1; wait_cycles <= MAX_LATENCY; wait_cycles++) begin
      @(posedge clk);
      if (sampled_i !== 0 || sampled_q !== 0) begin
        latency = wait_cycles;
        break;
      end
    end
    if (latency == 0) begin
      $display("ERROR: term lane: no output within %0d cycles", MAX_LATENCY);
      $display("BENCH FAIL");
      $finish;
    end
    if (sampled_i != 511 || sampled_q != 0)
      note_error($sformatf("phase 0: term (%0d, %0d), expected (511, 0)", sampled_i, sampled_q));
    $display("term lane: latency %0d cycles from the broadcast port to the term", latency);
    idle(MAX_LATENCY);
    checking = 1;

    // Amplitude 1 gives the table itself
    $display("term lane: amplitude 1, basis slot 0, all 4096 phases");
    sweep(1, 4'd0, 4'd0, 4'd0, 2'd0, 0);

    // Full amplitude with spatial, coefficient and basis phases combined
    $display("term lane: amplitude 255, beam (3, 5), code 7, basis slot 3, all 4096 phases with bubbles");
    load(coefficient(8'd255, 4'd7, 4'd3, 4'd5, 2'd3));
    idle(2);
    issue(1, 2'd0, 2'd0, 48'(12'd0 - 12'd1792) << 36, 255, 0);
    sweep(255, 4'd7, 4'd3, 4'd5, 2'd3, 1);

    $display("term lane: amplitude 128, beam (15, 9), code 13, basis slot 1, all 4096 phases");
    load(coefficient(8'd128, 4'd13, 4'd15, 4'd9, 2'd1));
    idle(2);
    issue(1, 2'd0, 2'd0, 48'(12'd0 - 12'd3328) << 12, 128, 0);
    sweep(128, 4'd13, 4'd15, 4'd9, 2'd1, 0);

    if (expect_valid.num() != 0) note_error($sformatf("%0d ports never compared", expect_valid.num()));
    $display("term lane: %0d errors", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
