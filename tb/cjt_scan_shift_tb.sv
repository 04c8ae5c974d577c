// Scan shift bench

`timescale 1ns / 1ps

module cjt_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int MISMATCH_PRINTS = 5;

  // Ports
  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic report_valid;
  logic report_ready;
  logic [63:0] report_data;
  logic report_first;
  logic report_last;
  logic precoder_valid;
  logic precoder_ready;
  logic [63:0] precoder_data;
  logic precoder_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_enable;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The netlist may name its ports bit by bit, so the connections are generated from its port list.
  cjt_reconstructor dut (
`include "cjt_scan_ports.svh"
  );

  // Chain description
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int longest;

  // Results
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;
  string sense;

  // Pattern generator state
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Run both shift clocks in phase at 10 ns
  initial begin
    clk = 1'b0;
    apb_pclk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
      apb_pclk = ~apb_pclk;
    end
  end

  // Change the functional inputs every cycle, since shifting must not depend on them
  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    apb_presetn = 1'($urandom);
    report_valid = 1'($urandom);
    report_data = {$urandom, $urandom};
    report_first = 1'($urandom);
    report_last = 1'($urandom);
    precoder_ready = 1'($urandom);
    apb_psel = 1'($urandom);
    apb_penable = 1'($urandom);
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
    apb_pprot = 3'($urandom);
  endtask

  // Read the chains from the command line
  task automatic read_chains();
    string key;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $display("scan: no +length%0d given", chain);
        failures++;
      end
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, invert[chain])) begin
        $display("scan: no +invert%0d given", chain);
        failures++;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    // Fill every chain twice over, so that each one is loaded completely and then unloaded
    cycles = 2 * longest + 64;
  endtask

  initial begin
    failures = 0;
    read_chains();
    scan_enable = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    scramble_inputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state[chain] = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Compare each output with the input from one chain length earlier, then apply the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (mismatches[chain] < MISMATCH_PRINTS)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                pattern[chain][cycle - length[chain]] ^ invert[chain]);
            mismatches[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      scramble_inputs();
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      sense = invert[chain] ? "inverting" : "not inverting";
      $display("scan: chain %0d: %0d flip-flops, %s, %0d bits compared, %0d mismatches", chain, length[chain], sense,
        compared[chain], mismatches[chain]);
      if (length[chain] <= 0 || mismatches[chain] != 0 || compared[chain] < length[chain])
        failures++;
    end
    if (failures == 0)
      $display("scan: PASS");
    else
      $display("scan: FAIL");
    $finish;
  end

endmodule
