// Report input queue

module cjt_report_queue (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            scan_enable,

  input  logic            report_valid,
  output logic            report_ready,
  input  logic [63:0]     report_data,
  input  logic            report_first,
  input  logic            report_last,

  input  logic            cfg_valid,
  input  logic            cfg_enable,
  input  logic [1:0]      cfg_num_trp_m1,
  input  logic [4:0]      cfg_num_subbands,
  input  logic [5:0]      cfg_n3,

  output logic [1:0][1:0] copy_num_trp_m1,
  output logic [1:0][4:0] copy_num_subbands,
  output logic [1:0][5:0] copy_n3,

  output logic            parse_valid,
  output logic            parse_slot,
  output logic [6:0]      parse_last_word,
  input  logic            parse_take,

  input  logic            parser_read_enable,
  input  logic            parser_read_slot,
  input  logic [6:0]      parser_read_addr,
  input  logic            loader_read_enable,
  input  logic            loader_read_slot,
  input  logic [6:0]      loader_read_addr,
  output logic [63:0]     queue_read_data0,
  output logic [63:0]     queue_read_data1,

  input  logic            store_write_enable,
  input  logic            store_write_slot,
  input  logic [6:0]      store_write_addr,
  input  logic [63:0]     store_write_data,

  input  logic            drop_valid,
  input  logic            drop_slot,
  input  logic            report_done,
  input  logic            report_done_slot,

  output logic            ev_malformed,
  output logic            ev_discard,
  output logic            core_busy
);

  logic        receiving;
  logic        receive_slot;
  logic [1:0]  busy;
  logic        ready_register;
  logic        accept;
  logic        start;
  logic        start_slot;
  logic        receiving_next;
  logic [1:0]  busy_next;
  logic [1:0]  release_slot;
  logic        enable_ok;
  logic        can_start_next;

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_slot;
  logic        word_discard;
  logic        word_interrupt;
  logic [63:0] word_data;

  logic [7:0]  word_count;
  logic        overflow;
  logic        word_stored;
  logic        overflow_final;
  logic        complete;
  logic        overflow_drop;
  logic        framing_drop;

  logic [1:0]  pending;
  logic        older_slot;
  logic [1:0][6:0] last_word;

  logic [1:0]  input_write;
  logic [1:0]  queue_write_enable;
  logic [1:0][6:0]  queue_write_addr;
  logic [1:0][63:0] queue_write_data;
  logic [1:0]  queue_read_enable;
  logic [1:0][6:0]  queue_read_addr;
  logic [1:0][63:0] queue_read_data;
  logic [6:0]  input_write_addr;

  logic [2:0]  malformed_pending;
  logic        malformed_source;

  // Mask ready with the reset. The register still holds its old value in the first cycle of a reset.
  assign report_ready = ready_register && !core_rst;

  // Track framing at the port
  assign accept = report_valid && report_ready;
  assign start = accept && report_first;
  assign start_slot = receiving ? receive_slot : busy[0];
  assign enable_ok = cfg_valid && cfg_enable;

  assign release_slot[0] = (drop_valid && !drop_slot) || (report_done && !report_done_slot) ||
                           (overflow_drop && !word_slot);
  assign release_slot[1] = (drop_valid && drop_slot) || (report_done && report_done_slot) ||
                           (overflow_drop && word_slot);

  always_comb begin
    receiving_next = receiving;
    if (accept)
      receiving_next = (receiving || report_first) && !report_last;
  end

  always_comb begin
    busy_next = busy & ~release_slot;
    if (start)
      busy_next[start_slot] = 1'b1;
  end

  // Allow a first word next cycle. Inside a report it takes over the interrupted report's queue.
  assign can_start_next = enable_ok && (receiving_next || !(&busy_next));

  // Register ready. A held word that may not start a report is taken a cycle later only if it has no
  // report_first, which halves the rate of discards and of words received while disabled.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_register <= 1'b0;
      receiving <= 1'b0;
      receive_slot <= 1'b0;
      busy <= 2'b00;
    end else begin
      ready_register <= can_start_next || (report_valid && !accept && !report_first);
      receiving <= receiving_next;
      busy <= busy_next;
      if (start)
        receive_slot <= start_slot;
    end
  end

  // Register the input word
  always_ff @(posedge clk) begin
    word_data <= report_data;
    word_first <= report_first;
    word_last <= report_last;
    word_slot <= start ? start_slot : receive_slot;
    word_discard <= !receiving && !report_first;
    word_interrupt <= receiving && report_first;
  end

  // Mark accepted words
  always_ff @(posedge clk) begin
    if (core_rst)
      word_valid <= 1'b0;
    else
      word_valid <= accept;
  end

  // Count words and check framing
  assign word_stored = word_valid && !word_discard && (word_first || word_count[7] == 1'b0);
  assign overflow_final = !word_first && (overflow || word_count[7]);
  assign complete = word_valid && !word_discard && word_last;
  assign overflow_drop = complete && overflow_final;

  // Count an interrupted report as malformed but keep its queue busy for the new report
  assign framing_drop = overflow_drop || (word_valid && word_interrupt);
  assign input_write_addr = word_first ? 7'd0 : word_count[6:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_count <= 8'd0;
      overflow <= 1'b0;
    end else if (word_valid && !word_discard) begin
      if (word_first) begin
        word_count <= 8'd1;
        overflow <= 1'b0;
      end else if (word_count[7]) begin
        overflow <= 1'b1;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // Copy the configuration at the first word
  always_ff @(posedge clk) begin
    if (word_valid && word_first) begin
      copy_num_trp_m1[word_slot] <= cfg_num_trp_m1;
      copy_num_subbands[word_slot] <= cfg_num_subbands;
      copy_n3[word_slot] <= cfg_n3;
    end
  end

  // Offer complete reports in arrival order
  always_ff @(posedge clk) begin
    if (complete && !overflow_final)
      last_word[word_slot] <= word_first ? 7'd0 : word_count[6:0];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending <= 2'b00;
      older_slot <= 1'b0;
    end else begin
      if (parse_take)
        pending[parse_slot] <= 1'b0;
      if (complete && !overflow_final) begin
        pending[word_slot] <= 1'b1;
        older_slot <= pending[!word_slot] ? !word_slot : word_slot;
      end
    end
  end

  assign parse_valid = |pending;
  assign parse_slot = (&pending) ? older_slot : pending[1];
  assign parse_last_word = last_word[parse_slot];

  // Select queue write ports
  assign input_write[0] = word_stored && !word_slot;
  assign input_write[1] = word_stored && word_slot;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      queue_write_enable[q] = input_write[q] || (store_write_enable && store_write_slot == q[0]);
      queue_write_addr[q] = input_write[q] ? input_write_addr : store_write_addr;
      queue_write_data[q] = input_write[q] ? word_data : store_write_data;
    end
  end

  // Select queue read ports
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      queue_read_enable[q] = (parser_read_enable && parser_read_slot == q[0]) ||
                             (loader_read_enable && loader_read_slot == q[0]);
      queue_read_addr[q] = (parser_read_enable && parser_read_slot == q[0]) ? parser_read_addr : loader_read_addr;
    end
  end

  // Instantiate the queues
  for (genvar q = 0; q < 2; q++) begin : g_queue
    cjt_regfile_128x64 u_queue (
      .clk          (clk),
      .scan_enable  (scan_enable),
      .write_enable (queue_write_enable[q]),
      .write_addr   (queue_write_addr[q]),
      .write_data   (queue_write_data[q]),
      .write_mask   ({64{1'b1}}),
      .read_enable  (queue_read_enable[q]),
      .read_addr    (queue_read_addr[q]),
      .read_data    (queue_read_data[q])
    );
  end

  assign queue_read_data0 = queue_read_data[0];
  assign queue_read_data1 = queue_read_data[1];

  // Merge framing and parser drops
  assign malformed_source = framing_drop || drop_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      malformed_pending <= 3'd0;
      ev_malformed <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      malformed_pending <= malformed_pending + {2'b00, framing_drop && drop_valid}
                           - {2'b00, !malformed_source && malformed_pending != 3'd0};
      ev_malformed <= malformed_source || malformed_pending != 3'd0;
      ev_discard <= word_valid && word_discard;
    end
  end

  assign core_busy = |busy;

endmodule
