`timescale 1ns/1ps

module yapok_mscg_tb;

  import mscg_pkg::*;
  import mscg_model_pkg::*;
  import yapok_mscg_tb_pkg::*;

  // bench limits
  localparam int RESET_CYCLES = 16;
  localparam int RECURSION_LIMIT = 60;
  localparam int WINDOW_OFFSET = 128;
  localparam int WINDOW_CYCLES = 4000;
  localparam int WINDOW_MIN_LENGTH = 4200;
  localparam int STREAM_SKEW_LIMIT = 90;
  localparam int IN_FLIGHT_LIMIT = 400;
  localparam int CHUNK_MARGIN = 16;
  localparam int READY_CLOSED_EDGE = 3;
  localparam int LAST_LOAD_EDGE = 3;
  localparam int CLEAR_MIN_EDGES = 9;
  localparam int CLEAR_MIN_EDGES_SCAN = 7;
  localparam int WAITING_CHUNK = 140;
  localparam int WAITING_ELEMENTS = 13;
  localparam int CLOSED_CHUNK = 40;
  localparam int MEMORY_WORDS = 8192;
  localparam int CANCEL_VECTORS = 16;
  localparam int GRAY_OFFSETS = 24;

  // arrays of queues are sized to a power of two, because Verilator 5.046 mixes up
  // the queues of such an array with 12 entries when they are indexed in a loop
  localparam int QUEUE_SLOTS = 16;
  localparam real FAB_HIGH_NS = 0.455;
  localparam real FAB_LOW_NS = 0.454;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_DRAIN = 1;
  localparam int MODE_DEAD = 2;

  localparam int TAG_NONE = -1;

  typedef struct packed {
    logic [63:0] pair;
    logic last;
    logic discard;
    logic chained;
    logic gated;
    logic error_mark;
    int sweep;
    int element;
    int need_out;
  } inbound_entry_t;

  // ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [31:0] ingress_data = '0;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [31:0] status_data;
  logic status_valid;
  logic status_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [64*NUM_SHIFTS-1:0] fab_in_tdata = '0;
  logic [NUM_SHIFTS-1:0] fab_in_tvalid = '0;
  logic [NUM_SHIFTS-1:0] fab_in_tlast = '0;
  logic [NUM_SHIFTS-1:0] fab_in_tready;
  logic [64*NUM_SHIFTS-1:0] fab_out_tdata;
  logic [NUM_SHIFTS-1:0] fab_out_tvalid;
  logic [NUM_SHIFTS-1:0] fab_out_tlast;
  logic [NUM_SHIFTS-1:0] fab_out_tready = '0;

  yapok_mscg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ingress_data   (ingress_data),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .status_data    (status_data),
    .status_valid   (status_valid),
    .status_ready   (status_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_in_tdata   (fab_in_tdata),
    .fab_in_tvalid  (fab_in_tvalid),
    .fab_in_tlast   (fab_in_tlast),
    .fab_in_tready  (fab_in_tready),
    .fab_out_tdata  (fab_out_tdata),
    .fab_out_tvalid (fab_out_tvalid),
    .fab_out_tlast  (fab_out_tlast),
    .fab_out_tready (fab_out_tready)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.0;
  int watchdog_cycles = 100000;
  int error_count = 0;
  bit finished = 1'b0;

  // cycle counters
  int core_cycle = 0;
  int fab_cycle = 0;

  // reset tracking
  bit core_reset_seen = 1'b0;
  bit fab_reset_seen = 1'b0;
  bit checks_on = 1'b0;
  bit core_low_previous = 1'b1;
  bit fab_low_previous = 1'b1;
  int core_fall_edges = 0;
  int core_release_edges = 0;
  bit fall_report = 1'b0;

  // scan controls
  bit test_mode_reset = 1'b0;

  // ingress driver
  logic [31:0] ingress_words[$];
  int ingress_tags[$];
  int ingress_tag = TAG_NONE;
  bit ingress_took = 1'b0;
  int ingress_gap_percent = 0;
  bit ingress_pause = 1'b0;

  // packet parser
  bit parse_active = 1'b0;
  logic [3:0] parse_type;
  int parse_shift;
  int parse_length;
  int parse_tag;
  logic [31:0] parse_words[$];
  int last_word_cycle = -10;
  int headers_accepted = 0;
  int elements_accepted = 0;
  int last_element_cycle = 0;

  // model
  shift_state_t model_state[NUM_SHIFTS];
  int model_chunk = 1;
  int fab_chunk_length = 1;
  int chunk_cycle = -1000;

  // sweeps
  shift_state_t sweep_state[longint];
  logic [31:0] residual_value[longint];
  int sweep_header_cycle[int];
  int sweep_length[int];
  int sweep_received[int];
  int sweep_remaining[int];
  int current_sweep = -1;
  int next_sweep_id = 0;
  bit purge_sweeps = 1'b0;

  // sticky status flags as expected
  bit length_error_flag = 1'b0;
  bit bad_packet_flag = 1'b0;
  bit tlast_error_flag[NUM_SHIFTS];
  bit aborted_flag = 1'b0;

  // status scoreboard
  logic [31:0] status_expect[$];
  logic [31:0] status_mask[$];
  int status_index[$];
  int status_rounds = 0;
  bit status_hold = 1'b0;
  int status_ready_percent = 100;
  logic status_valid_previous = 1'b0;
  logic status_ready_previous = 1'b0;
  logic [31:0] status_data_previous = '0;
  logic ingress_valid_previous = 1'b0;
  logic ingress_ready_previous = 1'b0;
  logic [31:0] ingress_data_previous = '0;
  bit ready_low_expected = 1'b0;

  // recursion timing
  bit recursion_pending = 1'b0;
  bit recursion_late = 1'b0;
  int recursion_start = 0;
  int recursion_max = -1;
  int scalars_sent = 0;

  // throughput window
  bit window_armed = 1'b0;
  int window_start = 0;
  int window_count = 0;
  int window_sweep = -1;
  real window_minimum = 2.0;
  int windows_measured = 0;

  // fabric inbound
  inbound_entry_t inbound_pending[QUEUE_SLOTS][$];
  inbound_entry_t inbound_sent[QUEUE_SLOTS][$];
  logic [31:0] directed_residual[$];
  logic [63:0] directed_pair[QUEUE_SLOTS][$];
  bit inbound_took[NUM_SHIFTS];
  bit inbound_packet_open[NUM_SHIFTS];
  int inbound_accepted[NUM_SHIFTS];
  int inbound_hold_until[NUM_SHIFTS];
  int inbound_period[NUM_SHIFTS];
  int inbound_last_present[NUM_SHIFTS];
  int inbound_gap_percent = 0;
  int inbound_lead = 0;
  bit inbound_block_new = 1'b0;
  bit inbound_closed[NUM_SHIFTS];
  bit inbound_clearing[NUM_SHIFTS];
  int ready_fall_edge[NUM_SHIFTS];
  bit resets_low_previous = 1'b1;
  logic [NUM_SHIFTS-1:0] reopen_waiting = '0;
  int reopen_edges = 0;
  int reopen_count = 0;
  int reopen_first = 1000000;
  int reopen_last = 0;
  logic [NUM_SHIFTS-1:0] fab_in_tvalid_previous = '0;
  logic [NUM_SHIFTS-1:0] fab_in_tready_previous = '0;
  logic [NUM_SHIFTS-1:0] fab_in_tlast_previous = '0;
  logic [64*NUM_SHIFTS-1:0] fab_in_tdata_previous = '0;

  // sweep planning, shared by all shifts
  int plan_index = 0;
  int plan_previous_base = 0;
  int plan_previous_length = 0;
  bit plan_previous_valid = 1'b0;
  int plan_chunk = 1;
  int plan_count[NUM_SHIFTS];
  int plan_length[NUM_SHIFTS];

  // sigma, alpha_k and c2 of the cancelling recursions
  logic [31:0] cancel_vectors[3*CANCEL_VECTORS];

  // fabric memory of each shift's (x, p) vector
  logic [63:0] fabric_memory[NUM_SHIFTS][MEMORY_WORDS];

  // fabric outbound
  int out_mode[NUM_SHIFTS];
  int out_count[NUM_SHIFTS];
  int out_length[NUM_SHIFTS];
  int out_total[NUM_SHIFTS];
  bit out_low[NUM_SHIFTS];
  int out_low_until[NUM_SHIFTS];
  int out_ready_percent[NUM_SHIFTS];
  int out_loads[NUM_SHIFTS];
  int out_last_load[NUM_SHIFTS];
  bit out_core_reset[NUM_SHIFTS];
  int void_words = 0;
  int core_falls = 0;
  int latest_load_edge = 0;
  int most_loads = 0;
  int latest_ready_fall = 0;
  int earliest_reopen = 1000000;
  int element_waits = 0;
  int inbound_waits = 0;
  int outputs_checked = 0;
  logic [NUM_SHIFTS-1:0] fab_out_tvalid_previous = '0;
  logic [NUM_SHIFTS-1:0] fab_out_tready_previous = '0;
  logic [NUM_SHIFTS-1:0] fab_out_tlast_previous = '0;
  logic [64*NUM_SHIFTS-1:0] fab_out_tdata_previous = '0;

  // error reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR run %s, time %0t, core cycle %0d, fab cycle %0d: %s", test_name, $time, core_cycle, fab_cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (scalars_sent > 0) begin
      $display("FIGURE recursion_cycles %0d", recursion_max);
      if (recursion_max > RECURSION_LIMIT) begin
        fail($sformatf("recursion_cycles %0d is above %0d", recursion_max, RECURSION_LIMIT));
      end
    end
    if (test_name == "workload") begin
      if (windows_measured == 0) begin
        fail("no throughput window was measured");
        $display("FIGURE elements_per_cycle 0.0000");
      end else begin
        $display("FIGURE elements_per_cycle %.4f", window_minimum);
        if (window_minimum < 1.0) begin
          fail($sformatf("elements_per_cycle %.4f is below 1.0", window_minimum));
        end
      end
    end
    $display("run %s: %0d output words checked, %0d status rounds, %0d void words, %0d core cycles", test_name, outputs_checked, status_rounds, void_words, core_cycle);
    $display("run %s: residual words waited %0d cycles for ingress_ready, inbound pairs waited %0d fab cycles for fab_in_tready", test_name, element_waits, inbound_waits);
    if (core_falls > 0) begin
      $display("run %s: %0d core resets alone, at most %0d new data words per port after the fall, the last on fab_clk edge %0d, fab_in_tready fell by edge %0d, reopened on edge %0d after the release at the earliest",
               test_name, core_falls, most_loads, latest_load_edge, latest_ready_fall, earliest_reopen);
    end
    if (reopen_count > 0) begin
      $display("run %s: the inbound ports reopened together after %0d resets, on fab_clk edge %0d to %0d after the release",
               test_name, reopen_count, reopen_first, reopen_last);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  // clocks
  initial begin
    #0.37;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.123;
    forever begin
      #(FAB_HIGH_NS) fab_clk = 1'b1;
      #(FAB_LOW_NS) fab_clk = 1'b0;
    end
  end

  // ingress packets
  function automatic void push_word(input logic [31:0] word, input int tag);
    ingress_words.push_back(word);
    ingress_tags.push_back(tag);
  endfunction

  function automatic void send_shift(input int shift, input logic [31:0] sigma);
    push_word(header(PKT_SHIFT, shift, 1), TAG_NONE);
    push_word(sigma, TAG_NONE);
  endfunction

  function automatic void send_chunk(input int length);
    push_word(header(PKT_CHUNK, 0, 1), TAG_NONE);
    push_word(32'(length), TAG_NONE);
    plan_chunk = (length % 65536 == 0) ? 1 : length % 65536;
  endfunction

  function automatic void send_init(input int shift);
    push_word(header(PKT_INIT, shift, 0), TAG_NONE);
  endfunction

  function automatic void send_init6(input int shift, input logic [31:0] zeta, input logic [31:0] zeta_prev,
                                     input logic [31:0] alpha_prev, input logic [31:0] beta_prev,
                                     input logic [31:0] alpha_s, input logic [31:0] beta_s);
    push_word(header(PKT_INIT, shift, 6), TAG_NONE);
    push_word(zeta, TAG_NONE);
    push_word(zeta_prev, TAG_NONE);
    push_word(alpha_prev, TAG_NONE);
    push_word(beta_prev, TAG_NONE);
    push_word(alpha_s, TAG_NONE);
    push_word(beta_s, TAG_NONE);
  endfunction

  function automatic void send_scalars(input logic [31:0] alpha, input logic [31:0] beta);
    push_word(header(PKT_SCALARS, 0, 2), TAG_NONE);
    push_word(alpha, TAG_NONE);
    push_word(beta, TAG_NONE);
  endfunction

  function automatic void send_random_scalars();
    send_scalars(random_positive(123, 126), random_positive(122, 125));
  endfunction

  function automatic void send_freeze(input int shift);
    push_word(header(PKT_FREEZE, shift, 0), TAG_NONE);
  endfunction

  function automatic void send_raw(input logic [3:0] kind, input int shift, input int length);
    push_word(header(kind, shift, length), TAG_NONE);
    for (int i = 0; i < length; i++) begin
      push_word(random_value(), TAG_NONE);
    end
  endfunction

  function automatic void configure(input int chunk, input int shifts_to_set);
    for (int s = 0; s < shifts_to_set; s++) begin
      send_shift(s, random_positive(118, 129));
    end
    send_chunk(chunk);
  endfunction

  // sweep planning: one residual packet and every shift's inbound stream
  function automatic int queue_sweep(input int length, input bit chained, input bit gated,
                                     input bit special, input int flip_shift, input int flip_element);
    int id;
    inbound_entry_t entry;
    inbound_entry_t list[$];
    id = next_sweep_id;
    next_sweep_id++;
    push_word(header(PKT_RESIDUAL, 0, length), id);
    for (int e = 0; e < length; e++) begin
      if (e < directed_residual.size()) begin
        push_word(directed_residual[e], id);
      end else begin
        push_word(special && $urandom_range(3) == 0 ? special_value() : random_value(), id);
      end
    end
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      list.delete();
      for (int e = 0; e < length; e++) begin
        entry = '0;
        entry.sweep = id;
        entry.element = e;
        entry.gated = gated;
        entry.chained = chained && plan_previous_valid && e < plan_previous_length;
        if (entry.chained) begin
          entry.need_out = plan_previous_base + e + 1;
        end else begin
          entry.need_out = plan_index;
          if (e < directed_pair[s].size()) begin
            entry.pair = directed_pair[s][e];
          end else if (special && $urandom_range(3) == 0) begin
            entry.pair = {special_value(), special_value()};
          end else begin
            entry.pair = {random_value(), random_value()};
          end
        end
        if (plan_count[s] == 0) begin
          plan_length[s] = plan_chunk;
        end
        entry.last = plan_count[s] + 1 >= plan_length[s];
        plan_count[s] = entry.last ? 0 : plan_count[s] + 1;
        if (s == flip_shift && e == flip_element) begin
          entry.last = ~entry.last;
          entry.error_mark = 1'b1;
        end
        list.push_back(entry);
      end
      inbound_pending[s] = {inbound_pending[s], list};
    end
    plan_previous_base = plan_index;
    plan_previous_length = length;
    plan_previous_valid = 1'b1;
    plan_index += length;
    directed_residual.delete();
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      directed_pair[s].delete();
    end
    return id;
  endfunction

  function automatic int sweep(input int length, input bit chained);
    return queue_sweep(length, chained, 1'b1, 1'b0, -1, -1);
  endfunction

  function automatic void plan_restart();
    plan_index = 0;
    plan_previous_base = 0;
    plan_previous_length = 0;
    plan_previous_valid = 1'b0;
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      plan_count[s] = 0;
      plan_length[s] = 1;
    end
  endfunction

  // model of one accepted packet
  function automatic void status_round(input logic [31:0] alpha, input logic [31:0] beta);
    shift_state_t next;
    logic [7:0] flags;
    logic [31:0] mask;
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      next = model_recursion(model_state[s], alpha, beta);
      model_state[s] = next;
      flags = '0;
      flags[FLAG_FROZEN] = next.frozen;
      flags[FLAG_LENGTH_ERROR] = length_error_flag;
      flags[FLAG_TLAST_ERROR] = tlast_error_flag[s];
      flags[FLAG_ABORTED] = aborted_flag;
      flags[FLAG_BAD_PACKET] = bad_packet_flag;
      mask = 32'hFFFF_FFFF;
      status_expect.push_back({PKT_STATUS, 4'(s), 16'd0, flags});
      status_mask.push_back(mask);
      status_index.push_back(status_rounds * 100 + s * 2);
      status_expect.push_back(next.zeta);
      status_mask.push_back(32'hFFFF_FFFF);
      status_index.push_back(status_rounds * 100 + s * 2 + 1);
      tlast_error_flag[s] = 1'b0;
    end
    length_error_flag = 1'b0;
    bad_packet_flag = 1'b0;
    aborted_flag = 1'b0;
    status_rounds++;
    scalars_sent++;
    recursion_pending = 1'b1;
    recursion_late = 1'b0;
    recursion_start = core_cycle;
  endfunction

  function automatic void packet_complete();
    bit addressed_ok;
    addressed_ok = parse_shift < NUM_SHIFTS;
    case (parse_type)
      PKT_SHIFT: begin
        if (parse_length == 1 && addressed_ok) begin
          model_state[parse_shift].sigma = parse_words[0];
        end else begin
          bad_packet_flag = 1'b1;
        end
      end
      PKT_CHUNK: begin
        if (parse_length == 1) begin
          model_chunk = parse_words[0][15:0] == 16'd0 ? 1 : int'(parse_words[0][15:0]);
          chunk_cycle = core_cycle;
        end else begin
          bad_packet_flag = 1'b1;
        end
      end
      PKT_INIT: begin
        if (!addressed_ok || (parse_length != 0 && parse_length != 6)) begin
          bad_packet_flag = 1'b1;
        end else if (parse_length == 0) begin
          model_state[parse_shift] = shift_init(model_state[parse_shift]);
        end else begin
          model_state[parse_shift].zeta = parse_words[0];
          model_state[parse_shift].zeta_prev = parse_words[1];
          model_state[parse_shift].alpha_prev = parse_words[2];
          model_state[parse_shift].beta_prev = parse_words[3];
          model_state[parse_shift].alpha_s = parse_words[4];
          model_state[parse_shift].beta_s = parse_words[5];
          model_state[parse_shift].frozen = 1'b0;
        end
      end
      PKT_SCALARS: begin
        if (parse_length == 2) begin
          status_round(parse_words[0], parse_words[1]);
        end else begin
          bad_packet_flag = 1'b1;
        end
      end
      PKT_RESIDUAL: begin
      end
      PKT_FREEZE: begin
        if (addressed_ok) begin
          model_state[parse_shift].frozen = 1'b1;
        end else begin
          bad_packet_flag = 1'b1;
        end
      end
      default: begin
        bad_packet_flag = 1'b1;
      end
    endcase
  endfunction

  function automatic void forget_sweep(input int id);
    if (!sweep_length.exists(id)) begin
      return;
    end
    for (int e = 0; e < sweep_received[id]; e++) begin
      residual_value.delete(residual_key(id, e));
    end
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      sweep_state.delete(state_key(id, s));
    end
    sweep_length.delete(id);
    sweep_received.delete(id);
    sweep_remaining.delete(id);
    sweep_header_cycle.delete(id);
  endfunction

  function automatic void residual_header(input int length, input int tag);
    int id;
    id = tag;
    if (purge_sweeps) begin
      for (int old = 0; old < id; old++) begin
        forget_sweep(old);
      end
      purge_sweeps = 1'b0;
    end
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      sweep_state[state_key(id, s)] = model_state[s];
      if (out_mode[s] == MODE_DRAIN && out_count[s] != 0) begin
        fail($sformatf("shift %0d: the open outbound packet was not closed by a void word after the core reset (Interface, Resets)", s));
      end
      if (out_mode[s] != MODE_NORMAL) begin
        while (inbound_sent[s].size() > 0 && inbound_sent[s][0].sweep < id) begin
          void'(inbound_sent[s].pop_front());
        end
        out_count[s] = 0;
        out_mode[s] = MODE_NORMAL;
      end
      out_core_reset[s] = 1'b0;
    end
    sweep_header_cycle[id] = core_cycle;
    sweep_length[id] = length;
    sweep_received[id] = 0;
    sweep_remaining[id] = length * NUM_SHIFTS;
    current_sweep = id;
    fab_chunk_length = model_chunk;
    if (length != model_chunk) begin
      length_error_flag = 1'b1;
    end
    if (test_name == "workload" && length >= WINDOW_MIN_LENGTH) begin
      window_armed = 1'b1;
      window_start = core_cycle + WINDOW_OFFSET;
      window_count = 0;
      window_sweep = id;
    end
    if (length == 0) begin
      forget_sweep(id);
    end
  endfunction

  function automatic void residual_element(input logic [31:0] word);
    int id;
    id = parse_tag;
    if (!sweep_length.exists(id)) begin
      return;
    end
    residual_value[residual_key(id, sweep_received[id])] = word;
    sweep_received[id]++;
    if (window_armed && window_sweep == id && core_cycle >= window_start && core_cycle < window_start + WINDOW_CYCLES) begin
      window_count++;
    end
  endfunction

  function automatic void ingress_accept(input logic [31:0] word, input int tag);
    if (!parse_active) begin
      if (status_expect.size() != 0 || recursion_pending) begin
        fail($sformatf("header %08h accepted while %0d status words are still owed (Interface, Ingress packets)", word, status_expect.size()));
      end
      headers_accepted++;
      parse_type = word[31:28];
      parse_shift = int'(word[27:24]);
      parse_length = int'(word[15:0]);
      parse_tag = tag;
      parse_words.delete();
      if (parse_type == PKT_RESIDUAL) begin
        if (tag < 0) begin
          fail("bench: residual header without a sweep tag");
        end
        residual_header(parse_length, tag);
      end
      if (parse_length == 0) begin
        packet_complete();
        last_word_cycle = core_cycle;
      end else begin
        parse_active = 1'b1;
      end
    end else begin
      parse_words.push_back(word);
      if (parse_type == PKT_RESIDUAL) begin
        elements_accepted++;
        last_element_cycle = core_cycle;
        residual_element(word);
      end
      if (parse_words.size() == parse_length) begin
        packet_complete();
        parse_active = 1'b0;
        last_word_cycle = core_cycle;
      end
    end
  endfunction

  // core reset as seen by the bench: the kernel engine and the block restart
  function automatic void core_reset_model();
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      model_state[s] = shift_reset_state();
      tlast_error_flag[s] = 1'b0;
    end
    model_chunk = 1;
    plan_chunk = 1;
    chunk_cycle = core_cycle;
    ingress_words.delete();
    ingress_tags.delete();
    ingress_valid = 1'b0;
    parse_active = 1'b0;
    status_expect.delete();
    status_mask.delete();
    status_index.delete();
    recursion_pending = 1'b0;
    length_error_flag = 1'b0;
    bad_packet_flag = 1'b0;
    aborted_flag = 1'b0;
    window_armed = 1'b0;
    current_sweep = -1;
    purge_sweeps = 1'b1;
  endfunction

  // pass-through of an interrupted inbound packet after a core reset
  function automatic void core_reset_fabric();
    inbound_entry_t rest[$];
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      rest.delete();
      // a word on offer and not accepted can't be withdrawn, so its packet is interrupted too
      if (inbound_packet_open[s] || (fab_in_tvalid[s] && !inbound_took[s])) begin
        while (inbound_pending[s].size() > 0) begin
          inbound_entry_t entry;
          entry = inbound_pending[s].pop_front();
          entry.discard = 1'b1;
          entry.gated = 1'b0;
          if (entry.chained) begin
            entry.chained = 1'b0;
            entry.pair = {random_value(), random_value()};
          end
          rest.push_back(entry);
          if (entry.last) begin
            break;
          end
        end
      end
      inbound_pending[s] = rest;
      if (out_mode[s] == MODE_NORMAL) begin
        out_mode[s] = MODE_DRAIN;
      end
      out_core_reset[s] = 1'b1;
      out_total[s] = 0;
      inbound_accepted[s] = 0;
    end
    plan_restart();
  endfunction

  function automatic void fab_reset_fabric();
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      inbound_pending[s].delete();
      inbound_sent[s].delete();
      inbound_packet_open[s] = 1'b0;
      inbound_accepted[s] = 0;
      out_total[s] = 0;
      out_count[s] = 0;
      out_mode[s] = MODE_DEAD;
      out_core_reset[s] = 1'b0;
      fab_in_tvalid[s] = 1'b0;
      fab_out_tready[s] = 1'b0;
    end
    plan_restart();
    purge_sweeps = 1'b1;
    window_armed = 1'b0;
  endfunction

  // expected output of one element
  function automatic logic [63:0] expected_output(input int shift, input inbound_entry_t entry, output bit known);
    longint key;
    key = residual_key(entry.sweep, entry.element);
    known = 1'b0;
    if (!residual_value.exists(key) || !sweep_state.exists(state_key(entry.sweep, shift))) begin
      return '0;
    end
    known = 1'b1;
    return model_update(sweep_state[state_key(entry.sweep, shift)], residual_value[key], entry.pair);
  endfunction

  function automatic void outbound_accept(input int s, input logic [63:0] word, input logic last);
    inbound_entry_t entry;
    logic [63:0] expected;
    logic expected_last;
    bit known;
    if (out_mode[s] == MODE_DEAD) begin
      fail($sformatf("shift %0d: output word %016h (tlast %0b) after a reset, before any new sweep", s, word, last));
      return;
    end
    if (inbound_sent[s].size() == 0) begin
      if (out_mode[s] == MODE_DRAIN && word == '0 && last && out_count[s] != 0) begin
        out_mode[s] = MODE_DEAD;
        out_count[s] = 0;
        void_words++;
        return;
      end
      fail($sformatf("shift %0d: unexpected output word %016h (tlast %0b), no pair in flight", s, word, last));
      return;
    end
    entry = inbound_sent[s][0];
    expected = expected_output(s, entry, known);
    if (out_count[s] == 0) begin
      out_length[s] = fab_chunk_length;
    end
    expected_last = out_count[s] + 1 >= out_length[s];
    if (out_mode[s] == MODE_DRAIN && !(known && word == expected && last == expected_last)) begin
      if (word == '0 && last && out_count[s] != 0) begin
        out_mode[s] = MODE_DEAD;
        out_count[s] = 0;
        void_words++;
        return;
      end
    end
    void'(inbound_sent[s].pop_front());
    outputs_checked++;
    if (!known) begin
      fail($sformatf("shift %0d: output word for sweep %0d element %0d arrived before its residual element was accepted", s, entry.sweep, entry.element));
    end else if (word != expected) begin
      fail($sformatf("shift %0d sweep %0d element %0d: fab_out_tdata %016h, expected %016h (p=%08h x=%08h r=%08h zeta=%08h alpha_s=%08h beta_s=%08h frozen=%0b)",
                     s, entry.sweep, entry.element, word, expected, entry.pair[63:32], entry.pair[31:0],
                     residual_value[residual_key(entry.sweep, entry.element)],
                     sweep_state[state_key(entry.sweep, s)].zeta, sweep_state[state_key(entry.sweep, s)].alpha_s,
                     sweep_state[state_key(entry.sweep, s)].beta_s, sweep_state[state_key(entry.sweep, s)].frozen));
    end
    if (last != expected_last) begin
      fail($sformatf("shift %0d sweep %0d element %0d: fab_out_tlast %0b, expected %0b (word %0d of a chunk of %0d, Interface, Fabric streams)",
                     s, entry.sweep, entry.element, last, expected_last, out_count[s] + 1, out_length[s]));
    end
    out_count[s] = expected_last ? 0 : out_count[s] + 1;
    if (entry.element < MEMORY_WORDS) begin
      fabric_memory[s][entry.element] = known ? expected : word;
    end
    if (out_mode[s] == MODE_NORMAL) begin
      out_total[s]++;
    end
    if (sweep_remaining.exists(entry.sweep)) begin
      sweep_remaining[entry.sweep]--;
      if (sweep_remaining[entry.sweep] == 0 && sweep_received[entry.sweep] == sweep_length[entry.sweep]) begin
        forget_sweep(entry.sweep);
      end
    end
  endfunction

  // The functional constraints hold scan_en and scan_mode at 0, so either one high fails the run.
  // Only the test-mode reset at the end of the resets run raises scan_mode.
  always @(scan_en or scan_mode) begin : scan_monitor
    if (scan_en !== 1'b0) begin
      fail($sformatf("scan_en is %b in a functional run (Specification, Scan and modes)", scan_en));
    end
    if (scan_mode !== 1'b0 && !test_mode_reset) begin
      fail($sformatf("scan_mode is %b in a functional run (Specification, Scan and modes)", scan_mode));
    end
  end

  // core_clk monitor
  always @(posedge core_clk) begin : core_monitor
    bit core_low;
    int index;
    core_cycle++;
    core_low = !core_rst_n;
    if (core_low) begin
      core_reset_seen = 1'b1;
    end
    if (!checks_on && core_reset_seen && fab_reset_seen && core_rst_n && fab_rst_n) begin
      checks_on = 1'b1;
    end

    if (checks_on) begin
      if ($isunknown(ingress_ready) || $isunknown(status_valid)) begin
        fail("ingress_ready or status_valid is unknown after reset");
      end
      if (core_low && core_low_previous) begin
        if (ingress_ready) begin
          fail("ingress_ready is high during core reset (Interface, Resets)");
        end
        if (status_valid) begin
          fail("status_valid is high during core reset (Interface, Resets)");
        end
      end
      if (!core_low && !core_low_previous) begin
        if (status_valid_previous && !status_ready_previous) begin
          if (!status_valid) begin
            fail("status_valid fell without a handshake (Interface, Status packets)");
          end else if (status_data != status_data_previous) begin
            fail($sformatf("status_data changed from %08h to %08h while status_ready was low (Interface, Status packets)", status_data_previous, status_data));
          end
        end
        if (ingress_valid_previous && !ingress_ready_previous) begin
          if (!ingress_valid || ingress_data != ingress_data_previous) begin
            fail("bench: ingress word withdrawn or changed before its handshake");
          end
        end
      end
      if (ready_low_expected && ingress_ready) begin
        fail("ingress_ready is high in the cycle after a packet's last word (Interface, Ingress packets)");
      end
    end

    // recursion bound
    if (recursion_pending) begin
      if (status_valid) begin
        recursion_pending = 1'b0;
        if (core_cycle - recursion_start > recursion_max) begin
          recursion_max = core_cycle - recursion_start;
        end
        if (core_cycle - recursion_start > RECURSION_LIMIT && !recursion_late) begin
          fail($sformatf("first status word %0d cycles after the SCALARS packet's last word, limit %0d (Interface, Status packets)", core_cycle - recursion_start, RECURSION_LIMIT));
        end
      end else if (core_cycle - recursion_start > RECURSION_LIMIT && !recursion_late) begin
        recursion_late = 1'b1;
        fail($sformatf("no status word within %0d cycles of the SCALARS packet's last word (Interface, Status packets)", RECURSION_LIMIT));
      end else if (core_cycle - recursion_start > 2000) begin
        recursion_pending = 1'b0;
        fail("no status packet at all after a SCALARS packet");
      end
    end

    if (!core_low && parse_active && parse_type == PKT_RESIDUAL && ingress_valid && !ingress_ready) begin
      element_waits++;
    end

    // ingress handshake
    ingress_took = 1'b0;
    ready_low_expected = 1'b0;
    if (!core_low && ingress_valid && ingress_ready) begin
      ingress_took = 1'b1;
      if (ingress_words.size() == 0) begin
        fail("bench: ingress handshake with an empty queue");
      end else begin
        void'(ingress_words.pop_front());
        void'(ingress_tags.pop_front());
        ingress_accept(ingress_data, ingress_tag);
        ready_low_expected = last_word_cycle == core_cycle;
      end
    end

    // status handshake
    if (!core_low && status_valid && status_ready) begin
      if (status_expect.size() == 0) begin
        fail($sformatf("unexpected status word %08h", status_data));
      end else begin
        index = status_index[0];
        if ((status_data & status_mask[0]) != (status_expect[0] & status_mask[0])) begin
          fail($sformatf("status round %0d shift %0d word %0d: status_data %08h, expected %08h (mask %08h, Interface, Status packets)",
                         index / 100, (index % 100) / 2, index % 2, status_data, status_expect[0], status_mask[0]));
        end
        void'(status_expect.pop_front());
        void'(status_mask.pop_front());
        void'(status_index.pop_front());
      end
    end

    core_low_previous = core_low;
    status_valid_previous = status_valid;
    status_ready_previous = status_ready;
    status_data_previous = status_data;
    ingress_valid_previous = ingress_valid;
    ingress_ready_previous = ingress_ready;
    ingress_data_previous = ingress_data;

    if (window_armed && core_cycle == window_start + WINDOW_CYCLES) begin
      window_armed = 1'b0;
      windows_measured++;
      if (real'(window_count) / real'(WINDOW_CYCLES) < window_minimum) begin
        window_minimum = real'(window_count) / real'(WINDOW_CYCLES);
      end
    end

    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish within %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // core_clk drivers, away from the active edge
  always @(negedge core_clk) begin : core_driver
    if (!core_rst_n) begin
      ingress_valid = 1'b0;
      ingress_data = $urandom;
      status_ready = 1'b0;
    end else begin
      if (!(ingress_valid && !ingress_took)) begin
        if (ingress_words.size() > 0 && !ingress_pause && !(ingress_gap_percent > 0 && $urandom_range(99) < ingress_gap_percent)) begin
          ingress_valid = 1'b1;
          ingress_data = ingress_words[0];
          ingress_tag = ingress_tags[0];
        end else begin
          ingress_valid = 1'b0;
          ingress_data = $urandom;
          ingress_tag = TAG_NONE;
        end
      end
      status_ready = !status_hold && (status_ready_percent >= 100 || $urandom_range(99) < status_ready_percent);
    end
  end

  // fab_clk monitor
  always @(posedge fab_clk) begin : fabric_monitor
    bit fab_low;
    inbound_entry_t entry;
    fab_cycle++;
    fab_low = !fab_rst_n;
    if (fab_low) begin
      fab_reset_seen = 1'b1;
    end
    core_fall_edges++;
    core_release_edges++;

    if (checks_on) begin
      if ($isunknown(fab_in_tready) || $isunknown(fab_out_tvalid)) begin
        fail("fab_in_tready or fab_out_tvalid is unknown after reset");
      end
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        if (fab_low && fab_low_previous) begin
          if (fab_out_tvalid[s]) begin
            fail($sformatf("shift %0d: fab_out_tvalid is high during fabric reset (Interface, Resets)", s));
          end
          if (fab_in_tready[s]) begin
            fail($sformatf("shift %0d: fab_in_tready is high during fabric reset (Interface, Resets)", s));
          end
        end

        // a port register sampled here was loaded on the previous edge, which is edge
        // core_fall_edges - 1 after core_rst_n fell
        if (!core_rst_n && core_fall_edges > READY_CLOSED_EDGE && fab_in_tready[s]) begin
          if (inbound_closed[s]) begin
            fail($sformatf("shift %0d: fab_in_tready rose again on fab_clk edge %0d of a core reset (Interface, Resets)", s, core_fall_edges - 1));
          end else begin
            fail($sformatf("shift %0d: fab_in_tready is high on fab_clk edge %0d of a core reset, and must be 0 from edge %0d on (Interface, Resets)",
                           s, core_fall_edges - 1, READY_CLOSED_EDGE));
          end
        end
        if (core_rst_n && inbound_clearing[s] && fab_in_tready[s] && core_release_edges <= clear_min_edges()) begin
          fail($sformatf("shift %0d: fab_in_tready rose on fab_clk edge %0d after the release of core_rst_n, before the FIFO clear can have ended (Interface, Resets)",
                         s, core_release_edges - 1));
        end
        if (!fab_low && !fab_low_previous) begin
          if (fab_out_tvalid_previous[s] && !fab_out_tready_previous[s]) begin
            if (!fab_out_tvalid[s]) begin
              fail($sformatf("shift %0d: fab_out_tvalid fell without a handshake (Interface, Fabric streams)", s));
            end else if (fab_out_tdata[64*s +: 64] != fab_out_tdata_previous[64*s +: 64] || fab_out_tlast[s] != fab_out_tlast_previous[s]) begin
              fail($sformatf("shift %0d: fab_out_tdata/tlast changed from %016h/%0b to %016h/%0b while fab_out_tready was low (Interface, Fabric streams)",
                             s, fab_out_tdata_previous[64*s +: 64], fab_out_tlast_previous[s], fab_out_tdata[64*s +: 64], fab_out_tlast[s]));
            end
          end
          if (fab_in_tvalid_previous[s] && !fab_in_tready_previous[s]) begin
            if (!fab_in_tvalid[s] || fab_in_tdata[64*s +: 64] != fab_in_tdata_previous[64*s +: 64] || fab_in_tlast[s] != fab_in_tlast_previous[s]) begin
              fail($sformatf("bench: shift %0d inbound word withdrawn or changed before its handshake", s));
            end
          end

          // new data words of the old sweep after a core reset
          if (out_core_reset[s] && core_fall_edges > 1 && fab_out_tvalid[s] && (!fab_out_tvalid_previous[s] || fab_out_tready_previous[s])
              && !(fab_out_tdata[64*s +: 64] == '0 && fab_out_tlast[s])) begin
            out_loads[s]++;
            out_last_load[s] = core_fall_edges - 1;
            if (core_fall_edges - 1 > LAST_LOAD_EDGE) begin
              fail($sformatf("shift %0d: a new data word %016h was loaded on fab_clk edge %0d after core_rst_n fell, the last allowed is edge %0d (Interface, Resets)",
                             s, fab_out_tdata[64*s +: 64], core_fall_edges - 1, LAST_LOAD_EDGE));
            end
          end
        end
      end
    end

    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (!core_rst_n && core_fall_edges > 1 && fab_in_tready_previous[s] && !fab_in_tready[s]) begin
        ready_fall_edge[s] = core_fall_edges - 1;
      end
      if (core_rst_n && inbound_clearing[s] && fab_in_tready[s]) begin
        inbound_clearing[s] = 1'b0;
        if (core_release_edges - 1 < earliest_reopen) begin
          earliest_reopen = core_release_edges - 1;
        end
      end
      inbound_closed[s] = !core_rst_n && (inbound_closed[s] || !fab_in_tready[s]);
    end

    // the inbound ports reopen together
    // edges are counted from the first fab_clk edge that sees both resets high
    if (!core_rst_n || !fab_rst_n) begin
      reopen_waiting = '0;
    end else if (resets_low_previous) begin
      reopen_waiting = '1;
      reopen_edges = 0;
    end else begin
      reopen_edges++;
    end
    if (checks_on && (fab_in_tready & reopen_waiting) != '0) begin
      if (fab_in_tready != reopen_waiting) begin
        fail($sformatf("fab_in_tready %03h on fab_clk edge %0d after the release, every inbound port must reopen on the same edge (Interface, Resets)",
                       fab_in_tready, reopen_edges));
      end
      reopen_count++;
      reopen_first = (reopen_edges < reopen_first) ? reopen_edges : reopen_first;
      reopen_last = (reopen_edges > reopen_last) ? reopen_edges : reopen_last;
      reopen_waiting = '0;
    end
    resets_low_previous = !core_rst_n || !fab_rst_n;

    if (!fab_low && (fab_in_tvalid & ~fab_in_tready) != '0) begin
      inbound_waits++;
    end
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      inbound_took[s] = 1'b0;
      if (!fab_low && fab_in_tvalid[s] && fab_in_tready[s]) begin
        inbound_took[s] = 1'b1;
        if (inbound_pending[s].size() == 0) begin
          fail($sformatf("bench: shift %0d inbound handshake with an empty queue", s));
        end else begin
          entry = inbound_pending[s].pop_front();
          inbound_packet_open[s] = !fab_in_tlast[s];
          if (entry.error_mark) begin
            tlast_error_flag[s] = 1'b1;
          end
          if (!entry.discard) begin
            inbound_sent[s].push_back(entry);
            inbound_accepted[s]++;
            if (inbound_sent[s].size() > IN_FLIGHT_LIMIT) begin
              fail($sformatf("shift %0d: more than %0d pairs accepted without an output word", s, IN_FLIGHT_LIMIT));
            end
          end
        end
      end
      if (!fab_low && fab_out_tvalid[s] && fab_out_tready[s]) begin
        outbound_accept(s, fab_out_tdata[64*s +: 64], fab_out_tlast[s]);
      end
    end

    fab_low_previous = fab_low;
    fab_in_tvalid_previous = fab_in_tvalid;
    fab_in_tready_previous = fab_in_tready;
    fab_in_tlast_previous = fab_in_tlast;
    fab_in_tdata_previous = fab_in_tdata;
    fab_out_tvalid_previous = fab_out_tvalid;
    fab_out_tready_previous = fab_out_tready;
    fab_out_tlast_previous = fab_out_tlast;
    fab_out_tdata_previous = fab_out_tdata;
  end

  // fab_clk drivers, away from the active edge
  function automatic bit inbound_may_present(input int s, input int slowest);
    inbound_entry_t entry;
    if (inbound_pending[s].size() == 0) begin
      return 1'b0;
    end
    entry = inbound_pending[s][0];
    if (entry.discard) begin
      return 1'b1;
    end
    if (inbound_block_new && !inbound_packet_open[s]) begin
      return 1'b0;
    end
    if (fab_cycle < inbound_hold_until[s]) begin
      return 1'b0;
    end
    if (fab_cycle - inbound_last_present[s] < inbound_period[s]) begin
      return 1'b0;
    end
    if (entry.gated) begin
      if (!sweep_header_cycle.exists(entry.sweep)) begin
        return 1'b0;
      end
      if (core_cycle < chunk_cycle + CHUNK_MARGIN) begin
        return 1'b0;
      end
    end
    if (out_total[s] < entry.need_out) begin
      return 1'b0;
    end
    if (inbound_accepted[s] - slowest >= STREAM_SKEW_LIMIT) begin
      return 1'b0;
    end
    if (inbound_lead > 0) begin
      if (!sweep_received.exists(entry.sweep) || entry.element >= sweep_received[entry.sweep] + inbound_lead) begin
        return 1'b0;
      end
    end
    if (inbound_gap_percent > 0 && $urandom_range(99) < inbound_gap_percent) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit outbound_ready(input int s);
    if (out_low[s] || fab_cycle < out_low_until[s]) begin
      return 1'b0;
    end
    if (out_ready_percent[s] >= 100) begin
      return 1'b1;
    end
    return $urandom_range(99) < out_ready_percent[s];
  endfunction

  always @(negedge fab_clk) begin : fabric_driver
    int slowest;
    inbound_entry_t entry;
    slowest = inbound_accepted[0];
    for (int s = 1; s < NUM_SHIFTS; s++) begin
      if (inbound_accepted[s] < slowest) begin
        slowest = inbound_accepted[s];
      end
    end
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (!fab_rst_n) begin
        fab_in_tvalid[s] = 1'b0;
        fab_in_tdata[64*s +: 64] = {$urandom, $urandom};
        fab_in_tlast[s] = 1'b0;
        fab_out_tready[s] = 1'b0;
      end else begin
        if (!(fab_in_tvalid[s] && !inbound_took[s])) begin
          if (inbound_may_present(s, slowest)) begin
            entry = inbound_pending[s][0];
            if (entry.chained) begin
              entry.pair = fabric_memory[s][entry.element];
              inbound_pending[s][0] = entry;
            end
            fab_in_tvalid[s] = 1'b1;
            fab_in_tdata[64*s +: 64] = entry.pair;
            fab_in_tlast[s] = entry.last;
            inbound_last_present[s] = fab_cycle;
          end else begin
            fab_in_tvalid[s] = 1'b0;
            fab_in_tdata[64*s +: 64] = {$urandom, $urandom};
            fab_in_tlast[s] = 1'($urandom);
          end
        end
        fab_out_tready[s] = outbound_ready(s);
      end
    end
  end

  // waits
  function automatic bit fabric_quiet();
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (inbound_pending[s].size() != 0) begin
        return 1'b0;
      end
      if (out_mode[s] == MODE_NORMAL && inbound_sent[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_quiet();
    return fabric_quiet() && ingress_words.size() == 0 && !parse_active && status_expect.size() == 0 && !recursion_pending;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int start;
    start = core_cycle;
    while (!all_quiet()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for %s (ingress %0d words, status %0d words, shift 0: %0d pending, %0d in flight)",
                       limit, what, ingress_words.size(), status_expect.size(), inbound_pending[0].size(), inbound_sent[0].size()));
        return;
      end
    end
  endtask

  task automatic wait_fabric_quiet(input int limit, input string what);
    int start;
    start = core_cycle;
    while (!fabric_quiet()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_ingress_empty(input int limit, input string what);
    int start;
    start = core_cycle;
    while (ingress_words.size() != 0 || parse_active) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_elements(input int sweep_id, input int count, input int limit);
    int start;
    start = core_cycle;
    while (!(sweep_received.exists(sweep_id) && sweep_received[sweep_id] >= count)) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("timeout waiting for %0d elements of sweep %0d", count, sweep_id));
        return;
      end
    end
  endtask

  task automatic wait_outputs(input int shift, input int count, input int limit);
    int start;
    start = core_cycle;
    while (out_total[shift] < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("timeout waiting for %0d outputs on shift %0d (have %0d)", count, shift, out_total[shift]));
        return;
      end
    end
  endtask

  // resets at the stated minimum length, asserted between edges
  task automatic hold_reset_length();
    int core_start;
    int fab_start;
    core_start = core_cycle;
    fab_start = fab_cycle;
    while (core_cycle - core_start < RESET_CYCLES || fab_cycle - fab_start < RESET_CYCLES) begin
      #0.1;
    end
    #0.21;
  endtask

  // fab_clk edges are counted from the fall and from the release of core_rst_n
  function automatic void core_fall_start();
    core_fall_edges = 0;
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      inbound_closed[s] = 1'b0;
      inbound_clearing[s] = 1'b1;
      ready_fall_edge[s] = 0;
      out_loads[s] = 0;
      out_last_load[s] = 0;
    end
  endfunction

  // after the release the inbound port opens no earlier than fab_clk edge 9. three core_clk edges
  // raise the clear request, three fab_clk edges return the acknowledge, three core_clk edges drop
  // the request and three fab_clk edges raise fab_in_tready, at least 7.6 ns after the first
  // core_clk edge. scan_mode bypasses the reset synchronizer, which takes 2 ns off.
  function automatic int clear_min_edges();
    return test_mode_reset ? CLEAR_MIN_EDGES_SCAN : CLEAR_MIN_EDGES;
  endfunction

  function automatic void core_fall_summary();
    string loads;
    string edges;
    string falls;
    core_falls++;
    loads = "";
    edges = "";
    falls = "";
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      loads = {loads, $sformatf(" %0d", out_loads[s])};
      edges = {edges, $sformatf(" %0d", out_last_load[s])};
      falls = {falls, $sformatf(" %0d", ready_fall_edge[s])};
      if (out_last_load[s] > latest_load_edge) begin
        latest_load_edge = out_last_load[s];
      end
      if (out_loads[s] > most_loads) begin
        most_loads = out_loads[s];
      end
      if (ready_fall_edge[s] > latest_ready_fall) begin
        latest_ready_fall = ready_fall_edge[s];
      end
    end
    if (fall_report) begin
      $display("core reset at fab cycle %0d, per shift: new data words loaded after the fall%s; fab_clk edge of the last%s; fab_clk edge on which fab_in_tready fell (0 if closed before)%s",
               fab_cycle - core_fall_edges, loads, edges, falls);
    end
  endfunction

  task automatic core_reset(input real phase);
    #(phase);
    core_rst_n = 1'b0;
    core_fall_start();
    core_reset_model();
    core_reset_fabric();
    hold_reset_length();
    core_rst_n = 1'b1;
    core_release_edges = 0;
    core_fall_summary();
  endtask

  task automatic fab_reset(input real phase);
    #(phase);
    fab_rst_n = 1'b0;
    fab_reset_fabric();
    aborted_flag = 1'b1;
    hold_reset_length();
    fab_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real phase);
    #(phase);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_fall_start();
    core_reset_model();
    fab_reset_fabric();
    hold_reset_length();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_release_edges = 0;
  endtask

  // aborted flag expected from a fabric reset: 1 mid-sweep, 0 when idle, else either
  task automatic finish_residual_after_abort(input int limit);
    wait_ingress_empty(limit, "the rest of the aborted residual packet");
  endtask

  // runs
  task automatic start_block(input int chunk);
    configure(chunk, NUM_SHIFTS);
    send_random_scalars();
  endtask

  task automatic run_workload();
    watchdog_cycles = 20000;
    start_block(4200);
    void'(sweep(4200, 1'b0));
    wait_quiet(10000, "the first iteration");
    send_chunk(512);
    send_random_scalars();
    void'(sweep(512, 1'b1));
    wait_quiet(5000, "the second iteration");
  endtask

  task automatic set_group_low(input int group, input bit low);
    for (int s = group; s < NUM_SHIFTS; s += 4) begin
      out_low[s] = low;
    end
  endtask

  // hold fab_out_tready low on shifts group, group + 4 and group + 8 until the block stalls,
  // then stalls of 1 and 10 cycles
  task automatic stall_pattern(input int group, input bit gaps, input int extra);
    int start;
    set_group_low(group, 1'b1);
    start = fab_cycle;
    while (fab_cycle - start < 120 || (core_cycle - last_element_cycle < 12 && fab_cycle - start < 600)) begin
      @(posedge fab_clk);
    end
    wait_fab(extra);
    for (int i = 0; i < 8; i++) begin
      if (gaps) begin
        for (int s = 0; s < NUM_SHIFTS; s++) begin
          inbound_hold_until[s] = fab_cycle + 4;
        end
      end
      set_group_low(group, 1'b0);
      wait_fab(1 + i % 3);
      set_group_low(group, 1'b1);
      wait_fab(i % 2 == 0 ? 1 : 10);
    end
    set_group_low(group, 1'b0);
  endtask

  task automatic run_stalls();
    int id;
    watchdog_cycles = 20000;
    start_block(512);
    for (int group = 0; group < 4; group++) begin
      id = sweep(512, group > 0);
      inbound_lead = group % 2 == 0 ? 0 : 8;
      wait_elements(id, 30, 3000);
      stall_pattern(group, group % 2 == 1, group % 2 == 0 ? 140 : 0);
    end
    inbound_lead = 0;

    // each element differs from the next in its special operands, so that a rank that loads
    // while held gives its element the neighbour's nan or infinity
    for (int e = 0; e < 512; e++) begin
      directed_residual.push_back(e % 2 == 0 ? FP_NAN : random_value());
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        directed_pair[s].push_back(e % 2 == 0 ? {32'h7F80_0000, random_value()} : {random_value(), random_value()});
      end
    end
    id = sweep(512, 1'b0);
    wait_elements(id, 30, 3000);
    stall_pattern(0, 1'b0, 140);

    send_random_scalars();
    wait_quiet(10000, "the stall sweeps");
  endtask

  task automatic wait_inbound(input int shift, input int count, input int limit);
    int start;
    start = core_cycle;
    while (inbound_accepted[shift] < count) begin
      @(posedge fab_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("timeout waiting for %0d inbound pairs on shift %0d", count, shift));
        return;
      end
    end
  endtask

  task automatic run_bubbles();
    int base;
    watchdog_cycles = 30000;
    start_block(256);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      out_ready_percent[s] = 85;
    end

    // fabric bubbles, and shift 3 at one pair per 8 cycles for the last 64 pairs
    inbound_gap_percent = 15;
    inbound_lead = 16;
    base = inbound_accepted[3];
    void'(sweep(256, 1'b0));
    send_random_scalars();
    wait_inbound(3, base + 256 - 64, 5000);
    inbound_period[3] = 8;
    wait_quiet(10000, "the slow inbound sweep");
    inbound_period[3] = 1;
    inbound_gap_percent = 0;
    inbound_lead = 0;
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      out_ready_percent[s] = 100;
    end

    // a stall of about 40 cycles across the end of the sweep
    void'(sweep(256, 1'b1));
    send_random_scalars();
    wait_outputs(5, out_total[5] + 256 - 122, 5000);
    out_low[5] = 1'b1;
    wait_fab(165);
    out_low[5] = 1'b0;
    wait_quiet(10000, "the sweep with a stall across its end");

    // slow end on shift 7 with bubbles on every shift
    inbound_lead = 16;
    base = inbound_accepted[7];
    void'(sweep(256, 1'b1));
    send_random_scalars();
    wait_inbound(7, base + 256 - 40, 5000);
    inbound_period[7] = 8;
    inbound_gap_percent = 30;
    wait_quiet(10000, "the sweep with a slow end");
    inbound_period[7] = 1;
    inbound_gap_percent = 0;
    inbound_lead = 0;
  endtask

  task automatic run_chunks();
    int id;
    watchdog_cycles = 30000;
    configure(1, NUM_SHIFTS);
    send_random_scalars();
    void'(sweep(1, 1'b0));
    send_random_scalars();
    void'(sweep(1, 1'b1));
    void'(sweep(1, 1'b1));
    send_random_scalars();
    void'(sweep(1, 1'b1));
    wait_quiet(3000, "the chunks of 1");
    send_chunk(8);
    send_random_scalars();
    void'(sweep(8, 1'b1));
    send_random_scalars();
    void'(sweep(8, 1'b1));
    void'(queue_sweep(8, 1'b1, 1'b1, 1'b0, 4, 3));
    void'(queue_sweep(8, 1'b1, 1'b1, 1'b0, 9, 7));
    send_random_scalars();
    wait_quiet(3000, "the chunks of 8");

    // status_ready low across two iterations
    status_hold = 1'b1;
    send_random_scalars();
    void'(sweep(8, 1'b1));
    send_random_scalars();
    void'(sweep(8, 1'b1));
    wait_core(300);
    status_hold = 1'b0;
    wait_quiet(3000, "the iterations with status_ready low");

    // residual length differing from the chunk length
    void'(sweep(16, 1'b1));
    send_random_scalars();
    wait_quiet(3000, "the long residual packet");

    // packets that are discarded
    send_raw(4'h7, 0, 3);
    send_random_scalars();
    send_raw(PKT_SHIFT, 13, 1);
    send_random_scalars();
    send_raw(PKT_SCALARS, 0, 3);
    send_random_scalars();
    send_raw(PKT_CHUNK, 0, 2);
    send_random_scalars();
    send_raw(PKT_INIT, 2, 3);
    send_random_scalars();
    send_raw(PKT_STATUS, 1, 1);
    send_random_scalars();
    send_freeze(14);
    send_raw(4'h0, 5, 0);
    void'(sweep(8, 1'b1));
    send_random_scalars();
    wait_quiet(3000, "the discarded packets");

    // chunk length 0 is taken as 1, random status_ready
    status_ready_percent = 40;
    send_chunk(0);
    for (int i = 0; i < 4; i++) begin
      void'(sweep(1, 1'b0));
    end
    send_random_scalars();
    wait_quiet(3000, "the chunks of 1 with random status_ready");
    send_chunk(3);
    send_random_scalars();
    void'(sweep(3, 1'b0));
    void'(sweep(3, 1'b1));
    send_random_scalars();
    wait_quiet(3000, "the last chunks");
    status_ready_percent = 100;
  endtask

  task automatic run_converge();
    int id;
    watchdog_cycles = 30000;
    configure(48, NUM_SHIFTS);
    // shift 2 converges fast, shift 4 takes the c1 flush path
    send_shift(2, fp_power(40));
    send_shift(4, 32'h40C0_0000);
    send_init6(4, fp_power(-125), fp_power(-124), fp_power(-3), fp_power(-1), fp_power(-4), fp_power(-2));
    for (int k = 0; k < 8; k++) begin
      if (k == 2) begin
        send_freeze(5);
      end
      if (k == 4) begin
        send_init(5);
      end
      send_scalars(k == 0 ? fp_power(-3) : fp_power(-3), fp_power(-1));
      id = sweep(48, k > 0);
      if (k == 3) begin
        send_freeze(8);
        send_init6(9, random_positive(120, 126), random_positive(120, 126), random_positive(120, 126),
                   random_positive(120, 126), random_positive(120, 126), random_positive(120, 126));
        send_init(10);
      end
      if (k == 5) begin
        send_init(8);
        send_freeze(11);
      end
    end
    wait_quiet(10000, "the converging shifts");
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (s == 2 || s == 4 || s == 11) begin
        if (!model_state[s].frozen) begin
          fail($sformatf("bench: shift %0d was meant to end frozen", s));
        end
      end
    end
  endtask

  task automatic run_arith();
    logic [31:0] values[$];
    watchdog_cycles = 30000;
    configure(32, NUM_SHIFTS);
    // den near 2^126 (seed limit) and near 2^-126
    for (int s = 0; s < 5; s++) begin
      send_shift(s, 32'h0000_0000);
    end
    send_init6(0, fp_power(0), fp_power(100), fp_power(26), 32'h0000_0000, random_value(), random_value());
    send_init6(1, fp_power(0), fp_power(100), 32'h4C7F_FFFF, 32'h0000_0000, random_value(), random_value());
    send_init6(2, fp_power(0), fp_power(100), fp_power(27), 32'h0000_0000, random_value(), random_value());
    send_init6(3, fp_power(0), fp_power(-100), fp_power(-26), 32'h0000_0000, random_value(), random_value());
    send_init6(4, fp_power(0), fp_power(-100), 32'h3280_0001, 32'h0000_0000, random_value(), random_value());
    send_shift(5, 32'h0000_1234);
    send_shift(6, 32'h7F80_0000);
    send_shift(7, 32'h7FC0_0000);
    send_init6(8, 32'h0040_0000, fp_power(0), fp_power(0), fp_power(0), random_value(), random_value());
    send_init6(9, fp_power(1), fp_power(1), fp_power(0), fp_power(0), random_value(), random_value());
    send_shift(10, 32'hBF80_0000);
    send_init6(11, fp_power(-60), fp_power(-62), fp_power(-1), fp_power(-70), random_value(), random_value());
    send_scalars(fp_power(-1), fp_power(-2));
    void'(queue_sweep(32, 1'b0, 1'b1, 1'b1, -1, -1));
    send_scalars(32'h0000_0001, fp_power(-1));
    void'(queue_sweep(32, 1'b1, 1'b1, 1'b1, -1, -1));
    wait_quiet(5000, "the limit recursions");

    // update datapath with special coefficients, loaded directly
    values = '{32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h0012_3456,
               32'h7F7F_FFFF, 32'h0080_0000, 32'hFF7F_FFFF, 32'h3F80_0000, 32'h8000_0001, 32'h7F80_0001};
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      send_init6(s, values[s], fp_power(0), fp_power(0), fp_power(0), values[(s + 3) % 12], values[(s + 7) % 12]);
    end
    void'(queue_sweep(32, 1'b0, 1'b1, 1'b1, -1, -1));
    void'(queue_sweep(32, 1'b1, 1'b1, 1'b1, -1, -1));
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      send_init6(s, {1'($urandom), 8'($urandom_range(250, 200)), 23'($urandom)}, fp_power(0), fp_power(0), fp_power(0),
                 {1'($urandom), 8'($urandom_range(50, 1)), 23'($urandom)}, {1'($urandom), 8'($urandom_range(254, 180)), 23'($urandom)});
    end
    void'(queue_sweep(32, 1'b0, 1'b1, 1'b1, -1, -1));
    send_scalars(random_value(), random_value());
    void'(queue_sweep(32, 1'b1, 1'b1, 1'b1, -1, -1));
    wait_quiet(5000, "the special values");

    // sigma * alpha_k is exactly -(192 + s) / 256, so c2 = 1 + sigma * alpha_k cancels to about 1/4
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        send_shift(s, {1'b1, 8'(round == 0 ? 129 : 126), 23'(64 + s) << 16});
        send_init(s);
      end
      send_scalars(round == 0 ? fp_power(-3) : FP_ONE, random_positive(120, 126));
      void'(queue_sweep(32, 1'b0, 1'b1, 1'b0, -1, -1));
    end
    wait_quiet(5000, "the cancelling recursions");

    // c2 cancels about twelve places on every shift, with the operands of tests/cases
    $readmemh("tests/cases/cancel_vectors.txt", cancel_vectors);
    for (int v = 0; v < CANCEL_VECTORS; v++) begin
      if (fp_fma(cancel_vectors[3*v], cancel_vectors[3*v+1], FP_ONE) !== cancel_vectors[3*v+2]) begin
        fail($sformatf("cancel vector %0d: fma(%h, %h, 1) is %h in the model and %h in the file", v,
                       cancel_vectors[3*v], cancel_vectors[3*v+1], fp_fma(cancel_vectors[3*v], cancel_vectors[3*v+1], FP_ONE),
                       cancel_vectors[3*v+2]));
      end
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        send_shift(s, cancel_vectors[3*v]);
        send_init(s);
      end
      send_scalars(cancel_vectors[3*v+1], fp_power(-24));
      void'(queue_sweep(32, 1'b0, 1'b1, 1'b0, -1, -1));
    end
    wait_quiet(8000, "the recursions with c2 near 2^-12");
  endtask

  // directed operands through the three update units of every tile
  task automatic run_fma_corners();
    localparam int LENGTH = 256;
    localparam int ROUNDS = 16;
    logic [31:0] zeta[NUM_SHIFTS];
    logic [31:0] alpha[NUM_SHIFTS];
    logic [31:0] beta[NUM_SHIFTS];
    logic [31:0] r;
    logic [31:0] p;
    logic [31:0] x;
    logic [31:0] common_zeta;
    logic [63:0] operands;
    int id;
    watchdog_cycles = 40000;
    configure(LENGTH, NUM_SHIFTS);

    // den at biased exponent 253 and 254 with a fraction, and a NaN den on shift 3
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        send_shift(s, s == 3 ? FP_NAN : FP_ZERO);
        send_init6(s, random_positive(120, 130), {1'b0, 8'd228, 23'($urandom_range(32'h1F_FFFF))},
                   {1'b0, 8'(152 + (s + round) % 2), 23'($urandom_range(32'h3F_FFFF, 1))}, FP_ZERO, FP_ZERO, FP_ZERO);
      end
      send_scalars(random_positive(123, 126), random_positive(122, 125));
    end
    wait_quiet(3000, "the recursions at the seed limit");

    for (int round = 0; round < ROUNDS; round++) begin
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        zeta[s] = corner_coefficient(s + round);
        alpha[s] = corner_coefficient(s + round + 1);
        beta[s] = round >= ROUNDS - 2 ? corner_value(128, 254) : FP_ONE;
        send_init6(s, zeta[s], FP_ONE, FP_ONE, FP_ZERO, alpha[s], beta[s]);
      end

      // beta_s is 1.0, so t equals p, which the even elements aim at the p unit and the odd ones at the x unit
      for (int e = 0; e < LENGTH; e++) begin
        r = corner_operand();
        directed_residual.push_back(r);
        for (int s = 0; s < NUM_SHIFTS; s++) begin
          if (beta[s] != FP_ONE) begin
            p = e % 2 == 0 ? corner_overflow(beta[s]) : corner_value(1, 254);
          end else if (e % 2 == 0) begin
            p = corner_addend(zeta[s], r, e / 2 + s + round);
          end else begin
            p = corner_operand();
          end
          x = corner_addend(alpha[s], p, e / 2 + 5 * s + round);
          directed_pair[s].push_back({p, x});
        end
      end
      void'(queue_sweep(LENGTH, 1'b0, 1'b1, 1'b0, -1, -1));
    end
    wait_quiet(20000, "the corner sweeps");

    // addends 68 and 69 places below the product, where the lowest bit of the addend alone
    // decides the rounding of the difference
    common_zeta = {1'($urandom), 8'($urandom_range(135, 120)), 23'($urandom) | 23'd1};
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      send_init6(s, common_zeta, FP_ONE, FP_ONE, FP_ZERO, random_value(), FP_ONE);
    end
    for (int e = 0; e < LENGTH; e++) begin
      operands = corner_far_addend(common_zeta);
      directed_residual.push_back(operands[63:32]);
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        directed_pair[s].push_back({operands[31:0], random_value()});
      end
    end
    void'(queue_sweep(LENGTH, 1'b0, 1'b1, 1'b0, -1, -1));
    wait_quiet(5000, "the sweep with far addends");

    // a missing fab_in_tlast on every shift in turn, reported in one status round
    send_chunk(4);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      void'(queue_sweep(4, 1'b0, 1'b1, 1'b0, s, 3));
    end
    send_random_scalars();
    wait_quiet(5000, "the missing tlast words");

    // stalls while every other shift is frozen and passes its pairs through
    send_chunk(384);
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        if (s % 2 == half) begin
          send_freeze(s);
        end else begin
          send_init(s);
        end
      end
      send_random_scalars();
      id = sweep(384, 1'b0);
      wait_elements(id, 30, 3000);
      stall_pattern(1 - half, 1'b0, 0);
      wait_quiet(10000, "the stalls with frozen shifts");
    end
  endtask

  function automatic void drop_ingress_words(input int count);
    repeat (count) begin
      void'(ingress_words.pop_back());
      void'(ingress_tags.pop_back());
    end
  endfunction

  function automatic bit pairs_waiting(input int base);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (inbound_accepted[s] != base + WAITING_CHUNK || out_total[s] < WAITING_ELEMENTS || !fab_in_tvalid[s] || fab_in_tready[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the residual stops after 13 words, so every inbound FIFO fills with the rest of the sweep and
  // each port holds the next sweep's first pair on offer when the core reset comes. that pair and
  // the rest of its packet must be discarded, not paired with the residual of the next sweep.
  task automatic waiting_pair_reset();
    int base;
    int start;
    base = inbound_accepted[0];
    configure(WAITING_CHUNK, NUM_SHIFTS);
    send_random_scalars();
    void'(sweep(WAITING_CHUNK, 1'b0));
    void'(queue_sweep(WAITING_CHUNK, 1'b1, 1'b0, 1'b0, -1, -1));
    drop_ingress_words(2 * WAITING_CHUNK + 1 - WAITING_ELEMENTS);
    start = fab_cycle;
    while (!pairs_waiting(base) && fab_cycle - start < 3000) begin
      @(posedge fab_clk);
    end
    wait_fab(4);
    if (!pairs_waiting(base)) begin
      fail("bench: the next packet's first pair is not waiting on every inbound port before the core reset");
    end
    @(posedge core_clk);
    core_reset(0.31);
    configure(WAITING_CHUNK, NUM_SHIFTS);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      send_init(s);
    end
    send_random_scalars();
    void'(sweep(WAITING_CHUNK, 1'b0));
    wait_quiet(5000, "the sweep after a core reset with a pair waiting");
  endtask

  // every inbound port has accepted the whole next packet, and the ingress and status are idle
  function automatic bit packet_held(input int base[NUM_SHIFTS], input int length);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (inbound_accepted[s] != base[s] + length || inbound_pending[s].size() != 0) begin
        return 1'b0;
      end
    end
    return ingress_words.size() == 0 && !parse_active && status_expect.size() == 0 && !recursion_pending;
  endfunction

  // The next sweep's packet waits whole in every inbound FIFO when a fabric reset alone clears
  // them. Each port offers that packet's first pair again from the first edge after the release,
  // and 2.5 ns later, while every port is still closed for the fabric reset's clear, a core reset
  // comes. The packet was started before the core reset, so it is interrupted: the port must
  // discard it up to its fab_in_tlast word, not pair it with the residual of the next sweep.
  task automatic closed_port_pair_reset();
    int base[NUM_SHIFTS];
    int start;
    bit ready;
    start_block(CLOSED_CHUNK);
    void'(sweep(CLOSED_CHUNK, 1'b0));
    wait_quiet(3000, "the sweep before a fabric reset with the next packet held");
    send_random_scalars();
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      base[s] = inbound_accepted[s];
    end
    void'(queue_sweep(CLOSED_CHUNK, 1'b0, 1'b0, 1'b0, -1, -1));
    drop_ingress_words(CLOSED_CHUNK + 1);
    start = core_cycle;
    while (!packet_held(base, CLOSED_CHUNK) && core_cycle - start < 3000) begin
      @(posedge core_clk);
    end
    if (!packet_held(base, CLOSED_CHUNK)) begin
      fail("bench: the next packet is not held whole in every inbound FIFO before the fabric reset");
    end
    @(posedge fab_clk);
    fab_reset(0.2);
    void'(queue_sweep(CLOSED_CHUNK, 1'b0, 1'b0, 1'b0, -1, -1));
    drop_ingress_words(CLOSED_CHUNK + 1);
    #(2.5);
    ready = 1'b0;
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      if (!fab_in_tvalid[s] || fab_in_tready[s] || inbound_accepted[s] != 0) begin
        ready = 1'b1;
      end
    end
    if (ready) begin
      fail($sformatf("bench: not every inbound port offers its first pair at a closed port before the core reset (tvalid %03h, tready %03h)",
                     fab_in_tvalid, fab_in_tready));
    end
    core_reset(0.0);
    configure(CLOSED_CHUNK, NUM_SHIFTS);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      send_init(s);
    end
    send_random_scalars();
    void'(sweep(CLOSED_CHUNK, 1'b0));
    wait_quiet(5000, "the sweep after a core reset that met a first pair at a port closed for a fabric reset's clear");
  endtask

  task automatic run_core_reset();
    int id;
    watchdog_cycles = 30000;
    fall_report = 1'b1;
    waiting_pair_reset();
    closed_port_pair_reset();

    // a core reset in mid-packet
    start_block(200);
    id = sweep(200, 1'b0);
    wait_elements(id, 70, 3000);
    out_low[2] = 1'b1;
    wait_elements(id, 100, 3000);
    @(posedge core_clk);
    core_reset(0.31);
    configure(200, 4);
    send_random_scalars();
    wait_fab(30);
    out_low[2] = 1'b0;
    wait_fabric_quiet(3000, "the rest of the interrupted inbound packets");
    void'(sweep(200, 1'b0));
    send_random_scalars();
    void'(sweep(200, 1'b1));
    wait_quiet(5000, "the sweeps after the core reset");

    // core reset while the recursion runs
    send_random_scalars();
    wait_ingress_empty(1000, "the scalars");
    wait_core(20);
    core_reset(0.62);
    start_block(40);
    void'(sweep(40, 1'b0));
    wait_quiet(3000, "the sweep after a reset during the recursion");

    // core reset with full inbound FIFOs and a stall
    send_chunk(360);
    id = sweep(360, 1'b0);
    wait_elements(id, 20, 3000);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      out_low[s] = 1'b1;
    end
    wait_core(300);
    core_reset(0.47);
    wait_fab(12);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      out_low[s] = 1'b0;
    end
    start_block(64);
    wait_fabric_quiet(3000, "the rest of the interrupted inbound packets");
    void'(sweep(64, 1'b0));
    wait_quiet(5000, "the sweep after a reset under a stall");
  endtask

  task automatic run_fab_reset();
    int id;
    watchdog_cycles = 30000;
    start_block(240);
    id = sweep(240, 1'b0);
    wait_elements(id, 120, 3000);
    @(posedge fab_clk);
    fab_reset(0.2);
    void'(queue_sweep(240, 1'b0, 1'b0, 1'b0, -1, -1));
    finish_residual_after_abort(3000);
    send_random_scalars();
    wait_quiet(5000, "the sweep after the fabric reset");

    // during a stall
    id = sweep(240, 1'b1);
    wait_elements(id, 60, 3000);
    out_low[6] = 1'b1;
    wait_fab(200);
    fab_reset(0.37);
    out_low[6] = 1'b0;
    void'(queue_sweep(240, 1'b0, 1'b0, 1'b0, -1, -1));
    finish_residual_after_abort(3000);
    send_random_scalars();
    wait_quiet(5000, "the sweep after the fabric reset under a stall");

    // while idle, where no sweep is aborted
    send_chunk(100);
    wait_quiet(1000, "the chunk length");
    wait_core(20);
    fab_reset(0.11);
    void'(queue_sweep(100, 1'b0, 1'b0, 1'b0, -1, -1));
    send_random_scalars();
    void'(sweep(100, 1'b1));
    wait_quiet(5000, "the sweep after an idle fabric reset");
  endtask

  // reset across a transfer between the clocks: kind 0 core, 1 fabric, 2 both, 3 core with open outbound packets
  task automatic reset_case(input int kind, input int offset);
    int id;
    int target;
    bit round;
    round = offset % 4 == kind % 4;
    id = sweep(24, 1'b0);
    if (kind == 0 || kind == 3) begin
      if (kind == 0) begin
        wait_elements(id, 10, 2000);
      end else begin
        wait_outputs(0, out_total[0] + 3, 2000);
      end
      repeat (offset) @(posedge core_clk);
      inbound_block_new = 1'b1;
      core_reset(0.05 + 0.1 * offset);
      inbound_block_new = 1'b0;
      configure(24, 2);
      if (round) begin
        send_random_scalars();
      end
      wait_fabric_quiet(2000, "the rest of the interrupted inbound packets");
      void'(sweep(24, 1'b0));
    end else begin
      target = inbound_accepted[0] + 8;
      while (inbound_accepted[0] < target) begin
        @(posedge fab_clk);
      end
      repeat (offset) @(posedge fab_clk);
      if (kind == 1) begin
        fab_reset(0.05 + 0.1 * offset);
        void'(queue_sweep(24, 1'b0, 1'b0, 1'b0, -1, -1));
        finish_residual_after_abort(2000);
        if (round) begin
          send_random_scalars();
        end
      end else begin
        both_resets(0.05 + 0.1 * offset);
        configure(24, 1);
        if (round) begin
          send_random_scalars();
        end
        void'(sweep(24, 1'b0));
      end
    end
    wait_quiet(4000, $sformatf("the sweep after reset case %0d offset %0d", kind, offset));
  endtask

  // One pair crosses the block alone, and the reset falls a given number of cycles after its
  // inbound handshake. Its output word reaches fab_out 26 cycles after that handshake, so offsets
  // 0 to 23 fall on the inbound pointer's crossing, the tile and most of the outbound crossing.
  task automatic gray_reset_case(input int kind, input int offset);
    int target;
    int start;
    target = inbound_accepted[0] + 1;
    start = fab_cycle;
    void'(sweep(1, 1'b0));
    while (inbound_accepted[0] < target && fab_cycle - start < 2000) begin
      @(posedge fab_clk);
    end
    if (kind == 1) begin
      repeat (offset) @(posedge fab_clk);
      fab_reset(0.05);
      void'(queue_sweep(1, 1'b0, 1'b0, 1'b0, -1, -1));
      finish_residual_after_abort(2000);
    end else begin
      repeat (offset) @(posedge core_clk);
      if (kind == 0) begin
        core_reset(0.05);
        configure(1, 2);
        wait_fabric_quiet(2000, "the rest of the interrupted inbound pair");
      end else begin
        both_resets(0.05);
        configure(1, 1);
      end
      void'(sweep(1, 1'b0));
    end
    wait_quiet(3000, $sformatf("the pair after reset kind %0d at offset %0d of a lone transfer", kind, offset));
  endtask

  task automatic run_resets();
    watchdog_cycles = 30000;
    start_block(24);
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      out_ready_percent[s] = 90;
    end
    // random start: a reset at a random point of random traffic
    void'(sweep(24, 1'b0));
    wait_core($urandom_range(120, 20));
    inbound_block_new = 1'b1;
    wait_core(4);
    both_resets(0.05 * real'($urandom_range(19)));
    inbound_block_new = 1'b0;
    start_block(24);
    void'(sweep(24, 1'b0));
    wait_quiet(4000, "the sweep after the random reset");
    for (int offset = 0; offset < 8; offset++) begin
      reset_case(0, offset);
      reset_case(1, offset);
      reset_case(2, offset);
      reset_case(3, offset);
    end

    // a reset in each cycle of a lone pair's round trip between the clocks
    send_chunk(1);
    for (int offset = 0; offset < GRAY_OFFSETS; offset++) begin
      gray_reset_case(0, offset);
      gray_reset_case(1, offset);
      gray_reset_case(2, offset);
    end

    // a second core reset in each cycle of the fifo clear handshake after the first
    for (int offset = 0; offset < 16; offset++) begin
      @(posedge core_clk);
      core_reset(0.31);
      wait_core(offset);
      core_reset(0.23 + 0.04 * offset);
      configure(24, 1);
      void'(sweep(24, 1'b0));
      wait_quiet(4000, $sformatf("the sweep after two core resets %0d cycles apart", offset));
    end
    run_scan_mode_reset();
  endtask

  // cycles from the release of a core reset to ingress_ready
  task automatic core_reset_ready_delay(output int cycles);
    @(posedge core_clk);
    core_reset(0.31);
    cycles = 0;
    while (!ingress_ready && cycles <= 200) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  // scan_mode passes each reset port around its synchronizer, whose two cycles then drop out
  task automatic run_scan_mode_reset();
    int functional_cycles;
    int scan_cycles;
    core_reset_ready_delay(functional_cycles);
    test_mode_reset = 1'b1;
    scan_mode = 1'b1;
    core_reset_ready_delay(scan_cycles);
    fab_reset(0.17);
    configure(24, 2);
    send_random_scalars();
    void'(sweep(24, 1'b0));
    wait_quiet(4000, "the sweep with scan_mode set");
    scan_mode = 1'b0;
    test_mode_reset = 1'b0;
    if (functional_cycles > 200 || functional_cycles - scan_cycles != 2) begin
      fail($sformatf("ingress_ready rose %0d cycles after a core reset, and %0d cycles with scan_mode set (Specification, Resets and Scan)",
                     functional_cycles, scan_cycles));
    end
    configure(24, 2);
    void'(sweep(24, 1'b0));
    wait_quiet(4000, "the sweep after scan_mode is cleared");
  endtask

  task automatic run_status_stall();
    int shift;
    int held;
    watchdog_cycles = 30000;
    start_block(200);
    for (int variant = 0; variant < 4; variant++) begin
      shift = (3 * variant + 1) % NUM_SHIFTS;
      held = variant == 3 ? 130 : 113 + 3 * variant;
      void'(sweep(200, variant > 0));
      send_random_scalars();
      wait_outputs(shift, out_total[shift] + 200 - held, 5000);
      out_low[shift] = 1'b1;
      wait_fab(held + 90);
      out_low[shift] = 1'b0;
      wait_quiet(5000, "the sweep with a long stall");
    end
  endtask

  task automatic run_random();
    int length;
    int chunk;
    int choice;
    watchdog_cycles = 60000;
    chunk = $urandom_range(48, 1);
    start_block(chunk);
    for (int step = 0; step < 12; step++) begin
      for (int s = 0; s < NUM_SHIFTS; s++) begin
        out_ready_percent[s] = $urandom_range(3) == 0 ? $urandom_range(100, 30) : 100;
      end
      inbound_gap_percent = $urandom_range(2) == 0 ? $urandom_range(40) : 0;
      ingress_gap_percent = $urandom_range(2) == 0 ? $urandom_range(40) : 0;
      status_ready_percent = $urandom_range(2) == 0 ? $urandom_range(100, 20) : 100;
      choice = $urandom_range(9);
      if (choice == 0) begin
        wait_quiet(8000, "random traffic before a chunk change");
        chunk = $urandom_range(96, 1);
        send_chunk(chunk);
      end else if (choice == 1) begin
        send_freeze($urandom_range(NUM_SHIFTS - 1));
        send_init($urandom_range(NUM_SHIFTS - 1));
      end else if (choice == 2) begin
        send_shift($urandom_range(NUM_SHIFTS - 1), random_positive(118, 130));
      end else if (choice == 3) begin
        send_raw(4'($urandom_range(15, 7)), $urandom_range(15), $urandom_range(3));
      end
      length = $urandom_range(3) == 0 ? chunk * 2 : chunk;
      if ($urandom_range(4) == 0) begin
        void'(queue_sweep(length, 1'b1, 1'b1, 1'b0, $urandom_range(NUM_SHIFTS - 1), $urandom_range(length - 1)));
      end else begin
        void'(sweep(length, 1'b1));
      end
      if ($urandom_range(3) != 0) begin
        send_random_scalars();
      end
      if ($urandom_range(5) == 0) begin
        int shift;
        shift = $urandom_range(NUM_SHIFTS - 1);
        wait_core($urandom_range(100, 10));
        out_low[shift] = 1'b1;
        wait_fab($urandom_range(200, 1));
        out_low[shift] = 1'b0;
      end
    end
    wait_quiet(20000, "the random traffic");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    for (int s = 0; s < NUM_SHIFTS; s++) begin
      model_state[s] = shift_reset_state();
      tlast_error_flag[s] = 1'b0;
      inbound_took[s] = 1'b0;
      inbound_closed[s] = 1'b0;
      inbound_clearing[s] = 1'b0;
      ready_fall_edge[s] = 0;
      out_loads[s] = 0;
      out_last_load[s] = 0;
      out_core_reset[s] = 1'b0;
      inbound_packet_open[s] = 1'b0;
      inbound_accepted[s] = 0;
      inbound_hold_until[s] = 0;
      inbound_period[s] = 1;
      inbound_last_present[s] = -10;
      out_mode[s] = MODE_DEAD;
      out_count[s] = 0;
      out_length[s] = 1;
      out_total[s] = 0;
      out_low[s] = 1'b0;
      out_low_until[s] = 0;
      out_ready_percent[s] = 100;
    end
    plan_restart();
    $display("run %s, seed %0d, core_clk period %.3f ns, fab_clk period 0.909 ns", test_name, seed, core_period);

    // both resets fall before the first clock edge and are released between edges.
    // the reset synchronizers clear only on a falling edge, so a reset held low from time zero
    // would leave them at their start value until the first clock edge.
    #0.05;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    hold_reset_length();
    core_rst_n = 1'b1;
    #0.13;
    fab_rst_n = 1'b1;
    wait_core(2);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "bubbles": run_bubbles();
      "chunks": run_chunks();
      "converge": run_converge();
      "arith": run_arith();
      "fma_corners": run_fma_corners();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "resets": run_resets();
      "status_stall": run_status_stall();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

  // stop soon after the first error
  initial begin
    wait (error_count > 0);
    repeat (100) @(posedge core_clk);
    finish_run();
  end

endmodule
