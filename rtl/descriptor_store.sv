module descriptor_store #(
  parameter int POOL = 10,
  parameter int PARK_RESERVE = 3
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // slot allocation for the intake
  output logic                              alloc_valid,
  output logic [9:0]                        alloc_slot,
  input  logic                              alloc_take,
  output logic [10:0]                       free_slots_next,
  output logic                              intake_room,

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

  // progress write
  input  logic                              park_valid,
  input  logic [9:0]                        park_slot,
  input  logic [63:0]                       park_word,

  // slot release
  input  logic                              release_valid,
  input  logic [9:0]                        release_slot
);

  localparam int BANKS = 4;

  // the first 64 slots of each bank are the dummy tails that the tail bank sweep links
  localparam logic [10:0] INITIAL_FREE_SLOTS = 11'd768;

  logic [1023:0] written;
  logic [1023:0] free;

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  logic [POOL-1:0] entry_valid;
  logic [POOL-1:0][1:0] entry_bank;
  logic [POOL-1:0][7:0] entry_index;
  logic [POOL-1:0][63:0] entry_word;
  logic [POOL-1:0][POOL-1:0] older;
  logic [POOL-1:0] entry_free;
  logic [POOL-1:0] intake_entry;
  logic [POOL-1:0] park_entry;
  logic [POOL-1:0] drained;
  logic [BANKS-1:0][POOL-1:0] oldest;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] drain;
  logic [BANKS-1:0][7:0] drain_index;
  logic [POOL-1:0] match;
  logic [4:0] free_count;

  logic read_active;
  logic [9:0] read_active_slot;
  logic [1:0] read_bank;
  logic bypass_hit;
  logic [63:0] bypass_word;
  logic [1:0] read_done_bank;
  logic bypass_hit_done;
  logic [63:0] bypass_word_done;

  logic [BANKS-1:0] prefetch_valid;
  logic [BANKS-1:0][7:0] prefetch_index;
  logic [BANKS-1:0] bank_found;
  logic [BANKS-1:0][7:0] bank_first;
  logic [BANKS-1:0] claim;
  logic [BANKS-1:0] take;
  logic [1:0] rotate;
  logic [1:0] alloc_bank;
  logic [10:0] free_slots;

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

  // read request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= read_valid;
    end
    read_active_slot <= read_slot;
  end

  assign read_bank = read_active_slot[9:8];

  // pending writes: one pool for all banks, drained oldest first in each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POOL; i++) begin
        oldest[b][i] = entry_valid[i] && entry_bank[i] == 2'(b);
        for (int j = 0; j < POOL; j++) begin
          if (entry_valid[j] && entry_bank[j] == 2'(b) && older[j][i]) begin
            oldest[b][i] = 1'b0;
          end
        end
      end
    end
  end

  // bank access, reads first
  always_comb begin
    drained = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_active && read_bank == 2'(b);
      drain[b] = oldest[b] != '0 && !bank_read[b];
      bank_enable[b] = bank_read[b] || drain[b];
      bank_write[b] = !bank_read[b];
      drain_index[b] = '0;
      bank_write_data[b] = '0;
      for (int i = 0; i < POOL; i++) begin
        if (oldest[b][i]) begin
          drain_index[b] = drain_index[b] | entry_index[i];
          bank_write_data[b] = bank_write_data[b] | entry_word[i];
        end
      end
      bank_address[b] = bank_read[b] ? read_active_slot[7:0] : drain_index[b];
      if (drain[b]) begin
        drained = drained | oldest[b];
      end
    end
  end

  // new entries, the intake's in the lowest free one and a park's in the next
  always_comb begin
    entry_free = ~entry_valid;
    intake_entry = '0;
    park_entry = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        intake_entry = '0;
        intake_entry[i] = 1'b1;
      end
    end
    for (int i = POOL - 1; i >= 0; i--) begin
      if (entry_free[i] && !(enqueue_valid && intake_entry[i])) begin
        park_entry = '0;
        park_entry[i] = 1'b1;
      end
    end
    if (!enqueue_valid) begin
      intake_entry = '0;
    end
    if (!park_valid) begin
      park_entry = '0;
    end
  end

  // the intake leaves entries free for parks, which never wait
  always_comb begin
    free_count = '0;
    for (int i = 0; i < POOL; i++) begin
      free_count = free_count + 5'(entry_free[i]);
    end
  end

  assign intake_room = free_count >= 5'(1 + PARK_RESERVE) + 5'(park_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drained) | intake_entry | park_entry;
    end
  end

  // age order: a new entry is younger than every other, and the intake's older than a park's
  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL; i++) begin
      for (int j = 0; j < POOL; j++) begin
        if (intake_entry[i]) begin
          older[i][j] <= park_entry[j];
        end else if (park_entry[i]) begin
          older[i][j] <= 1'b0;
        end else if (intake_entry[j] || park_entry[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // entry contents
  for (genvar i = 0; i < POOL; i++) begin : entries
    logic entry_clk;
    logic [1:0] bank;
    logic [7:0] index;
    logic [63:0] word;

    clock_gate gate (
      .clk_in      (clk),
      .enable      (intake_entry[i] || park_entry[i]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (intake_entry[i]) begin
        bank <= enqueue_slot[9:8];
        index <= enqueue_slot[7:0];
        word <= enqueue_word;
      end else begin
        bank <= park_slot[9:8];
        index <= park_slot[7:0];
        word <= park_word;
      end
    end

    assign entry_bank[i] = bank;
    assign entry_index[i] = index;
    assign entry_word[i] = word;
  end

  // read bypass of pending writes, the youngest match wins
  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      match[i] = entry_valid[i] && entry_bank[i] == read_bank && entry_index[i] == read_active_slot[7:0];
    end
    bypass_hit = match != '0;
    bypass_word = '0;
    for (int i = 0; i < POOL; i++) begin
      logic youngest;
      youngest = match[i];
      for (int j = 0; j < POOL; j++) begin
        if (match[j] && older[i][j]) begin
          youngest = 1'b0;
        end
      end
      if (youngest) begin
        bypass_word = bypass_word | entry_word[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_done_bank <= read_bank;
    bypass_hit_done <= bypass_hit;
    bypass_word_done <= bypass_word;
  end

  assign read_word = bypass_hit_done ? bypass_word_done : bank_read_data[read_done_bank];

  // written map
  for (genvar group = 0; group < 16; group++) begin : written_groups
    logic group_clk;
    logic set_hit;
    logic clear_hit;
    logic [63:0] bits;

    assign set_hit = enqueue_valid && enqueue_slot[9:6] == 4'(group);
    assign clear_hit = release_valid && release_slot[9:6] == 4'(group);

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
          if (clear_hit && release_slot[5:0] == 6'(i)) begin
            bits[i] <= 1'b0;
          end
        end
      end
    end

    assign written[group*64 +: 64] = bits;
  end

  assign written_query_hit = written[written_query_slot];

  // free map
  for (genvar group = 0; group < 16; group++) begin : free_groups
    localparam int BANK = group / 4;
    localparam logic [1:0] QUARTER = 2'(group % 4);
    logic group_clk;
    logic claim_hit;
    logic release_hit;
    logic [63:0] bits;

    assign claim_hit = claim[BANK] && bank_first[BANK][7:6] == QUARTER;
    assign release_hit = release_valid && release_slot[9:6] == 4'(group);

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
          if (claim_hit && bank_first[BANK][5:0] == 6'(i)) begin
            bits[i] <= 1'b0;
          end
          if (release_hit && release_slot[5:0] == 6'(i)) begin
            bits[i] <= 1'b1;
          end
        end
      end
    end

    assign free[group*64 +: 64] = bits;
  end

  // per-bank prefetch of one free slot
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      {bank_found[b], bank_first[b]} = first_free(free[b*256 +: 256]);
      take[b] = alloc_take && alloc_bank == 2'(b);
      claim[b] = bank_found[b] && (!prefetch_valid[b] || take[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (!prefetch_valid[b] || take[b]) begin
          prefetch_valid[b] <= bank_found[b];
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (claim[b]) begin
        prefetch_index[b] <= bank_first[b];
      end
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

  // slots not yet allocated, prefetched ones included
  assign free_slots_next = free_slots - 11'(alloc_take) + 11'(release_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_slots <= INITIAL_FREE_SLOTS;
    end else begin
      free_slots <= free_slots_next;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!alloc_take || alloc_valid) else $error("slot taken with no prefetched slot");
      assert (!park_valid || entry_free != '0) else $error("park with no free write entry");
      assert (!release_valid || written[release_slot]) else $error("release of an unwritten slot");
    end
  end

endmodule
