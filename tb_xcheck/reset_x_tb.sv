`timescale 1ns/1ps

module reset_x_tb;
  import karaj_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real RX_PERIOD = 1.28;
  localparam int RESET_CYCLES = 16;
  localparam int INIT_LIMIT = 400;

  // settings written by configure flits once initialisation ends
  localparam logic [7:0] NODE = 8'd37;
  localparam int NMIN = 8;
  localparam int NMAX = 8;
  localparam int TTW = 300;
  localparam int PACKET_TIME = 64;

  // traffic starts once the settings apply, reserved messages shortly before the lifetime window ends
  localparam int TRAFFIC_START = 40;
  localparam int RESERVED_LEAD = 300;

  localparam int PENDING = 256;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ctl_in_valid = 1'b0;
  logic [63:0] ctl_in_flit = '0;
  logic [1:0] ctl_out_credit = '0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic tx_ready = 1'b0;
  wire [1:0] ctl_in_credit;
  wire ctl_out_valid;
  wire [63:0] ctl_out_flit;
  wire desc_ready;
  wire tx_valid;
  wire [TX_W-1:0] tx_data;

  karaj_cce dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_in_valid    (ctl_in_valid),
    .ctl_in_flit     (ctl_in_flit),
    .ctl_in_credit   (ctl_in_credit),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_flit    (ctl_out_flit),
    .ctl_out_credit  (ctl_out_credit),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_in_data      ('0),
    .rx_in_sideband  ('0),
    .rx_out_data     (),
    .rx_out_sideband (),
    .scan_clk0       (1'b0),
    .scan_clk1       (1'b0),
    .scan_clk2       (1'b0),
    .scan_clk3       (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  int cycles;
  int seed;
  int traffic;
  int unknown;
  int unknown_data;
  int init_cycle;
  int lifetime_end;

  int descriptors;
  int decisions;
  int decisions_in_lifetime;
  int speculative;
  int replays;
  int flits_out;
  int flits_out_in_lifetime;
  int reserves_out;
  int grants_out;
  int flits_in;
  int reserves_in;
  int configures_in;
  int grants_in;
  int acks_in;
  int nacks_in;
  int strays_in;
  int discarded_in;
  int failures;

  int credit_in [2];
  int credit_return [2];
  int grant_sequence [NODES];
  logic [1:0] reserve_chunk [NODES];

  // flits of the other nodes, each sent once its time has come and a credit is held
  logic pending_used [PENDING];
  logic pending_stray [PENDING];
  logic [63:0] pending_flit [PENDING];
  int pending_due [PENDING];

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [7:0] destination, input logic [7:0] source);
    logic [63:0] flit;
    flit = '0;
    flit[FLIT_TYPE_LSB +: 4] = kind;
    flit[FLIT_DEST_LSB +: 8] = destination;
    flit[FLIT_SRC_LSB +: 8] = source;
    return flit;
  endfunction

  function automatic logic [63:0] configure(input logic [7:0] destination, input logic [3:0] address, input int value);
    logic [63:0] flit;
    flit = header(FLIT_CONFIG, destination, 8'd0);
    flit[CONFIG_ADDR_LSB +: 4] = address;
    flit[CONFIG_DATA_LSB +: 32] = value;
    return flit;
  endfunction

  function automatic logic [63:0] grant(input logic [7:0] source, input logic [1:0] class_id, input logic [1:0] chunk,
                                        input logic [7:0] sequence_number, input int wait_cycles);
    logic [63:0] flit;
    flit = header(FLIT_GRANT, NODE, source);
    flit[FLIT_CLASS_LSB +: 2] = class_id;
    flit[GRANT_CHUNK_LSB +: 2] = chunk;
    flit[GRANT_SEQ_LSB +: 8] = sequence_number;
    flit[GRANT_WAIT_LSB +: WAIT_W] = wait_cycles;
    return flit;
  endfunction

  function automatic logic [63:0] response(input logic [3:0] kind, input logic [7:0] source, input logic [TAG_W-1:0] tag);
    logic [63:0] flit;
    flit = header(kind, NODE, source);
    flit[TAG_W-1:0] = tag;
    return flit;
  endfunction

  task automatic schedule(input logic [63:0] flit, input int due, input logic stray = 1'b0);
    for (int entry = 0; entry < PENDING; entry++) begin
      if (!pending_used[entry]) begin
        pending_used[entry] = 1'b1;
        pending_stray[entry] = stray;
        pending_flit[entry] = flit;
        pending_due[entry] = due;
        return;
      end
    end
    $fatal(1, "XCHECK FAIL: the bench's flit queue is full");
  endtask

  // the oldest due flit whose channel holds a credit, or -1
  function automatic int next_pending(input int cycle);
    int found;
    found = -1;
    for (int entry = 0; entry < PENDING; entry++) begin
      if (pending_used[entry] && pending_due[entry] <= cycle && credit_in[pending_flit[entry][FLIT_TYPE_LSB + 3]] > 0) begin
        if (found < 0 || pending_due[entry] < pending_due[found]) found = entry;
      end
    end
    return found;
  endfunction

  // control outputs, and the data of a valid transfer, read just before each core edge
  task automatic check_outputs(input int cycle);
    if ($isunknown({ctl_in_credit, ctl_out_valid, desc_ready, tx_valid})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XCHECK unknown at core cycle %0d after reset: ctl_in_credit %b ctl_out_valid %b desc_ready %b tx_valid %b",
                 cycle, ctl_in_credit, ctl_out_valid, desc_ready, tx_valid);
      end
    end
    if ((tx_valid === 1'b1 && $isunknown(tx_data)) || (ctl_out_valid === 1'b1 && $isunknown(ctl_out_flit))) begin
      unknown_data++;
      if (unknown_data <= 10) begin
        $display("XCHECK unknown data at core cycle %0d after reset: tx_data %h ctl_out_flit %h", cycle, tx_data, ctl_out_flit);
      end
    end
  endtask

  // what leaves the engine in this cycle, and the other nodes' answers to it
  task automatic observe(input int cycle);
    logic [3:0] kind;
    logic [7:0] node;

    if (desc_valid && desc_ready === 1'b1) descriptors++;

    for (int channel = 0; channel < 2; channel++) begin
      if (ctl_in_credit[channel] === 1'b1) credit_in[channel]++;
    end

    if (tx_valid === 1'b1 && tx_ready) begin
      decisions++;
      if (cycle < lifetime_end) decisions_in_lifetime++;
      if (tx_data[TX_REPLAY_BIT] === 1'b1) replays++;
      if (tx_data[TX_SPEC_BIT] === 1'b1) begin
        speculative++;
        node = tx_data[TX_DEST_LSB +: 8];
        case ($urandom_range(9))
          0: schedule(response(FLIT_NACK, node, tx_data[TX_TAG_LSB +: TAG_W]), cycle + $urandom_range(5, 80));
          1: ;
          default: schedule(response(FLIT_ACK, node, tx_data[TX_TAG_LSB +: TAG_W]), cycle + $urandom_range(5, 80));
        endcase
      end
    end

    if (ctl_out_valid === 1'b1) begin
      flits_out++;
      if (cycle < lifetime_end) flits_out_in_lifetime++;
      kind = ctl_out_flit[FLIT_TYPE_LSB +: 4];
      node = ctl_out_flit[FLIT_DEST_LSB +: 8];
      credit_return[kind[3]]++;
      if (kind == FLIT_GRANT) grants_out++;
      if (kind == FLIT_RESERVE) begin
        reserves_out++;
        // one grant in 16 parks the queue with a wait past the park bound
        schedule(grant(node, ctl_out_flit[FLIT_CLASS_LSB +: 2], ctl_out_flit[FLIT_CHUNK_LSB +: 2], 8'(grant_sequence[node]),
                       ($urandom_range(15) == 0) ? $urandom_range(2048, 2600) : $urandom_range(300)),
                 cycle + $urandom_range(10, 150));
        grant_sequence[node]++;
      end
    end
  endtask

  // about half a decision a cycle: plain messages average four packets, reserved ones 22
  function automatic bit offer_descriptor(input int cycle);
    if (cycle >= lifetime_end - RESERVED_LEAD) return $urandom_range(11) == 0;
    return $urandom_range(7) == 0;
  endfunction

  task automatic reserve_from(input logic [7:0] source, input int cycle);
    logic [63:0] flit;
    flit = header(FLIT_RESERVE, NODE, source);
    flit[FLIT_CLASS_LSB +: 2] = 2'($urandom());
    flit[FLIT_COUNT_LSB +: SIZE_W] = SIZE_W'($urandom_range(63));
    flit[FLIT_CHUNK_LSB +: 2] = reserve_chunk[source];
    reserve_chunk[source]++;
    schedule(flit, cycle);
  endtask

  // descriptors, flits of the other nodes, output credits and the transmit port for the next cycle
  task automatic drive(input int cycle);
    int entry;
    int size;
    logic [7:0] source;

    ctl_in_valid = 1'b0;
    desc_valid = 1'b0;
    tx_ready = 1'b0;
    ctl_out_credit = '0;
    if (init_cycle < 0) return;

    for (int channel = 0; channel < 2; channel++) begin
      if (credit_return[channel] > 0) begin
        ctl_out_credit[channel] = 1'b1;
        credit_return[channel]--;
      end
    end
    if (traffic == 0) return;

    entry = next_pending(cycle);
    if (entry >= 0) begin
      ctl_in_valid = 1'b1;
      ctl_in_flit = pending_flit[entry];
      pending_used[entry] = 1'b0;
      credit_in[pending_flit[entry][FLIT_TYPE_LSB + 3]]--;
      flits_in++;
      if (pending_stray[entry]) begin
        strays_in++;
      end else begin
        case (pending_flit[entry][FLIT_TYPE_LSB +: 4])
          FLIT_RESERVE: reserves_in++;
          FLIT_CONFIG: configures_in++;
          FLIT_GRANT: grants_in++;
          FLIT_ACK: acks_in++;
          FLIT_NACK: nacks_in++;
          default: ;
        endcase
      end
      if (pending_flit[entry][FLIT_TYPE_LSB + 3] && cycle < lifetime_end) discarded_in++;
    end

    // descriptors
    if (cycle >= init_cycle + TRAFFIC_START) begin
      tx_ready = ($urandom_range(3) != 0);
      if (offer_descriptor(cycle)) begin
        if (cycle >= lifetime_end - RESERVED_LEAD && $urandom_range(3) == 0) begin
          size = $urandom_range(NMIN, 5 * NMAX);
        end else begin
          size = $urandom_range(1, NMIN - 1);
        end
        desc_valid = 1'b1;
        desc_data = {$urandom(), $urandom()};
        desc_data[DESC_SIZE_LSB +: SIZE_W] = SIZE_W'(size - 1);
      end
    end

    // reserve flits from other nodes, and stray flits: to another node, of an unlisted type, and
    // grants and acks from random sources
    if (cycle >= init_cycle + TRAFFIC_START && $urandom_range(31) == 0) begin
      source = 8'($urandom_range(1, 255));
      if (source == NODE) source = 8'd1;
      reserve_from(source, cycle);
    end
    if (cycle >= init_cycle + TRAFFIC_START && $urandom_range(255) == 0) begin
      case ($urandom_range(3))
        0: schedule(header(4'($urandom_range(1, 10)), NODE + 8'd1, 8'd3), cycle, 1'b1);
        1: schedule(header(4'd3, NODE, 8'd3), cycle, 1'b1);
        2: schedule(grant(8'($urandom()), 2'($urandom()), 2'($urandom()), 8'd0, 10), cycle, 1'b1);
        default: schedule(response(FLIT_ACK, 8'($urandom()), TAG_W'($urandom())), cycle, 1'b1);
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 6000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("traffic=%d", traffic)) traffic = 1;
    void'($urandom(seed));
    init_cycle = -1;
    lifetime_end = cycles;
    for (int entry = 0; entry < PENDING; entry++) pending_used[entry] = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      grant_sequence[node] = 0;
      reserve_chunk[node] = '0;
    end

    // both resets together, long enough for the reset pipelines
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(CORE_PERIOD - 0.25);
      check_outputs(cycle);
      observe(cycle);

      // initialisation ends with desc_ready, then the router's credits and the settings
      if (init_cycle < 0 && desc_ready === 1'b1) begin
        init_cycle = cycle;
        lifetime_end = cycle + LIFETIME_CYCLES;
        credit_return[0] += VC_DEPTH;
        credit_return[1] += VC_DEPTH;
        if (traffic != 0) begin
          schedule(configure(RESET_NODE_ID, REG_NODE_ID, NODE), cycle);
          schedule(configure(NODE, REG_NMIN, NMIN), cycle + 8);
          schedule(configure(NODE, REG_NMAX, NMAX), cycle + 8);
          schedule(configure(NODE, REG_TTW, TTW), cycle + 8);
          schedule(configure(NODE, REG_PACKET_TIME, PACKET_TIME), cycle + 8);
          schedule(configure(NODE, REG_CLASS_POLICY, 4'b0010), cycle + 8);
          schedule(configure(NODE, REG_SPEC_ENABLE, 1), cycle + 8);
          schedule(configure(NODE, 4'd7, 0), cycle + 8);
          // a mid-run change of the plain limit and of the class priority
          schedule(configure(NODE, REG_NMIN, NMIN + 4), lifetime_end + 600);
          schedule(configure(NODE, REG_CLASS_POLICY, 4'b1000), lifetime_end + 600);
        end
      end
      if (init_cycle < 0 && cycle == INIT_LIMIT) begin
        $display("XCHECK initialisation did not end in %0d cycles", INIT_LIMIT);
      end

      @(posedge core_clk);
      #0.05;
      drive(cycle + 1);
    end

    $display("FIGURE xcheck_cycles %0d", cycles);
    $display("FIGURE xcheck_init_cycle %0d", init_cycle);
    $display("FIGURE xcheck_lifetime_end %0d", lifetime_end);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown);
    $display("FIGURE xcheck_unknown_data %0d", unknown_data);
    $display("FIGURE xcheck_descriptors %0d", descriptors);
    $display("FIGURE xcheck_decisions %0d", decisions);
    $display("FIGURE xcheck_decisions_in_lifetime_window %0d", decisions_in_lifetime);
    $display("FIGURE xcheck_decisions_speculative %0d", speculative);
    $display("FIGURE xcheck_decisions_replay %0d", replays);
    $display("FIGURE xcheck_flits_out %0d", flits_out);
    $display("FIGURE xcheck_flits_out_in_lifetime_window %0d", flits_out_in_lifetime);
    $display("FIGURE xcheck_flits_out_reserve %0d", reserves_out);
    $display("FIGURE xcheck_flits_out_grant %0d", grants_out);
    $display("FIGURE xcheck_flits_in %0d", flits_in);
    $display("FIGURE xcheck_flits_in_reserve %0d", reserves_in);
    $display("FIGURE xcheck_flits_in_configure %0d", configures_in);
    $display("FIGURE xcheck_flits_in_grant %0d", grants_in);
    $display("FIGURE xcheck_flits_in_ack %0d", acks_in);
    $display("FIGURE xcheck_flits_in_nack %0d", nacks_in);
    $display("FIGURE xcheck_flits_in_stray %0d", strays_in);
    $display("FIGURE xcheck_flits_in_channel1_in_lifetime_window %0d", discarded_in);

    if (unknown != 0) begin
      $display("XCHECK FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown, cycles);
      failures++;
    end
    if (unknown_data != 0) begin
      $display("XCHECK FAIL: a transmit decision or control flit was unknown in %0d cycles", unknown_data);
      failures++;
    end
    if (decisions == 0) begin
      $display("XCHECK FAIL: no transmit decision was taken");
      failures++;
    end
    if (flits_out == 0) begin
      $display("XCHECK FAIL: no control flit was sent");
      failures++;
    end
    if (speculative == 0 || replays == 0 || reserves_out == 0 || grants_out == 0) begin
      $display("XCHECK FAIL: the run did not reach every path: %0d speculative decisions, %0d replays, %0d reserve flits, %0d grant flits",
               speculative, replays, reserves_out, grants_out);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL: %0d of the run's checks failed", failures);
    end
    $display("XCHECK PASS: control outputs known in all %0d cycles after reset, %0d decisions and %0d control flits sent", cycles, decisions, flits_out);
    $finish;
  end

endmodule
