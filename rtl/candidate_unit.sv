// Candidate unit
module candidate_unit (
  input  logic                                                   core_clk,
  input  logic                                                   core_reset_n,
  input  logic                                                   test_enable,

  // Control
  input  logic                                                   core_active,
  input  logic                                                   flush,
  input  logic                                                   clear_start,
  output logic                                                   clear_busy,

  // Completed probes, from the minimum tree: taken in one cycle, then pushed from its register
  input  logic                                                   queue_take,
  input  logic [occ_pkg::SLOT_W-1:0]                             push_slot,
  input  logic [occ_pkg::KEY_W-1:0]                              push_key,
  input  logic [occ_pkg::COUNT_W-1:0]                            push_min,
  input  logic                                                   push_pass,
  output logic                                                   queue_empty,
  output logic                                                   queue_full,

  // Slots
  input  logic [occ_pkg::SLOTS-1:0][occ_pkg::QUEUE_W-1:0]        slot_queue,
  input  logic [occ_pkg::SLOTS-1:0]                              slot_occupied,
  input  logic                                                   final_valid,
  input  logic [occ_pkg::SLOT_W-1:0]                             final_slot,

  // Refresh probe, taken on the walk lane
  output logic                                                   refresh_request_valid,
  output logic [occ_pkg::SLOT_W-1:0]                             refresh_slot,
  output logic [occ_pkg::KEY_W-1:0]                              refresh_key,
  input  logic                                                   refresh_taken,

  // Reports
  output logic                                                   report_valid,
  output logic [1:0]                                             report_kind,
  output logic [occ_pkg::QUEUE_W-1:0]                            report_queue,
  output logic [occ_pkg::KEY_W-1:0]                              report_key,
  output logic [occ_pkg::COUNT_W-1:0]                            report_count,
  output logic [occ_pkg::AGE_W-1:0]                              report_age,

  // Slots of queued and active probes
  output logic [occ_pkg::SLOTS-1:0]                              unit_busy
);

  localparam int SLOTS = occ_pkg::SLOTS;
  localparam int SLOT_W = occ_pkg::SLOT_W;
  localparam int KEY_W = occ_pkg::KEY_W;
  localparam int COUNT_W = occ_pkg::COUNT_W;
  localparam int AGE_W = occ_pkg::AGE_W;
  localparam int QUEUE_W = occ_pkg::QUEUE_W;
  localparam int ENTRIES = occ_pkg::ENTRIES;
  localparam int FIELD_W = occ_pkg::ENTRY_FIELD_W;
  localparam int INDEX_W = 3;
  localparam int RANK_W = COUNT_W + AGE_W + 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_W = 256;
  localparam int REFRESH_GAP = 32;
  localparam logic [AGE_W-1:0] AGE_LIMIT = '1;

  // Candidate queue
  logic [SLOT_W-1:0]                     queue_slot [QUEUE_DEPTH];
  logic [KEY_W-1:0]                      queue_key [QUEUE_DEPTH];
  logic [COUNT_W-1:0]                    queue_min [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                queue_pass;
  logic [QUEUE_DEPTH-1:0]                queue_clock;
  logic [1:0]                            queue_head;
  logic [1:0]                            queue_tail;
  logic [2:0]                            queue_count;
  logic                                  push_valid;
  logic [QUEUE_DEPTH-1:0]                queue_held;
  logic [QUEUE_DEPTH-1:0]                held_next;
  logic [SLOT_W-1:0]                     stored_slot;
  logic [SLOT_W-1:0]                     stored_slot_next;
  logic                                  head_stored;
  logic                                  head_ready;
  logic [SLOT_W-1:0]                     head_slot;
  logic [KEY_W-1:0]                      head_key;
  logic [COUNT_W-1:0]                    head_min;
  logic                                  head_pass;

  // Valid bits and replacement victims, by slot
  logic [SLOTS-1:0][ENTRIES-1:0]         entry_valid;
  logic [SLOTS-1:0]                      entry_write;
  logic [SLOTS-1:0]                      entry_clock;
  logic [INDEX_W-1:0]                    victim_index [SLOTS];
  logic [COUNT_W-1:0]                    victim_count [SLOTS];
  logic [AGE_W-1:0]                      victim_age [SLOTS];
  logic [SLOTS-1:0]                      victim_clock;

  // Sequencing
  logic                                  drop;
  logic                                  clear_active;
  logic                                  clear_writing;
  logic [5:0]                            clear_address;
  logic                                  start_final;
  logic                                  pop;
  logic                                  start_refresh;
  logic                                  head_stall;

  // Probe in its key cycle: compare, write a new key, read the count word
  logic                                  probe_valid;
  logic                                  probe_clock;
  logic [SLOT_W-1:0]                     probe_slot;
  logic [KEY_W-1:0]                      probe_key;
  logic [1:0][KEY_W-1:0]                 compare_key;
  logic [COUNT_W-1:0]                    probe_min;
  logic                                  probe_pass;
  logic [ENTRIES-1:0]                    probe_entries;
  logic                                  probe_free;
  logic [INDEX_W-1:0]                    probe_target;
  logic [ENTRIES-1:0]                    probe_target_onehot;
  logic [INDEX_W-1:0]                    probe_victim_index;
  logic [QUEUE_W-1:0]                    probe_queue;
  logic [COUNT_W-1:0]                    probe_victim_count;
  logic [AGE_W-1:0]                      probe_victim_age;
  logic                                  insert_pending;

  // Probe in its count cycle: write the count word
  logic                                  count_valid;
  logic                                  count_write;
  logic                                  count_clock;
  logic [SLOT_W-1:0]                     count_slot;
  logic [COUNT_W-1:0]                    count_min;
  logic [ENTRIES-1:0]                    count_entries;
  logic [ENTRIES-1:0][3:0]               count_equal;
  logic [ENTRIES-1:0]                    count_match;
  logic                                  count_replace;
  logic                                  count_full;
  logic                                  count_allowed;
  logic                                  count_pass;
  logic [INDEX_W-1:0]                    count_target;
  logic                                  count_clear;
  logic [ENTRIES-1:0]                    count_target_onehot;
  logic                                  count_insert;
  logic [ENTRIES-1:0]                    count_update;
  logic [ENTRIES-1:0]                    count_entries_next;

  // Head probe
  logic [ENTRIES-1:0]                    head_entries;
  logic                                  head_bypass;
  logic                                  head_fresh;

  // Victim search over the last written count word
  logic                                  last_valid;
  logic                                  last_clock;
  logic [SLOT_W-1:0]                     last_slot;
  logic [ENTRIES-1:0]                    last_entries;
  logic [ENTRIES-1:0][RANK_W-1:0]        last_rank;
  logic [1:0][RANK_W-1:0]                half_rank;
  logic [1:0][INDEX_W-1:0]               half_index;
  logic                                  search_valid;
  logic [SLOT_W-1:0]                     search_slot;
  logic [1:0][RANK_W-1:0]                search_rank;
  logic [1:0][INDEX_W-1:0]               search_index;
  logic [INDEX_W-1:0]                    last_victim;
  logic [COUNT_W-1:0]                    last_victim_count;
  logic [AGE_W-1:0]                      last_victim_age;

  // RAM ports
  logic                                  key_read;
  logic                                  key_write;
  logic                                  key_reread;
  logic                                  write_high;
  logic                                  count_read;
  logic                                  ram_enable_key_low;
  logic                                  ram_enable_key_high;
  logic                                  ram_enable_count;
  logic                                  ram_write_key_low;
  logic                                  ram_write_key_high;
  logic                                  ram_write_count;
  logic [SLOT_W-1:0]                     idle_address;
  logic [5:0]                            base_address;
  logic [5:0]                            key_address;
  logic [5:0]                            count_address;
  logic [WORD_W-1:0]                     write_key_low;
  logic [WORD_W-1:0]                     write_key_high;
  logic [WORD_W-1:0]                     write_count;
  logic [WORD_W-1:0]                     read_key_low;
  logic [WORD_W-1:0]                     read_key_high;
  logic [WORD_W-1:0]                     read_count_word;

  // Read word fields
  logic [ENTRIES-1:0][KEY_W-1:0]         read_key;
  logic [ENTRIES-1:0][COUNT_W-1:0]       read_count;
  logic [ENTRIES-1:0][AGE_W-1:0]         read_age;

  // One entry of the read words, for the replaced key, the final table or the refresh
  logic [ENTRIES-1:0]                    probe_select;
  logic [ENTRIES-1:0]                    select_onehot;
  logic [KEY_W-1:0]                      select_key;
  logic [COUNT_W-1:0]                    select_count;
  logic [AGE_W-1:0]                      select_age;

  // Key cycle decisions
  logic [ENTRIES-1:0][3:0]               key_equal;
  logic                                  above_victim;
  logic                                  insert_allowed;
  logic                                  replace;
  logic                                  full_after;
  logic [ENTRIES-1:0]                    target_onehot;
  logic [ENTRIES-1:0][KEY_W-1:0]         key_next;

  // Count cycle word
  logic [ENTRIES-1:0][COUNT_W-1:0]       count_next;
  logic [ENTRIES-1:0][AGE_W-1:0]         age_next;

  // Final reports
  logic [SLOTS-1:0]                      final_pending;
  logic [SLOTS-1:0]                      final_pending_next;
  logic                                  final_any;
  logic [QUEUE_W-1:0]                    final_queue [SLOTS];
  logic [SLOTS-1:0]                      final_clock;
  logic [SLOT_W-1:0]                     final_pick;
  logic [SLOTS-1:0]                      final_pick_onehot;
  logic                                  final_waiting;
  logic [ENTRIES-1:0]                    final_pick_entries;
  logic                                  final_active;
  logic                                  final_first;
  logic [SLOT_W-1:0]                     final_current;
  logic [QUEUE_W-1:0]                    final_current_queue;
  logic [QUEUE_W-1:0]                    final_pick_queue;
  logic [ENTRIES-1:0]                    final_entries;
  logic [ENTRIES-1:0]                    final_select;
  logic [ENTRIES-1:0]                    final_left;
  logic [INDEX_W:0]                      final_sent;

  // Refresh
  logic [SLOTS-1:0]                      refresh_eligible;
  logic [SLOTS-1:0]                      refresh_above;
  logic [SLOT_W-1:0]                     refresh_next;
  logic                                  refresh_picking;
  logic                                  refresh_ranking;
  logic                                  refresh_keying;
  logic [3:0][AGE_W:0]                   refresh_pair_rank;
  logic [3:0][INDEX_W-1:0]               refresh_pair_index;
  logic [3:0][AGE_W:0]                   refresh_rank;
  logic [3:0][INDEX_W-1:0]               refresh_rank_index;
  logic [SLOT_W-1:0]                     refresh_read_slot;
  logic [ENTRIES-1:0]                    refresh_entries;
  logic [INDEX_W-1:0]                    refresh_oldest;
  logic                                  refresh_reading;
  logic [ENTRIES-1:0]                    refresh_select;
  logic                                  refresh_clock;
  logic [$clog2(REFRESH_GAP)-1:0]        refresh_wait;
  logic                                  refresh_ready;
  logic                                  refresh_raise;
  logic                                  refresh_final;
  logic                                  refresh_stale;

  // Report register input
  logic                                  report_made;
  logic                                  probe_reported;
  logic                                  report_allowed;
  logic                                  report_make;
  logic [1:0]                            report_make_kind;
  logic [QUEUE_W-1:0]                    report_make_queue;
  logic [KEY_W-1:0]                      report_make_key;
  logic [COUNT_W-1:0]                    report_make_count;
  logic [AGE_W-1:0]                      report_make_age;

  // Add one to an age, saturating
  function automatic logic [AGE_W-1:0] older(input logic [AGE_W-1:0] age);
    return (age == AGE_LIMIT) ? age : age + 1'b1;
  endfunction

  // Add two to an age, saturating
  function automatic logic [AGE_W-1:0] older_twice(input logic [AGE_W-1:0] age);
    return (age >= AGE_LIMIT - 1'b1) ? AGE_LIMIT : age + AGE_W'(2);
  endfunction

  // Find the lowest set bit of an entry mask
  function automatic logic [INDEX_W-1:0] lowest_entry(input logic [ENTRIES-1:0] mask);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (mask[entry]) begin
        index = INDEX_W'(entry);
      end
    end
    return index;
  endfunction

  // Compare two ranks by bytes, all at once, which keeps the compare off a long carry chain
  function automatic logic rank_below(input logic [RANK_W-1:0] rank, input logic [RANK_W-1:0] other,
                                      input logic or_equal);
    logic [2:0] below;
    logic [2:0] equal;
    for (int part = 0; part < 3; part++) begin
      below[part] = rank[8 * part +: 8] < other[8 * part +: 8];
      equal[part] = rank[8 * part +: 8] == other[8 * part +: 8];
    end
    return below[2] | (equal[2] & below[1]) | (equal[2] & equal[1] & (below[0] | (or_equal & equal[0])));
  endfunction

  // Keep the lowest set bit of an entry mask alone, each bit from the bits below it at once
  function automatic logic [ENTRIES-1:0] lowest_entry_onehot(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] result;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result[entry] = mask[entry] & ~(|(mask & ((ENTRIES'(1) << entry) - 1'b1)));
    end
    return result;
  endfunction

  assign drop = flush | clear_active;
  assign clear_busy = clear_active;

  // Count the queue from the cycle that the minimum tree takes a probe, so that empty and full read as if
  // the probe were already stored
  assign queue_empty = queue_count == '0;
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);

  // Register whether any place is held and the first one's slot, so that the head's slot needs no
  // pointer decode. The first place of the next cycle may be the one written in this cycle.
  always_comb begin
    logic [1:0] first;
    held_next = queue_held;
    if (push_valid) begin
      held_next[queue_tail] = 1'b1;
    end
    if (pop) begin
      held_next[queue_head] = 1'b0;
    end
    first = queue_head + 2'(pop);
    stored_slot_next = (push_valid & ~queue_held[first]) ? push_slot : queue_slot[first];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || drop) begin
      push_valid <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_held <= '0;
      head_stored <= 1'b0;
      stored_slot <= '0;
    end else begin
      push_valid <= queue_take;
      if (push_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_held <= held_next;
      head_stored <= |held_next;
      stored_slot <= stored_slot_next;
      queue_count <= queue_count + 3'(queue_take) - 3'(pop);
    end
  end

  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (core_clk),
      .enable      (push_valid & (queue_tail == 2'(place))),
      .test_enable (test_enable),
      .gated_clk   (queue_clock[place])
    );

    logic [SLOT_W-1:0]  slot;
    logic [KEY_W-1:0]   key;
    logic [COUNT_W-1:0] minimum;
    logic               pass;

    always_ff @(posedge queue_clock[place]) begin
      slot <= push_slot;
      key <= push_key;
      minimum <= push_min;
      pass <= push_pass;
    end

    assign queue_slot[place] = slot;
    assign queue_key[place] = key;
    assign queue_min[place] = minimum;
    assign queue_pass[place] = pass;
  end

  // Take the head from its place, or straight from the push register while nothing is stored
  assign head_ready = head_stored | push_valid;
  assign head_slot = head_stored ? stored_slot : push_slot;
  assign head_key = head_stored ? queue_key[queue_head] : push_key;
  assign head_min = head_stored ? queue_min[queue_head] : push_min;
  assign head_pass = head_stored ? queue_pass[queue_head] : push_pass;

  // A probe reads its keys (A), then compares them, reads its count word and writes its key into a free
  // entry (B), then writes the count word and its valid bits (C). The next probe's keys can be read in C,
  // but not for the same full slot, whose victim is found from that word two cycles later.

  // Take the head's valid bits and victim, bypassing the count stage and the search
  assign head_fresh = count_valid & (count_slot == head_slot);
  assign head_entries = head_fresh ? count_entries_next : entry_valid[head_slot];
  assign head_bypass = search_valid & (search_slot == head_slot);

  // Hold a full slot's probe until its victim is found. The slot's word then stands in the count stage or
  // in the search's input register, so the stall needs no lookup of the valid bits.
  assign head_stall = head_fresh ? count_full : (last_valid & (last_slot == head_slot) & (&last_entries));
  assign refresh_reading = refresh_picking | refresh_ranking;
  assign start_final = ~drop & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading & final_waiting;
  assign pop = ~drop & ~probe_valid & ~insert_pending & ~final_active & ~refresh_reading & ~final_any
               & head_ready & ~head_stall;
  assign start_refresh = ~drop & core_active & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading
                         & ~refresh_keying & ~final_any & queue_empty & ~refresh_request_valid & refresh_ready
                         & (|refresh_eligible);

  // Select the addresses from registered state. The probe, final and refresh stages never overlap, so
  // only the idle choice has an order. The probe's slot is chosen last, since a replacement in C decides it.
  assign idle_address = final_waiting ? final_pick : head_ready ? head_slot : refresh_next;
  assign base_address = clear_active ? clear_address
                        : {1'b0, final_active ? final_current : refresh_reading ? refresh_read_slot : idle_address};
  assign key_address = (~clear_active & (probe_valid | insert_pending)) ? {1'b0, probe_slot} : base_address;
  assign count_address = (~clear_active & (probe_valid | count_valid)) ? {1'b0, probe_slot} : base_address;

  // Enable the RAMs from registered state, never from a compare of this cycle's read word. A probe with
  // a free entry writes its key there in B whether it inserts or not, since the valid bit decides. A probe
  // of a full slot reads its keys again in B and writes the victim's word in C only if it replaces, so the
  // written word comes from a fresh read. The next pop then waits a cycle.
  assign key_read = ~clear_active & ~probe_valid
                    & (count_valid | head_ready | final_waiting | final_active | refresh_reading);
  assign key_write = ~clear_active & ((probe_valid & probe_free) | insert_pending);
  assign key_reread = ~clear_active & probe_valid & ~probe_free;
  assign count_read = ~clear_active
                      & (probe_valid | final_waiting | final_active | refresh_reading
                         | (refresh_ready & ~refresh_request_valid & (|refresh_eligible)));

  assign write_high = probe_valid ? probe_target[2] : count_target[2];
  assign ram_write_key_low = clear_writing | (key_write & ~write_high);
  assign ram_write_key_high = clear_writing | (key_write & write_high);
  assign ram_write_count = clear_writing | (~clear_active & count_valid);
  assign ram_enable_key_low = ram_write_key_low | key_read | key_reread;
  assign ram_enable_key_high = ram_write_key_high | key_read | key_reread;
  assign ram_enable_count = ram_write_count | count_read;

  candidate_ram u_key_low_ram (
    .clk        (core_clk),
    .enable     (ram_enable_key_low),
    .write      (ram_write_key_low),
    .address    (key_address),
    .write_data (write_key_low),
    .read_data  (read_key_low)
  );

  candidate_ram u_key_high_ram (
    .clk        (core_clk),
    .enable     (ram_enable_key_high),
    .write      (ram_write_key_high),
    .address    (key_address),
    .write_data (write_key_high),
    .read_data  (read_key_high)
  );

  candidate_ram u_count_ram (
    .clk        (core_clk),
    .enable     (ram_enable_count),
    .write      (ram_write_count),
    .address    (count_address),
    .write_data (write_count),
    .read_data  (read_count_word)
  );

  // Split the read words into entries
  assign read_key = {read_key_high, read_key_low};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_count[entry] = read_count_word[FIELD_W * entry + AGE_W +: COUNT_W];
      read_age[entry] = read_count_word[FIELD_W * entry +: AGE_W];
    end
  end

  // Select one entry of the read words by one-hot lines, which the final and refresh stages register. A
  // probe reads a key from the word only to report a replaced victim, so its line is the victim's.
  assign probe_select = ENTRIES'(1) << probe_victim_index;
  assign select_onehot = probe_valid ? probe_select : final_active ? final_select : refresh_select;

  always_comb begin
    select_key = '0;
    select_count = '0;
    select_age = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_key = select_key | (read_key[entry] & {KEY_W{select_onehot[entry]}});
      select_count = select_count | (read_count[entry] & {COUNT_W{select_onehot[entry]}});
      select_age = select_age | (read_age[entry] & {AGE_W{select_onehot[entry]}});
    end
  end

  // Clear every word after reset and on request. The first cycle loads a zero key and count into the
  // probe registers and marks every entry as written, so that the normal write path writes zeros.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || clear_start) begin
      clear_active <= 1'b1;
      clear_writing <= 1'b0;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_writing <= 1'b1;
      if (clear_writing) begin
        clear_address <= clear_address + 1'b1;
        if (clear_address == '1) begin
          clear_active <= 1'b0;
          clear_writing <= 1'b0;
        end
      end
    end
  end

  // Take the head probe. The stage flags here and below need no reset of their own, because a reset sets
  // clear_active, whose drop clears them.
  always_ff @(posedge core_clk) begin
    probe_valid <= pop;
    count_valid <= probe_valid & ~drop;
    count_write <= probe_valid & ~drop;
  end

  // Load the probe registers in every cycle without a probe in B, so that their gate's enable comes from
  // registers and not from the pop. Only a popped probe is marked valid.
  clock_gate u_probe_gate (
    .clk         (core_clk),
    .enable      (~probe_valid | clear_active),
    .test_enable (test_enable),
    .gated_clk   (probe_clock)
  );

  always_ff @(posedge probe_clock) begin
    probe_slot <= head_slot;
    probe_key <= clear_active ? '0 : head_key;
    compare_key <= {2{clear_active ? '0 : head_key}};
    probe_min <= head_min;
    probe_pass <= head_pass;
    probe_queue <= slot_queue[head_slot];
    probe_entries <= head_entries;
    probe_victim_index <= head_bypass ? last_victim : victim_index[head_slot];
    probe_victim_count <= head_bypass ? last_victim_count : victim_count[head_slot];
    probe_victim_age <= head_bypass ? last_victim_age : victim_age[head_slot];
  end

  // Target the free entry, else the slot's victim: as an index for the write enables, and one-hot, taken
  // straight from the valid bits, for the written word's selects, which fan out to every key bit
  assign probe_free = ~(&probe_entries);
  assign probe_target = probe_free ? lowest_entry(~probe_entries) : probe_victim_index;
  assign probe_target_onehot = probe_free ? lowest_entry_onehot(~probe_entries) : probe_select;

  // Compare each key RAM's word with the copy of the key that stands beside that RAM and does nothing else
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        key_equal[entry][quarter] = read_key[entry][16 * quarter +: 16] == compare_key[entry / 4][16 * quarter +: 16];
      end
    end
  end

  // Compare the minimum with the victim's count by halves, which keeps the compare off a long chain
  assign above_victim = (probe_min[15:8] > probe_victim_count[15:8])
                        | ((probe_min[15:8] == probe_victim_count[15:8]) & (probe_min[7:0] > probe_victim_count[7:0]));
  assign insert_allowed = probe_pass & (probe_free | above_victim);

  // Decide in B whether the probe replaces and whether the slot ends full, since in C these steer the key
  // RAMs and the next pop. A full slot stays full unless a failing probe matches, and a slot with a free
  // entry fills only by an insert into its last one.
  always_comb begin
    logic match_any;
    match_any = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_any = match_any | (probe_entries[entry] & (&key_equal[entry]));
    end
    replace = ~probe_free & probe_pass & above_victim & ~match_any;
    if (probe_free) begin
      full_after = probe_pass & ~match_any & (&(probe_entries | target_onehot));
    end else begin
      full_after = probe_pass | ~match_any;
    end
  end

  assign target_onehot = {ENTRIES{clear_active}} | (probe_valid ? probe_target_onehot : count_target_onehot);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      key_next[entry] = target_onehot[entry] ? probe_key : read_key[entry];
    end
  end

  assign write_key_low = key_next[3:0];
  assign write_key_high = key_next[7:4];

  // Register the compare in quarters and finish it in C, so that its flops stay beside the key RAMs. Write
  // the count word, where matched and inserted entries take the minimum with age 0 and the other valid
  // entries age.
  clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (probe_valid | clear_active),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_slot <= probe_slot;
    count_min <= clear_active ? '0 : probe_min;
    count_entries <= probe_entries;
    count_equal <= key_equal;
    count_replace <= replace;
    count_full <= full_after;
    count_allowed <= insert_allowed;
    count_pass <= probe_pass;
    count_target <= probe_target;
    count_clear <= clear_active;
  end

  always_comb begin
    count_target_onehot = '0;
    count_target_onehot[count_target] = 1'b1;
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      count_match[entry] = count_entries[entry] & (&count_equal[entry]);
    end
  end

  assign count_insert = count_allowed & ~(|count_match);
  assign count_update = count_match | (count_target_onehot & {ENTRIES{count_insert}}) | {ENTRIES{count_clear}};
  assign count_entries_next = (count_entries & ~(count_match & {ENTRIES{~count_pass}}))
                              | (count_target_onehot & {ENTRIES{count_insert}});
  assign insert_pending = count_valid & count_replace;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (count_update[entry]) begin
        count_next[entry] = count_min;
        age_next[entry] = '0;
      end else begin
        count_next[entry] = read_count[entry];
        age_next[entry] = count_entries[entry] ? older(read_age[entry]) : read_age[entry];
      end
    end
  end

  always_comb begin
    write_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_count[FIELD_W * entry +: FIELD_W] = {count_next[entry], age_next[entry]};
    end
  end

  // Keep the written word for the victim search of the next two cycles, with the ages already stepped
  // for the rank
  always_ff @(posedge core_clk) begin
    last_valid <= count_valid & ~drop;
  end

  clock_gate u_last_gate (
    .clk         (core_clk),
    .enable      (count_valid),
    .test_enable (test_enable),
    .gated_clk   (last_clock)
  );

  // Rank the entries as the word is kept: lowest count, then oldest, then lowest index, with invalid entries
  // last. A replacing probe ages the other entries first, so ranks and the victim's age are one step older
  // than the word as written. The ranks are registered whole, so that the search starts at a flop.
  always_ff @(posedge last_clock) begin
    last_slot <= count_slot;
    last_entries <= count_entries_next;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (count_update[entry]) begin
        last_rank[entry] <= {~count_entries_next[entry], count_min, ~AGE_W'(1)};
      end else begin
        last_rank[entry] <= {~count_entries_next[entry], read_count[entry], ~older_twice(read_age[entry])};
      end
    end
  end

  // Search the ranks over two cycles: the best of each half with all pairs compared at once, then
  // the better half. A tie goes to the lower index.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [3:0][3:0] beats;
      for (int entry = 0; entry < 4; entry++) begin
        for (int other = 0; other < 4; other++) begin
          beats[entry][other] = rank_below(last_rank[4 * half + entry], last_rank[4 * half + other], other >= entry);
        end
      end
      half_rank[half] = '0;
      half_index[half] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        if (&beats[entry]) begin
          half_rank[half] = half_rank[half] | last_rank[4 * half + entry];
          half_index[half] = half_index[half] | INDEX_W'(4 * half + entry);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    search_valid <= last_valid & ~drop;
    search_slot <= last_slot;
    search_rank <= half_rank;
    search_index <= half_index;
  end

  always_comb begin
    if (rank_below(search_rank[1], search_rank[0], 1'b0)) begin
      last_victim = search_index[1];
      {last_victim_count, last_victim_age} = search_rank[1][COUNT_W+AGE_W-1:0];
    end else begin
      last_victim = search_index[0];
      {last_victim_count, last_victim_age} = search_rank[0][COUNT_W+AGE_W-1:0];
    end
    last_victim_age = ~last_victim_age;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_victim
    clock_gate u_victim_gate (
      .clk         (core_clk),
      .enable      (search_valid & (search_slot == SLOT_W'(slot))),
      .test_enable (test_enable),
      .gated_clk   (victim_clock[slot])
    );

    logic [INDEX_W-1:0] index;
    logic [COUNT_W-1:0] count;
    logic [AGE_W-1:0]   age;

    always_ff @(posedge victim_clock[slot]) begin
      index <= last_victim;
      count <= last_victim_count;
      age <= last_victim_age;
    end

    assign victim_index[slot] = index;
    assign victim_count[slot] = count;
    assign victim_age[slot] = age;
  end

  // Hold the valid bits, each slot on its own clock gate, written from a copy of count_valid that spares
  // the pop its load. They need no reset of their own, because a reset sets clear_active, whose drop
  // opens every gate and clears them in each cycle it lasts.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entries
    assign entry_write[slot] = drop | (count_write & (count_slot == SLOT_W'(slot))) | (final_first & (final_current == SLOT_W'(slot)));

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write[slot]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[slot])
    );

    logic [ENTRIES-1:0] valid;

    always_ff @(posedge entry_clock[slot]) begin
      if (count_write & ~drop & (count_slot == SLOT_W'(slot))) begin
        valid <= count_entries_next;
      end else begin
        valid <= '0;
      end
    end

    assign entry_valid[slot] = valid;
  end

  // Find the lowest set bit of a slot mask, by groups of eight so that the search is a tree
  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [SLOTS-1:0] mask);
    logic [3:0] any;
    logic [3:0][INDEX_W-1:0] group_lowest;
    logic [1:0] group;
    for (int part = 0; part < 4; part++) begin
      any[part] = |mask[8 * part +: 8];
      group_lowest[part] = lowest_entry(mask[8 * part +: 8]);
    end
    group = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : any[3] ? 2'd3 : 2'd0;
    return {group, group_lowest[group]};
  endfunction

  // Keep the lowest set bit of a slot mask alone, by groups of eight
  function automatic logic [SLOTS-1:0] lowest_slot_onehot(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] result;
    logic below;
    below = 1'b0;
    for (int part = 0; part < 4; part++) begin
      result[8 * part +: 8] = below ? 8'd0 : lowest_entry_onehot(mask[8 * part +: 8]);
      below = below | (|mask[8 * part +: 8]);
    end
    return result;
  endfunction

  // Pick the lowest pending slot a cycle ahead, leaving out the slot that starts now. Both picks are
  // found at once. Only a start or a drop clears a pending slot, and a start never clears the new pick,
  // so the pick waits in the next cycle unless a drop came.
  always_ff @(posedge core_clk) begin
    logic [SLOTS-1:0] rest;
    rest = final_pending & ~final_pick_onehot;
    final_pick <= start_final ? lowest_slot(rest) : lowest_slot(final_pending);
    final_pick_onehot <= start_final ? lowest_slot_onehot(rest) : lowest_slot_onehot(final_pending);
    final_waiting <= ~drop & (start_final ? (|rest) : (|final_pending));
  end

  // Clear the slot's valid bits in the first reporting cycle, when nothing else can touch the slot. Whether
  // any slot is pending is registered beside the mask, so that the pop waits on one flop.
  always_comb begin
    final_pending_next = start_final ? (final_pending & ~final_pick_onehot) : final_pending;
    if (final_valid & core_active) begin
      final_pending_next[final_slot] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || drop) begin
      final_pending <= '0;
      final_any <= 1'b0;
      final_active <= 1'b0;
      final_first <= 1'b0;
    end else begin
      final_first <= start_final;
      final_pending <= final_pending_next;
      final_any <= |final_pending_next;
      if (start_final) begin
        final_active <= 1'b1;
      end else if (final_active & ~(|final_entries)) begin
        final_active <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_final
    clock_gate u_final_gate (
      .clk         (core_clk),
      .enable      (final_valid & (final_slot == SLOT_W'(slot))),
      .test_enable (test_enable),
      .gated_clk   (final_clock[slot])
    );

    logic [QUEUE_W-1:0] queue;

    always_ff @(posedge final_clock[slot]) begin
      queue <= slot_queue[slot];
    end

    assign final_queue[slot] = queue;
  end

  // Read the valid bits of the slot whose final table or refresh starts
  always_comb begin
    final_pick_entries = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      final_pick_entries = final_pick_entries | (entry_valid[slot] & {ENTRIES{final_pick_onehot[slot]}});
    end
  end

  always_comb begin
    final_pick_queue = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      final_pick_queue = final_pick_queue | (final_queue[slot] & {QUEUE_W{final_pick_onehot[slot]}});
    end
  end

  // Send the freed slot's table, one entry a cycle, re-reading the word each cycle
  assign final_left = final_entries & ~final_select;

  // Load the next slot's table in every cycle before its reports start, which keeps start_final off
  // these registers
  always_ff @(posedge core_clk) begin
    if (!final_active) begin
      final_current <= final_pick;
      final_current_queue <= final_pick_queue;
      final_entries <= final_pick_entries;
      final_select <= lowest_entry_onehot(final_pick_entries);
      final_sent <= '0;
    end else if (|final_entries) begin
      final_entries <= final_left;
      final_select <= lowest_entry_onehot(final_left);
      final_sent <= final_sent + 1'b1;
    end
  end

  // Refresh the oldest entry of the next slot with entries: read twice to pick the entry, then take its
  // key. A probe that rewrites the slot withdraws a waiting request, whose key may then be stale.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      refresh_eligible[slot] <= (|entry_valid[slot]) & slot_occupied[slot] & ~final_pending[slot];
    end
  end

  // Find the next eligible slot above the last one refreshed, else the lowest, a cycle ahead
  always_ff @(posedge core_clk) begin
    logic [SLOTS-1:0] above;
    above = refresh_eligible & refresh_above;
    refresh_next <= (|above) ? lowest_slot(above) : lowest_slot(refresh_eligible);
  end

  // Find the oldest valid entry, lowest index on a tie, with pairs in the first read cycle and the
  // rest in the second
  always_comb begin
    logic [ENTRIES-1:0][AGE_W:0] rank;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rank[entry] = {refresh_entries[entry], read_age[entry]};
    end
    for (int pair = 0; pair < 4; pair++) begin
      if (rank[2 * pair + 1] > rank[2 * pair]) begin
        refresh_pair_rank[pair] = rank[2 * pair + 1];
        refresh_pair_index[pair] = INDEX_W'(2 * pair + 1);
      end else begin
        refresh_pair_rank[pair] = rank[2 * pair];
        refresh_pair_index[pair] = INDEX_W'(2 * pair);
      end
    end
  end

  // Compare all pairs of pairs at once
  always_comb begin
    logic [3:0][3:0] beats;
    for (int pair = 0; pair < 4; pair++) begin
      for (int other = 0; other < 4; other++) begin
        if (other < pair) begin
          beats[pair][other] = refresh_rank[pair] > refresh_rank[other];
        end else begin
          beats[pair][other] = refresh_rank[pair] >= refresh_rank[other];
        end
      end
    end
    refresh_oldest = '0;
    for (int pair = 0; pair < 4; pair++) begin
      if (&beats[pair]) begin
        refresh_oldest = refresh_oldest | refresh_rank_index[pair];
      end
    end
  end

  assign refresh_final = final_valid & (final_slot == refresh_read_slot);
  assign refresh_raise = refresh_keying & (|refresh_entries) & ~refresh_stale & ~refresh_final;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      refresh_stale <= 1'b0;
      refresh_request_valid <= 1'b0;
      refresh_above <= '1;
      refresh_wait <= '0;
      refresh_ready <= 1'b1;
    end else begin
      if (start_refresh) begin
        refresh_stale <= 1'b0;
      end else if (refresh_final) begin
        refresh_stale <= 1'b1;
      end
      if (refresh_keying) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          refresh_above[slot] <= SLOT_W'(slot) > refresh_read_slot;
        end
      end
      if (drop | ~core_active) begin
        refresh_request_valid <= 1'b0;
      end else if (refresh_request_valid) begin
        if (refresh_taken | (final_valid & (final_slot == refresh_slot)) | (probe_valid & (probe_slot == refresh_slot))) begin
          refresh_request_valid <= 1'b0;
        end
      end else begin
        refresh_request_valid <= refresh_raise;
      end
      if (refresh_request_valid & refresh_taken) begin
        refresh_wait <= '0;
        refresh_ready <= 1'b0;
      end else if (!refresh_ready) begin
        refresh_wait <= refresh_wait + 1'b1;
        if (refresh_wait == '1) begin
          refresh_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    refresh_picking <= start_refresh;
    refresh_ranking <= refresh_picking & ~drop;
    refresh_keying <= refresh_ranking & ~drop;
    if (start_refresh) begin
      refresh_read_slot <= refresh_next;
      refresh_entries <= entry_valid[refresh_next];
    end
    if (refresh_picking) begin
      refresh_rank <= refresh_pair_rank;
      refresh_rank_index <= refresh_pair_index;
    end
    if (refresh_ranking) begin
      refresh_select <= ENTRIES'(1) << refresh_oldest;
    end
  end

  clock_gate u_refresh_gate (
    .clk         (core_clk),
    .enable      (refresh_keying),
    .test_enable (test_enable),
    .gated_clk   (refresh_clock)
  );

  always_ff @(posedge refresh_clock) begin
    refresh_slot <= refresh_read_slot;
    refresh_key <= select_key;
  end

  // Make this cycle's report. In the key cycle the fields follow from the registered decisions alone
  // (a full slot and a passing probe can only remove the victim, otherwise the probe's own key
  // is removed or inserted), so only the valid bit waits for the compare, which the count stage
  // finishes in the next cycle.
  always_comb begin
    report_make = 1'b0;
    report_make_kind = occ_pkg::REPORT_INSERT;
    report_make_queue = probe_queue;
    report_make_key = probe_key;
    report_make_count = probe_min;
    report_make_age = '0;
    if (probe_valid) begin
      if (!(probe_free & probe_pass)) begin
        report_make_kind = occ_pkg::REPORT_REMOVE;
      end
      if (!probe_free & probe_pass) begin
        report_make_key = select_key;
        report_make_count = probe_victim_count;
        report_make_age = probe_victim_age;
      end
    end else if (insert_pending) begin
      report_make = 1'b1;
    end else if (final_active) begin
      report_make = 1'b1;
      report_make_queue = final_current_queue;
      if (|final_entries) begin
        report_make_kind = occ_pkg::REPORT_FINAL;
        report_make_key = select_key;
        report_make_count = select_count;
        report_make_age = select_age;
      end else begin
        report_make_kind = occ_pkg::REPORT_END;
        report_make_key = '0;
        report_make_count = COUNT_W'(final_sent);
      end
    end
  end

  // Register the report, and report nothing while sampling is off
  always_ff @(posedge core_clk) begin
    report_made <= report_make;
    report_allowed <= core_active & ~drop;
  end

  assign probe_reported = count_valid & (((|count_match) & ~count_pass) | count_insert);
  assign report_valid = report_allowed & (report_made | probe_reported);

  always_ff @(posedge core_clk) begin
    report_kind <= report_make_kind;
    report_queue <= report_make_queue;
    report_key <= report_make_key;
    report_count <= report_make_count;
    report_age <= report_make_age;
  end

  // Mark the slots that queued or active probes carry, and the refresh in preparation
  always_comb begin
    unit_busy = '0;
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if (queue_held[place]) begin
        unit_busy[queue_slot[place]] = 1'b1;
      end
    end
    if (push_valid) begin
      unit_busy[push_slot] = 1'b1;
    end
    if (probe_valid) begin
      unit_busy[probe_slot] = 1'b1;
    end
    if (count_valid) begin
      unit_busy[count_slot] = 1'b1;
    end
    if (refresh_reading | refresh_keying) begin
      unit_busy[refresh_read_slot] = 1'b1;
    end
    if (refresh_request_valid) begin
      unit_busy[refresh_slot] = 1'b1;
    end
  end

endmodule
