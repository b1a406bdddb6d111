// Control unit with the register file, search sequencer and slot hand-off.
module sce_control #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // REGISTER ACCESS
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [11:2]          reg_address,
  input  logic [31:0]          reg_write_data,
  input  logic [3:0]           reg_strobe,
  output logic                 reg_ack,
  output logic [31:0]          reg_read_data,
  output logic                 reg_error,
  output logic                 irq_level,

  // BROADCAST
  input  logic                 bc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]          bc_data,           // bits 39:37 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // ROUNDS AND CLEAN SAMPLES
  input  logic                 round_start,
  input  logic                 overrun,
  input  logic                 clean_valid,

  // LANES
  input  logic [8*LANES-1:0]   active,
  input  logic [8*LANES-1:0]   auto_release,
  output logic [8*LANES-1:0]   release_slots,
  output logic [LANES-1:0]     install_valid,
  output logic [2:0]           install_slot,
  output logic [31:0]          install_freq,
  output logic [3:0]           mu_shift,
  output logic [4:0]           kp_shift,
  output logic [4:0]           ki_shift,
  output logic [4:0]           wmin,
  output logic [4:0]           rel_level,
  output logic [7:0]           rel_time,

  // SEARCH
  output logic                 acq_run,
  output logic [31:0]          acq_word,
  input  logic                 record_start,
  input  logic                 record_done,
  input  logic                 search_busy,
  input  logic                 search_done,
  input  logic [3:0]           candidate_valid,
  input  logic [3:0][31:0]     candidate_offset,
  output logic [7:0]           window,
  output logic [31:0]          threshold
);

  localparam int SLOTS = 8 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SET_BITS = (SLOTS > 12) ? SLOTS : 12;
  localparam int RECORD_LAST = 32863;              // index of the completing clean sample
  localparam logic [31:0] BLOCK_ID = 32'h5CE0_0000 + 32'(LANES);

  // Register words, address bits 5:2 below 0x040
  localparam int ID_WORD           = 0;
  localparam int CTRL_WORD         = 1;
  localparam int LOOP_WORD         = 2;
  localparam int WEAK_WORD         = 3;
  localparam int SEARCH_WORD       = 4;
  localparam int THRESHOLD_WORD    = 5;
  localparam int STATUS_WORD       = 6;
  localparam int EVENT_WORD        = 7;
  localparam int IRQ_ENABLE_WORD   = 8;
  localparam int ACTIVE_WORD       = 9;
  localparam int RELEASE_WORD      = 10;
  localparam int HARM_ENABLE_WORD  = 11;
  localparam int PLAN_WORD         = 12;
  localparam int INSTALL_FREQ_WORD = 13;
  localparam int INSTALL_WORD      = 14;

  // EVENT bits
  localparam int HANDOFF = 0;
  localparam int RELEASE = 1;
  localparam int OVERRUN = 2;
  localparam int FULL    = 3;
  localparam int DROPPED = 4;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [3:0] lowest_entry(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOT_BITS-1:0] lowest_slot(input logic [SLOTS-1:0] bits);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = SLOT_BITS'(i);
      end
    end
    return index;
  endfunction

  // Within 2 bins: |difference| <= 2^18, signed modulo 2^32
  function automatic logic near_word(input logic [31:0] difference);
    return difference[31:18] == '0 || difference[31:18] == '1 || difference == 32'h0004_0000;
  endfunction

  // REGISTERS
  logic        search_en_q;
  logic [7:0]  settle_q;
  logic [4:0]  event_q;
  logic [4:0]  irq_enable_q;
  logic [15:0] harm_enable_q;
  logic [7:0]  plan_q;
  logic [31:0] install_word_q;                    // INSTALL_FREQ
  logic [31:0] harm_q [16];
  logic [31:0] slot_freq_q [SLOTS];
  logic [3:0]  slot_entry_q [SLOTS];
  logic [SLOTS-1:0] release_q;

  // SEQUENCER STATE
  logic [3:0]  base_q;                            // entry of the record in capture, else of the last one
  logic        base_after_q;                      // next record takes the enabled entry after base_q
  logic [3:0]  acq_entry_q;                       // entry of the next record
  logic        capture_q;
  logic        search_running;
  logic        capture_stale_q;
  logic [15:0] record_count_q;
  logic [12:0] settle_count_q;
  logic [11:0] clean_number_q;                    // number of the next clean sample
  logic [11:0] round_number_q;                    // number of the current round
  logic        pending_q;
  logic        pending_stale_q;
  logic [3:0]  pending_entry_q;
  logic [11:0] due_round_q;
  logic        abandon_due_q;

  // SEARCH RESULT
  logic [31:0] candidate_q [4];
  logic [3:0]  candidate_valid_q;
  logic [SLOTS-1:0] exclude_q [4];
  logic        walk_busy_q;
  logic        walk_convert_q;
  logic [1:0]  walk_candidate_q;
  logic [SLOT_BITS-1:0] walk_slot_q;
  logic        pick_valid_q;
  logic        pick_match_q;
  logic [31:0] pick_word_q;
  logic [1:0]  pick_candidate_q;
  logic [SLOT_BITS-1:0] pick_slot_q;
  logic        result_ready_q;
  logic [31:0] pending_word_q;

  // INSTALL STATE
  logic        round_start_q;                     // cycle 2 of a round
  logic        software_pending_q;
  logic        software_armed_q;
  logic [SLOT_BITS-1:0] software_slot_q;
  logic [3:0]  software_entry_q;
  logic [31:0] software_word_q;
  logic        install_round_q;
  logic        install_last_q;

  // REGISTER DECODE
  logic        write_access;
  logic        general_hit;
  logic        harm_hit;
  logic        slot_freq_hit;
  logic        slot_entry_hit;
  logic [3:0]  general_index;
  logic [3:0]  harm_index;
  logic [4:0]  slot_index;
  logic [15:0] general_write;
  logic [SET_BITS-1:0] set_bits;                  // write data on its strobed byte lanes

  assign write_access   = reg_request & reg_write;
  assign general_index  = reg_address[5:2];
  assign harm_index     = reg_address[5:2];
  assign slot_index     = reg_address[6:2];
  assign general_hit    = reg_address[11:6] == 6'd0 && general_index != 4'd15;
  assign harm_hit       = reg_address[11:6] == 6'd1;
  assign slot_freq_hit  = reg_address[11:7] == 5'd1 && slot_index < 5'd24;
  assign slot_entry_hit = reg_address[11:7] == 5'd2 && slot_index < 5'd24;
  assign general_write  = (write_access && general_hit) ? 16'(1) << general_index : '0;

  always_comb begin
    for (int i = 0; i < SET_BITS; i++) begin
      set_bits[i] = reg_write_data[i] & reg_strobe[i/8];
    end
  end

  // READ VALUES
  logic [31:0] general_read [16];
  logic [31:0] slot_freq_view [32];
  logic [31:0] slot_entry_view [32];
  logic [31:0] general_value;
  logic [31:0] harm_value;
  logic [31:0] write_value;
  logic [31:0] harm_write_value;


  always_comb begin
    general_read[ID_WORD]           = BLOCK_ID;
    general_read[CTRL_WORD]         = {31'd0, search_en_q};
    general_read[LOOP_WORD]         = {11'd0, ki_shift, 3'd0, kp_shift, 4'd0, mu_shift};
    general_read[WEAK_WORD]         = {8'd0, rel_time, 3'd0, rel_level, 3'd0, wmin};
    general_read[SEARCH_WORD]       = {8'd0, settle_q, 8'd0, window};
    general_read[THRESHOLD_WORD]    = threshold;
    general_read[STATUS_WORD]       = {24'd0, base_q, 1'b0, pending_q, capture_q, search_running};
    general_read[EVENT_WORD]        = {27'd0, event_q};
    general_read[IRQ_ENABLE_WORD]   = {27'd0, irq_enable_q};
    general_read[ACTIVE_WORD]       = 32'(active);
    general_read[RELEASE_WORD]      = '0;
    general_read[HARM_ENABLE_WORD]  = {16'd0, harm_enable_q};
    general_read[PLAN_WORD]         = {24'd0, plan_q};
    general_read[INSTALL_FREQ_WORD] = install_word_q;
    general_read[INSTALL_WORD]      = '0;
    general_read[15]                = '0;
  end

  for (genvar g = 0; g < 32; g++) begin : g_slot_view
    if (g < SLOTS) begin : g_built
      assign slot_freq_view[g]  = slot_freq_q[g];
      assign slot_entry_view[g] = {28'd0, slot_entry_q[g]};
    end else begin : g_absent
      assign slot_freq_view[g]  = '0;
      assign slot_entry_view[g] = '0;
    end
  end

  assign general_value    = general_read[general_index];
  assign harm_value       = harm_q[harm_index];
  assign write_value      = merge_bytes(general_value, reg_write_data, reg_strobe);
  assign harm_write_value = merge_bytes(harm_value, reg_write_data, reg_strobe);

  // Read data and error are held by the bridge at reg_ack, while the address is still stable
  always_comb begin
    reg_read_data = '0;
    if (general_hit) begin
      reg_read_data = general_value;
    end else if (harm_hit) begin
      reg_read_data = harm_value;
    end else if (slot_freq_hit) begin
      reg_read_data = slot_freq_view[slot_index];
    end else if (slot_entry_hit) begin
      reg_read_data = slot_entry_view[slot_index];
    end
  end

  assign reg_error = !(general_hit || harm_hit || slot_freq_hit || slot_entry_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_request;
    end
  end

  // HARMONIC LIST WRITES
  logic        bc_write;
  logic [15:0] bc_hit;
  logic [15:0] harm_apb_hit;
  logic [15:0] apb_enable;
  logic [15:0] enable_next;
  logic [15:0] entry_written;                     // entries that count as written this cycle

  assign bc_write      = bc_valid & ~rst;
  assign bc_hit        = bc_write ? 16'(1) << bc_data[35:32] : '0;
  assign harm_apb_hit  = (write_access && harm_hit) ? 16'(1) << harm_index : '0;
  assign apb_enable    = general_write[HARM_ENABLE_WORD] ? write_value[15:0] : harm_enable_q;
  assign enable_next   = (apb_enable & ~bc_hit) | (bc_hit & {16{bc_data[36]}});
  assign entry_written = harm_apb_hit | (apb_enable ^ harm_enable_q) | bc_hit;

  for (genvar e = 0; e < 16; e++) begin : g_harm
    logic        harm_clk;
    logic [31:0] word_q;

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | harm_apb_hit[e] | bc_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (harm_clk)
    );

    // A broadcast to the same entry in the same cycle wins over the APB write
    always_ff @(posedge harm_clk) begin
      if (rst) begin
        word_q <= '0;
      end else if (bc_hit[e]) begin
        word_q <= bc_data[31:0];
      end else begin
        word_q <= harm_write_value;
      end
    end

    assign harm_q[e] = word_q;
  end

  // CONTROL REGISTERS
  logic [4:0] event_set;
  logic [4:0] event_clear;

  assign event_clear = general_write[EVENT_WORD] ? set_bits[4:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_en_q    <= 1'b0;
      mu_shift       <= 4'd6;
      kp_shift       <= 5'd4;
      ki_shift       <= 5'd20;
      wmin           <= 5'd4;
      rel_level      <= 5'd3;
      rel_time       <= 8'd0;
      window         <= 8'd32;
      settle_q       <= 8'd8;
      threshold      <= 32'h0000_1000;
      event_q        <= '0;
      irq_enable_q   <= '0;
      harm_enable_q  <= '0;
      plan_q         <= '0;
      install_word_q <= '0;
      irq_level      <= 1'b0;
    end else begin
      if (general_write[CTRL_WORD]) begin
        search_en_q <= write_value[0];
      end
      if (general_write[LOOP_WORD]) begin
        mu_shift <= write_value[3:0];
        kp_shift <= write_value[12:8];
        ki_shift <= write_value[20:16];
      end
      if (general_write[WEAK_WORD]) begin
        wmin      <= write_value[4:0];
        rel_level <= write_value[12:8];
        rel_time  <= write_value[23:16];
      end
      if (general_write[SEARCH_WORD]) begin
        window   <= write_value[7:0];
        settle_q <= write_value[23:16];
      end
      if (general_write[THRESHOLD_WORD]) begin
        threshold <= write_value;
      end
      if (general_write[IRQ_ENABLE_WORD]) begin
        irq_enable_q <= write_value[4:0];
      end
      if (general_write[INSTALL_FREQ_WORD]) begin
        install_word_q <= write_value;
      end
      if (bc_write) begin
        plan_q <= bc_data[47:40];
      end
      harm_enable_q <= enable_next;
      event_q       <= (event_q & ~event_clear) | event_set;
      irq_level     <= |(event_q & irq_enable_q);
    end
  end

  // SLOT RELEASE
  logic [SLOTS-1:0] entry_release;
  logic [SLOTS-1:0] release_write;

  for (genvar g = 0; g < SLOTS; g++) begin : g_entry_release
    assign entry_release[g] = active[g] & entry_written[slot_entry_q[g]];
  end

  assign release_write = general_write[RELEASE_WORD] ? set_bits[SLOTS-1:0] : '0;

  // A release bit is held until the round start that applies it
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= '0;
    end else begin
      release_q <= (round_start ? '0 : release_q) | release_write | entry_release;
    end
  end

  assign release_slots = release_q;

  // SEARCH SEQUENCE
  // Like the acquisition, the sequencer acts only at clean samples, so both keep the same record.
  logic        sample_start;
  logic        record_last;
  logic        abandon_point;
  logic [3:0]  first_entry;
  logic [15:0] from_first;
  logic [12:0] settle_length;

  assign search_running = search_en_q & (|harm_enable_q);
  assign acq_run = search_running & (capture_q | (settle_count_q == '0 & harm_enable_q[acq_entry_q]));
  assign acq_word = harm_q[acq_entry_q];
  assign sample_start = clean_valid & acq_run & ~capture_q;
  assign record_last = clean_valid & acq_run & capture_q & (record_count_q == 16'(RECORD_LAST));
  assign abandon_point = clean_valid & abandon_due_q & (clean_number_q == due_round_q);

  assign first_entry = base_q + 4'(base_after_q);
  assign from_first = harm_enable_q & (16'hFFFF << first_entry);

  // A settle of 0 still skips one clean sample, because only a sample with acq_run low abandons a record
  assign settle_length = (settle_q == '0) ? 13'd1 : {settle_q, 5'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      base_q          <= '0;
      base_after_q    <= 1'b0;
      acq_entry_q     <= '0;
      capture_q       <= 1'b0;
      capture_stale_q <= 1'b0;
      record_count_q  <= '0;
      settle_count_q  <= '0;
      clean_number_q  <= '0;
    end else begin
      acq_entry_q <= (|from_first) ? lowest_entry(from_first) : lowest_entry(harm_enable_q);

      if (clean_valid) begin
        clean_number_q <= clean_number_q + 12'd1;
      end

      // A search that stops drops its record and settle, and starts again from the lowest entry
      if (clean_valid && !search_running) begin
        capture_q      <= 1'b0;
        base_q         <= '0;
        base_after_q   <= 1'b0;
        settle_count_q <= '0;
      end else begin
        if (sample_start) begin
          base_q       <= acq_entry_q;
          base_after_q <= 1'b1;
        end
        if (abandon_point) begin
          capture_q      <= 1'b0;
          settle_count_q <= settle_length;
          if (capture_q || sample_start) begin
            base_after_q <= 1'b0;
          end
        end else if (record_last) begin
          capture_q <= 1'b0;
        end else if (sample_start) begin
          capture_q <= 1'b1;
        end else if (clean_valid && settle_count_q != '0) begin
          settle_count_q <= settle_count_q - 13'd1;
        end
      end

      if (sample_start) begin
        record_count_q  <= 16'd1;
        capture_stale_q <= entry_written[acq_entry_q];
      end else begin
        if (clean_valid && capture_q) begin
          record_count_q <= record_count_q + 16'd1;
        end
        capture_stale_q <= capture_stale_q | entry_written[base_q];
      end
    end
  end

  // HAND-OFF DUE
  logic        due_now;
  logic        due_next;
  logic        handoff_due;
  logic [3:0]  eligible;
  logic [1:0]  chosen;
  logic        free_any;
  logic [SLOT_BITS-1:0] free_slot;
  logic        handoff_go;
  logic        software_go;
  logic        install_go;
  logic [SLOT_BITS-1:0] install_target;
  logic [31:0] install_word;
  logic [3:0]  install_entry;
  logic [31:0] pending_word;

  assign due_now     = pending_q & (round_number_q == due_round_q);
  assign due_next    = pending_q & (round_number_q + 12'd1 == due_round_q);
  assign handoff_due = round_start_q & due_now;

  for (genvar i = 0; i < 4; i++) begin : g_eligible
    assign eligible[i] = candidate_valid_q[i] & ~|(exclude_q[i] & active);
  end

  assign chosen      = eligible[0] ? 2'd0 : eligible[1] ? 2'd1 : eligible[2] ? 2'd2 : 2'd3;
  assign free_any    = ~&active;
  assign free_slot   = lowest_slot(~active);
  assign handoff_go  = handoff_due & ~pending_stale_q & (|eligible) & free_any;
  assign software_go = round_start_q & software_armed_q & software_pending_q
                     & ~due_now & ~due_next & ~install_last_q;
  assign install_go  = handoff_go | software_go;

  assign install_target = handoff_go ? free_slot : software_slot_q;
  assign install_word   = handoff_go ? candidate_q[chosen] : software_word_q;
  assign install_entry  = handoff_go ? pending_entry_q : software_entry_q;
  assign pending_word   = harm_q[pending_entry_q];

  assign event_set[HANDOFF] = handoff_go;
  assign event_set[RELEASE] = |auto_release;
  assign event_set[OVERRUN] = overrun;
  assign event_set[FULL]    = handoff_due & ~pending_stale_q & (|eligible) & ~free_any;
  assign event_set[DROPPED] = handoff_due & pending_stale_q;

  // PENDING RECORD
  always_ff @(posedge clk) begin
    if (rst) begin
      round_number_q  <= '1;
      round_start_q   <= 1'b0;
      pending_q       <= 1'b0;
      pending_stale_q <= 1'b0;
      pending_entry_q <= '0;
      due_round_q     <= '0;
      abandon_due_q   <= 1'b0;
    end else begin
      round_start_q <= round_start;
      if (round_start) begin
        round_number_q <= round_number_q + 12'd1;
      end

      // Hand-off due in round t_k + 2048, which is t_k with bit 11 inverted
      if (record_last) begin
        pending_q       <= 1'b1;
        pending_stale_q <= capture_stale_q | entry_written[base_q];
        pending_entry_q <= base_q;
        due_round_q     <= clean_number_q ^ 12'h800;
      end else begin
        if (handoff_due) begin
          pending_q <= 1'b0;
        end
        pending_stale_q <= pending_stale_q | entry_written[pending_entry_q];
      end

      if (handoff_go) begin
        abandon_due_q <= 1'b1;
      end else if (abandon_point) begin
        abandon_due_q <= 1'b0;
      end
    end
  end

  // EXCLUSION WALK
  // A record that is not stale still finds its latched word in HARM, so the word is read there.
  always_ff @(posedge clk) begin
    pending_word_q <= pending_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy_q    <= 1'b0;
      pick_valid_q   <= 1'b0;
      result_ready_q <= 1'b0;
    end else begin
      pick_valid_q <= walk_busy_q & ~walk_convert_q;

      if (search_done) begin
        walk_busy_q      <= 1'b1;
        walk_convert_q   <= 1'b1;
        walk_candidate_q <= '0;
        walk_slot_q      <= '0;
        result_ready_q   <= 1'b0;
      end else if (walk_busy_q) begin
        if (walk_convert_q) begin
          walk_convert_q <= 1'b0;
        end else if (walk_slot_q == SLOT_BITS'(SLOTS - 1)) begin
          walk_slot_q      <= '0;
          walk_convert_q   <= 1'b1;
          walk_candidate_q <= walk_candidate_q + 2'd1;
          walk_busy_q      <= walk_candidate_q != 2'd3;
        end else begin
          walk_slot_q <= walk_slot_q + SLOT_BITS'(1);
        end
      end

      if (record_last) begin
        result_ready_q <= 1'b0;
      end else if (pick_valid_q && pick_candidate_q == 2'd3 && pick_slot_q == SLOT_BITS'(SLOTS - 1)) begin
        result_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_done) begin
      for (int i = 0; i < 4; i++) begin
        candidate_q[i] <= candidate_offset[i];
      end
      candidate_valid_q <= candidate_valid;
    end else if (walk_busy_q && walk_convert_q) begin
      candidate_q[walk_candidate_q] <= candidate_q[walk_candidate_q] + pending_word_q;
    end

    pick_word_q      <= slot_freq_q[walk_slot_q];
    pick_match_q     <= slot_entry_q[walk_slot_q] == pending_entry_q;
    pick_candidate_q <= walk_candidate_q;
    pick_slot_q      <= walk_slot_q;

    if (pick_valid_q) begin
      exclude_q[pick_candidate_q][pick_slot_q] <= pick_match_q
                                                  & near_word(candidate_q[pick_candidate_q] - pick_word_q);
    end
  end

  // INSTALLS
  always_ff @(posedge clk) begin
    if (rst) begin
      software_pending_q <= 1'b0;
      software_armed_q   <= 1'b0;
      install_round_q    <= 1'b0;
      install_last_q     <= 1'b0;
      install_valid      <= '0;
    end else begin
      if (general_write[INSTALL_WORD] && reg_strobe[0] && set_bits[4:0] < 5'(SLOTS)) begin
        software_pending_q <= 1'b1;
        software_slot_q    <= set_bits[SLOT_BITS-1:0];
        software_entry_q   <= set_bits[11:8];
        software_word_q    <= install_word_q;
      end else if (software_go) begin
        software_pending_q <= 1'b0;
      end

      // A due hand-off holds off the next software install even when it installs nothing
      if (round_start) begin
        software_armed_q <= software_pending_q;
        install_last_q   <= install_round_q;
        install_round_q  <= 1'b0;
      end else if (install_go || handoff_due) begin
        install_round_q <= 1'b1;
      end

      for (int l = 0; l < LANES; l++) begin
        install_valid[l] <= install_go && 32'(install_target) / 8 == l;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install_go) begin
      install_slot <= install_target[2:0];
      install_freq <= install_word;
    end
  end

  // Every install also records its word and entry for the slot
  for (genvar g = 0; g < SLOTS; g++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    logic [31:0] freq_q;
    logic [3:0]  entry_q;

    assign slot_load = install_go && install_target == SLOT_BITS'(g);

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        freq_q  <= '0;
        entry_q <= '0;
      end else begin
        freq_q  <= install_word;
        entry_q <= install_entry;
      end
    end

    assign slot_freq_q[g]  = freq_q;
    assign slot_entry_q[g] = entry_q;
  end

  // ASSERTIONS
  // The checks wait for the first reset, because a simulation may start from
  // random register values. The flag is a bit, so it starts at 0 in every
  // simulator, and synthesis drops these registers because only the checks
  // read them.
  bit         reset_applied;
  logic [1:0] sample_start_recent_q;
  logic [1:0] record_last_recent_q;

  always_ff @(posedge clk) begin
    sample_start_recent_q <= {sample_start_recent_q[0], sample_start};
    record_last_recent_q  <= {record_last_recent_q[0], record_last};
    if (rst) begin
      reset_applied <= 1'b1;
    end

    if (!rst && reset_applied) begin
      assert (!handoff_due || result_ready_q);
      assert (!search_done || (pending_q && !walk_busy_q));
      assert (!record_last || (!pending_q && !search_busy));
      assert (!record_start || sample_start || (|sample_start_recent_q));
      assert (!record_done || record_last || (|record_last_recent_q));
    end
  end

endmodule
