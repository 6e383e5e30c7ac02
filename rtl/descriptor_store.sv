module descriptor_store #(
  parameter int INTAKE_ENTRIES = 16,
  parameter int PARK_RESERVE = 8,
  parameter int PARK_ENTRIES = PARK_RESERVE + 3
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // slot allocation for the intake
  output logic                              alloc_valid,
  output logic [9:0]                        alloc_slot,
  input  logic                              alloc_take,
  output logic [10:0]                       free_slots,
  output logic                              intake_room,
  output logic                              park_room,

  // descriptor write from the intake
  input  logic                              enqueue_valid,
  input  logic [9:0]                        enqueue_slot,
  input  logic [63:0]                       enqueue_word,

  // written map query
  input  logic [9:0]                        written_query_slot,
  output logic                              written_query_hit,

  // read port, data two cycles after the request
  input  logic                              read_valid,
  input  logic [9:0]                        read_slot,
  output logic [63:0]                       read_word,

  // chained read of plain messages, data one cycle after the request: the slot of a register, or the
  // link of the word delivered in the same cycle; the read port goes first. The query tells whether a
  // slot was written a cycle ago, so that a read answered in the last cycle is judged by it.
  output logic                              chain_busy,
  input  logic                              chain_valid,
  input  logic                              chain_follow,
  input  logic [9:0]                        chain_slot,
  input  logic [9:0]                        chain_query_slot,
  output logic                              chain_query_hit,
  output logic                              chain_query_new,

  // progress write
  input  logic                              park_valid,
  input  logic [9:0]                        park_slot,
  input  logic [63:0]                       park_word,

  // slot release
  input  logic                              release_valid,
  input  logic [9:0]                        release_slot
);

  localparam int BANKS = 4;
  localparam int ENTRIES = PARK_ENTRIES + INTAKE_ENTRIES;

  // the first 64 slots of each bank are the dummy tails that the tail bank sweep links
  localparam logic [10:0] INITIAL_FREE_SLOTS = 11'd768;

  logic [1023:0] written;
  logic [1023:0] free;

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  logic release_staged;
  logic [9:0] release_staged_slot;
  logic park_staged;
  logic [9:0] park_staged_slot;
  logic [63:0] park_staged_word;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][9:0] entry_slot;
  logic [ENTRIES-1:0][63:0] entry_word;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_kill;
  logic [ENTRIES-1:0] drained;
  logic [INTAKE_ENTRIES-1:0] intake_free;
  logic [BANKS-1:0][ENTRIES-1:0] pending;
  logic [BANKS-1:0][ENTRIES-1:0] first_pending;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] drain;
  logic [ENTRIES-1:0] match;

  logic read_active;
  logic [9:0] read_active_slot;
  logic chain_now;
  logic [9:0] read_now_slot;
  logic [1:0] read_bank;
  logic staged_match;
  logic bypass_hit;
  logic [63:0] bypass_word;
  logic [1:0] read_done_bank;
  logic bypass_hit_done;
  logic [63:0] bypass_word_done;

  logic [BANKS-1:0] prefetch_valid;
  logic [BANKS-1:0][7:0] prefetch_index;
  logic [BANKS-1:0] bank_exhausted;
  logic [BANKS-1:0] fill_wanted;
  logic search_valid;
  logic [1:0] search_bank;
  logic [1:0] search_rotate;
  logic search_found;
  logic [7:0] search_index;
  logic claim_valid;
  logic [1:0] claim_bank;
  logic [7:0] claim_index;
  logic [BANKS-1:0] take;
  logic [1:0] rotate;
  logic [1:0] alloc_bank;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  // first free slot of a bank, searched in groups of 16
  function automatic logic [8:0] first_free(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0] group;
    logic [15:0] group_bits;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*16 +: 16];
    end
    group = lowest_set(group_any);
    group_bits = bits[group*16 +: 16];
    first_free = {|group_any, group, lowest_set(group_bits)};
  endfunction

  // banks
  sram_256x64 desc0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 desc1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 desc2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 desc3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // input registers
  // releases and parks come late in the dispatch side's cycle, so they act one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      release_staged <= 1'b0;
      park_staged <= 1'b0;
    end else begin
      read_active <= read_valid;
      release_staged <= release_valid;
      park_staged <= park_valid;
    end
    read_active_slot <= read_slot;
    release_staged_slot <= release_slot;
    park_staged_slot <= park_slot;
    park_staged_word <= park_word;
  end

  // the read port's request waits a cycle in its register; a chained read goes to the banks at once,
  // in a cycle in which the register holds no request
  assign chain_busy = read_active;
  assign chain_now = chain_valid && !read_active;
  assign read_now_slot = read_active ? read_active_slot : (chain_follow ? read_word[9:0] : chain_slot);
  assign read_bank = read_now_slot[9:8];

  // pending writes
  // park entries come first, then intake entries; a new write to a slot cancels the one still
  // pending for it, so a slot has at most one entry and the order between entries is free
  // the pool has room to spare, so an entry that drains in this cycle is left free until the next,
  // which keeps the drains, and with them the chained read's late bank, out of the intake's room
  assign intake_free = ~entry_valid[ENTRIES-1:PARK_ENTRIES];

  always_comb begin
    entry_load = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        entry_load[PARK_ENTRIES-1:0] = '0;
        entry_load[i] = park_staged;
      end
    end
    for (int i = ENTRIES - 1; i >= PARK_ENTRIES; i--) begin
      if (intake_free[i - PARK_ENTRIES]) begin
        entry_load[ENTRIES-1:PARK_ENTRIES] = '0;
        entry_load[i] = enqueue_valid;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_kill[i] = (enqueue_valid && entry_slot[i] == enqueue_slot) || (park_staged && entry_slot[i] == park_staged_slot);
    end
  end

  assign intake_room = intake_free != '0;

  // intake entries drain oldest first, so that an entry tends to stay until the insert of its
  // message reads it, and that read then leaves the bank to a drain; older[i][j] for i < j
  logic [INTAKE_ENTRIES-1:0][INTAKE_ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INTAKE_ENTRIES; i++) begin
      for (int j = i + 1; j < INTAKE_ENTRIES; j++) begin
        if (entry_load[PARK_ENTRIES + i])
          older[i][j] <= 1'b0;
        else if (entry_load[PARK_ENTRIES + j])
          older[i][j] <= 1'b1;
      end
    end
  end

  // a request of the read port whose slot has an intake write pending is answered from the pool, so
  // it leaves its bank to a drain. The compare is on registered state only, apart from the bypass
  // compare, which also serves the chained read's late slot.
  logic read_active_pooled;
  logic [BANKS-1:0] read_active_bank;

  always_comb begin
    read_active_pooled = 1'b0;
    for (int i = PARK_ENTRIES; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_slot[i] == read_active_slot)
        read_active_pooled = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      read_active_bank[b] = read_active && !read_active_pooled && read_active_slot[9:8] == 2'(b);
    end
  end

  // pending writes by bank, parks in entry order before intake writes by age
  logic [BANKS-1:0][INTAKE_ENTRIES-1:0] oldest_intake;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        pending[b][i] = entry_valid[i] && entry_slot[i][9:8] == 2'(b);
      end
      for (int i = 0; i < INTAKE_ENTRIES; i++) begin
        oldest_intake[b][i] = pending[b][PARK_ENTRIES + i];
        for (int j = 0; j < INTAKE_ENTRIES; j++) begin
          if (j < i && pending[b][PARK_ENTRIES + j] && older[j][i])
            oldest_intake[b][i] = 1'b0;
          if (j > i && pending[b][PARK_ENTRIES + j] && !older[i][j])
            oldest_intake[b][i] = 1'b0;
        end
      end
    end
  end

  // bank access, reads first
  // a bank that is read does not drain, so its write mux carries the read's pending word
  // the write data and address of a drain come from registered state only, and the read's slot,
  // which a chained read takes from the bank's output, selects late
  logic [BANKS-1:0][7:0] drain_address;
  logic [63:0] match_word;

  always_comb begin
    match_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_slot[i] == read_now_slot;
      if (match[i])
        match_word = match_word | entry_word[i];
    end
    drained = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_pending[b] = '0;
      if (pending[b][PARK_ENTRIES-1:0] != '0)
        first_pending[b][PARK_ENTRIES-1:0] = pending[b][PARK_ENTRIES-1:0] & ~(pending[b][PARK_ENTRIES-1:0] - 1'b1);
      else
        first_pending[b][ENTRIES-1:PARK_ENTRIES] = oldest_intake[b];
      drain_address[b] = '0;
      bank_write_data[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (first_pending[b][i]) begin
          drain_address[b] = drain_address[b] | entry_slot[i][7:0];
          bank_write_data[b] = bank_write_data[b] | entry_word[i];
        end
      end
      bank_read[b] = read_active_bank[b] || (chain_now && read_bank == 2'(b));
      drain[b] = pending[b] != '0 && !bank_read[b];
      bank_enable[b] = bank_read[b] || drain[b];
      bank_write[b] = !bank_read[b];
      bank_address[b] = bank_read[b] ? read_now_slot[7:0] : drain_address[b];
      if (drain[b]) begin
        drained = drained | first_pending[b];
      end
    end
  end

  logic [ENTRIES-1:0] entry_valid_next;
  assign entry_valid_next = (entry_valid & ~drained & ~entry_kill) | entry_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // room for parks that can wait
  // a bank that is read in every cycle cannot drain, and grants, whose inserts read the banks and
  // park their victims, cannot be stalled. Entries leave the class windows and the windows pick
  // only while this flag is set. While it is clear an unmoved victim is taken whenever one is
  // left, so a window evicts at most two moved entries, and PARK_RESERVE covers four windows.
  // The flag acts a cycle after it is formed, so it counts the park presented now and the one
  // that it may still let through.
  localparam int LOAD_W = $clog2(PARK_ENTRIES + 3);
  logic [LOAD_W-1:0] park_load;

  // a chained read takes its bank from the bank output late in the cycle, so the count takes the
  // drains as the read port alone leaves them, and one entry more while a chained read may hold a bank
  logic [ENTRIES-1:0] drained_early;
  logic [PARK_ENTRIES-1:0] park_held;
  always_comb begin
    drained_early = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pending[b] != '0 && !read_active_bank[b])
        drained_early = drained_early | first_pending[b];
    end
    park_held = (entry_valid[PARK_ENTRIES-1:0] & ~drained_early[PARK_ENTRIES-1:0] & ~entry_kill[PARK_ENTRIES-1:0])
              | entry_load[PARK_ENTRIES-1:0];
    park_load = LOAD_W'(1) + LOAD_W'(chain_now);
    for (int i = 0; i < PARK_ENTRIES; i++)
      park_load = park_load + LOAD_W'(park_held[i]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      park_room <= 1'b0;
    else if (park_valid)
      park_room <= park_load + LOAD_W'(1) <= LOAD_W'(PARK_ENTRIES - PARK_RESERVE);
    else
      park_room <= park_load <= LOAD_W'(PARK_ENTRIES - PARK_RESERVE);
  end

  // entry contents
  for (genvar i = 0; i < PARK_ENTRIES; i++) begin : parks
    logic entry_clk;
    logic [9:0] slot;
    logic [63:0] word;

    clock_gate gate (
      .clk_in      (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= park_staged_slot;
      word <= park_staged_word;
    end

    assign entry_slot[i] = slot;
    assign entry_word[i] = word;
  end

  // the intake's progress field is always zero
  for (genvar i = PARK_ENTRIES; i < ENTRIES; i++) begin : intakes
    logic entry_clk;
    logic [9:0] slot;
    logic [27:0] handle;
    logic [23:0] fields;

    clock_gate gate (
      .clk_in      (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= enqueue_slot;
      handle <= enqueue_word[63:36];
      fields <= enqueue_word[23:0];
    end

    assign entry_slot[i] = slot;
    assign entry_word[i] = {handle, 12'd0, fields};
  end

  // read bypass of pending writes, the staged park being the youngest
  assign staged_match = park_staged && park_staged_slot == read_now_slot;
  assign bypass_hit = staged_match || match != '0;
  assign bypass_word = staged_match ? park_staged_word : match_word;

  always_ff @(posedge clk) begin
    read_done_bank <= read_bank;
    bypass_hit_done <= bypass_hit;
    bypass_word_done <= bypass_word;
  end

  // the slot written by the last cycle's enqueue was not yet written when that cycle read it
  logic       enqueue_last;
  logic [9:0] enqueue_last_slot;
  always_ff @(posedge clk) begin
    enqueue_last_slot <= enqueue_slot;
    if (!reset_n)
      enqueue_last <= 1'b0;
    else
      enqueue_last <= enqueue_valid;
  end

  assign read_word = bypass_hit_done ? bypass_word_done : bank_read_data[read_done_bank];

  // written map
  for (genvar group = 0; group < 16; group++) begin : written_groups
    logic group_clk;
    logic set_hit;
    logic clear_hit;
    logic [63:0] bits;

    assign set_hit = enqueue_valid && enqueue_slot[9:6] == 4'(group);
    assign clear_hit = release_staged && release_staged_slot[9:6] == 4'(group);

    clock_gate gate (
      .clk_in      (clk),
      .enable      (set_hit || clear_hit || !reset_n),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!reset_n) begin
        bits <= '0;
      end else begin
        for (int i = 0; i < 64; i++) begin
          if (set_hit && enqueue_slot[5:0] == 6'(i)) begin
            bits[i] <= 1'b1;
          end
          if (clear_hit && release_staged_slot[5:0] == 6'(i)) begin
            bits[i] <= 1'b0;
          end
        end
      end
    end

    assign written[group*64 +: 64] = bits;
  end

  assign written_query_hit = written[written_query_slot];
  assign chain_query_hit = written[chain_query_slot];
  assign chain_query_new = enqueue_last && enqueue_last_slot == chain_query_slot;

  // free map
  for (genvar group = 0; group < 16; group++) begin : free_groups
    localparam logic [1:0] QUARTER = 2'(group % 4);
    logic group_clk;
    logic claim_hit;
    logic release_hit;
    logic [63:0] bits;

    assign claim_hit = claim_valid && {claim_bank, claim_index[7:6]} == 4'(group);
    assign release_hit = release_staged && release_staged_slot[9:6] == 4'(group);

    clock_gate gate (
      .clk_in      (clk),
      .enable      (claim_hit || release_hit || !reset_n),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!reset_n) begin
        bits <= (QUARTER == 2'd0) ? '0 : '1;
      end else begin
        for (int i = 0; i < 64; i++) begin
          if (claim_hit && claim_index[5:0] == 6'(i)) begin
            bits[i] <= 1'b0;
          end
          if (release_hit && release_staged_slot[5:0] == 6'(i)) begin
            bits[i] <= 1'b1;
          end
        end
      end
    end

    assign free[group*64 +: 64] = bits;
  end

  // free slot search, one bank a cycle, in turn among the banks whose prefetch is empty
  // the claim lands one cycle after the search, so the bank being claimed is not searched
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_wanted[b] = !prefetch_valid[b] && !bank_exhausted[b] && !(claim_valid && claim_bank == 2'(b));
    end
    search_valid = fill_wanted != '0;
    search_bank = search_rotate;
    for (int step = BANKS - 1; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = search_rotate + 2'(step);
      if (fill_wanted[candidate]) begin
        search_bank = candidate;
      end
    end
    {search_found, search_index} = first_free(free[search_bank*256 +: 256]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_valid <= 1'b0;
      search_rotate <= '0;
      bank_exhausted <= '0;
    end else begin
      claim_valid <= search_valid && search_found;
      if (search_valid) begin
        search_rotate <= search_bank + 2'd1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (release_staged && release_staged_slot[9:8] == 2'(b)) begin
          bank_exhausted[b] <= 1'b0;
        end else if (search_valid && !search_found && search_bank == 2'(b)) begin
          bank_exhausted[b] <= 1'b1;
        end
      end
    end
    claim_bank <= search_bank;
    claim_index <= search_index;
  end

  // one prefetched slot a bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = alloc_take && alloc_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (claim_valid && claim_bank == 2'(b)) begin
          prefetch_valid[b] <= 1'b1;
        end else if (take[b]) begin
          prefetch_valid[b] <= 1'b0;
        end
      end
    end
    if (claim_valid) begin
      prefetch_index[claim_bank] <= claim_index;
    end
  end

  // allocation, banks in turn
  always_comb begin
    alloc_valid = 1'b0;
    alloc_bank = rotate;
    for (int step = BANKS - 1; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = rotate + 2'(step);
      if (prefetch_valid[candidate]) begin
        alloc_valid = 1'b1;
        alloc_bank = candidate;
      end
    end
  end

  assign alloc_slot = {alloc_bank, prefetch_index[alloc_bank]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate <= '0;
    end else if (alloc_take) begin
      rotate <= alloc_bank + 2'd1;
    end
  end

  // slots not yet taken by the intake, prefetched ones included
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_slots <= INITIAL_FREE_SLOTS;
    end else begin
      free_slots <= free_slots - 11'(alloc_take) + 11'(release_staged);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!alloc_take || alloc_valid) else $error("slot taken with no prefetched slot");
      assert (!park_staged || !(&entry_valid[PARK_ENTRIES-1:0])) else $error("park with no free write entry");
      assert (!release_staged || written[release_staged_slot]) else $error("release of an unwritten slot");
      assert (!enqueue_valid || enqueue_word[35:24] == '0) else $error("descriptor written with progress");
    end
  end

endmodule
