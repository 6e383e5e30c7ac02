module karaj_cce
  import karaj_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12
) (
  // core clock and reset
  input  logic                core_clk,
  input  logic                core_rst_n,

  // control link in
  input  logic                ctl_in_valid,
  input  logic [63:0]         ctl_in_flit,
  output logic [1:0]          ctl_in_credit,

  // control link out
  output logic                ctl_out_valid,
  output logic [63:0]         ctl_out_flit,
  input  logic [1:0]          ctl_out_credit,

  // descriptors
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,

  // transmit decisions
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [TX_W-1:0]     tx_data,

  // pass-through bus
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [511:0]        rx_in_data,
  input  logic [63:0]         rx_in_sideband,
  output logic [511:0]        rx_out_data,
  output logic [63:0]         rx_out_sideband,

  // test
  input  logic                scan_clk0,
  input  logic                scan_clk1,
  input  logic                scan_clk2,
  input  logic                scan_clk3,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // shift group of each unit's clock root
  localparam int GROUP_INTAKE = 0;
  localparam int GROUP_STORE = 0;
  localparam int GROUP_GRANTS = 1;
  localparam int GROUP_RESET = 2;
  localparam int GROUP_RECEIVER = 2;
  localparam int GROUP_TRANSMITTER = 2;
  localparam int GROUP_SETTINGS = 2;
  localparam int GROUP_TIMER = 2;

  logic [3:0] clk_group;
  logic [3:0] scan_clk;
  logic clk_bus;

  logic [6:0] reset_n;
  logic engine_ready;
  logic intake_init_done;
  logic grant_init_done;
  logic dispatch_init_done;

  logic [11:0] nmin;
  logic [6:0] nmax;
  logic [TTW_W-1:0] ttw;
  logic [11:0] packet_time;
  logic [7:0] node_id;
  logic [3:0] class_policy;
  logic spec_enable;
  logic quiet;
  logic [31:0] now;

  logic config_valid;
  logic [3:0] config_address;
  logic [11:0] config_value;

  logic alloc_valid;
  logic [9:0] alloc_slot;
  logic alloc_take;
  logic [10:0] free_slots;
  logic intake_room;
  logic enqueue_valid;
  logic [9:0] enqueue_slot;
  logic [63:0] enqueue_word;

  logic arrival_valid;
  logic [7:0] arrival_destination;
  logic [1:0] arrival_class;
  logic [9:0] arrival_slot;
  logic arrival_room;
  logic [9:0] written_query_slot;
  logic written_query_hit;
  logic read_valid;
  logic [9:0] read_slot;
  logic [63:0] read_word;
  logic chain_busy;
  logic chain_valid;
  logic chain_follow;
  logic [9:0] chain_slot;
  logic [9:0] chain_query_slot;
  logic chain_query_hit;
  logic chain_query_new;
  logic park_valid;
  logic [9:0] park_slot;
  logic [63:0] park_word;
  logic park_room;
  logic release_valid;
  logic [9:0] release_slot;

  logic reservation_valid;
  logic [7:0] reservation_source;
  logic [1:0] reservation_class;
  logic [11:0] reservation_count;
  logic [1:0] reservation_chunk;
  logic reservation_take;

  logic grant_valid;
  logic ack_valid;
  logic nack_valid;
  logic [7:0] response_node;
  logic [1:0] response_class;
  logic [1:0] response_chunk;
  logic [31:0] response_wait;
  logic [11:0] response_tag;

  logic grant_out_valid;
  logic [7:0] grant_out_node;
  logic [1:0] grant_out_class;
  logic [1:0] grant_out_chunk;
  logic [7:0] grant_out_sequence;
  logic [31:0] grant_out_wait;
  logic grant_out_take;

  logic reserve_valid;
  logic reserve_ready;
  logic [7:0] reserve_node;
  logic [1:0] reserve_class;
  logic [11:0] reserve_count;
  logic [1:0] reserve_chunk;

  // clock roots, one a shift group
  // group 3 also clocks the bus in test modes
  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar group = 0; group < 4; group++) begin : roots
    clock_mux root (
      .clk_functional (core_clk),
      .clk_test       (scan_clk[group]),
      .select         (test_mode),
      .clk_out        (clk_group[group])
    );
  end

  clock_mux root_bus (
    .clk_functional (rx_clk),
    .clk_test       (scan_clk3),
    .select         (test_mode),
    .clk_out        (clk_bus)
  );

  // core reset
  reset_pipeline #(
    .STAGES (2),
    .COPIES (7)
  ) core_reset (
    .clk         (clk_group[GROUP_RESET]),
    .reset_in_n  (core_rst_n),
    .reset_out_n (reset_n)
  );

  assign engine_ready = intake_init_done && grant_init_done && dispatch_init_done;

  // descriptor path
  descriptor_intake intake (
    .clk                 (clk_group[GROUP_INTAKE]),
    .reset_n             (reset_n[0]),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data[41:0]),
    .desc_ready          (desc_ready),
    .engine_ready        (engine_ready),
    .init_done           (intake_init_done),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_take          (alloc_take),
    .free_slots          (free_slots),
    .intake_room         (intake_room),
    .enqueue_valid       (enqueue_valid),
    .enqueue_slot        (enqueue_slot),
    .enqueue_word        (enqueue_word),
    .arrival_valid       (arrival_valid),
    .arrival_destination (arrival_destination),
    .arrival_class       (arrival_class),
    .arrival_slot        (arrival_slot),
    .arrival_room        (arrival_room)
  );

  // two moved victims a class window while the park room flag is clear
  descriptor_store #(
    .PARK_RESERVE (8)
  ) store (
    .clk                (clk_group[GROUP_STORE]),
    .reset_n            (reset_n[1]),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_take         (alloc_take),
    .free_slots         (free_slots),
    .intake_room        (intake_room),
    .enqueue_valid      (enqueue_valid),
    .enqueue_slot       (enqueue_slot),
    .enqueue_word       (enqueue_word),
    .written_query_slot (written_query_slot),
    .written_query_hit  (written_query_hit),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_word          (read_word),
    .chain_busy         (chain_busy),
    .chain_valid        (chain_valid),
    .chain_follow       (chain_follow),
    .chain_slot         (chain_slot),
    .chain_query_slot   (chain_query_slot),
    .chain_query_hit    (chain_query_hit),
    .chain_query_new    (chain_query_new),
    .park_valid         (park_valid),
    .park_slot          (park_slot),
    .park_word          (park_word),
    .park_room          (park_room),
    .release_valid      (release_valid),
    .release_slot       (release_slot)
  );

  // dispatch
  dispatch_core #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) dispatch (
    .clk_group           (clk_group),
    .reset_n             (reset_n[2]),
    .init_done           (dispatch_init_done),
    .nmin                (nmin),
    .nmax                (nmax),
    .ttw                 (ttw),
    .class_policy        (class_policy),
    .spec_enable         (spec_enable),
    .quiet               (quiet),
    .now                 (now),
    .arrival_valid       (arrival_valid),
    .arrival_destination (arrival_destination),
    .arrival_class       (arrival_class),
    .arrival_slot        (arrival_slot),
    .arrival_room        (arrival_room),
    .written_query_slot  (written_query_slot),
    .written_query_hit   (written_query_hit),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_word           (read_word),
    .chain_busy          (chain_busy),
    .chain_valid         (chain_valid),
    .chain_follow        (chain_follow),
    .chain_slot          (chain_slot),
    .chain_query_slot    (chain_query_slot),
    .chain_query_hit     (chain_query_hit),
    .chain_query_new     (chain_query_new),
    .park_valid          (park_valid),
    .park_slot           (park_slot),
    .park_word           (park_word),
    .park_room           (park_room),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .grant_valid         (grant_valid),
    .ack_valid           (ack_valid),
    .nack_valid          (nack_valid),
    .response_node       (response_node),
    .response_class      (response_class),
    .response_chunk      (response_chunk),
    .response_wait       (response_wait),
    .response_tag        (response_tag),
    .reserve_valid       (reserve_valid),
    .reserve_ready       (reserve_ready),
    .reserve_node        (reserve_node),
    .reserve_class       (reserve_class),
    .reserve_count       (reserve_count),
    .reserve_chunk       (reserve_chunk),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data)
  );

  // control link
  control_receiver receiver (
    .clk                (clk_group[GROUP_RECEIVER]),
    .reset_n            (reset_n[3]),
    .scan_en            (scan_en),
    .ctl_in_valid       (ctl_in_valid),
    .ctl_in_flit        (ctl_in_flit),
    .ctl_in_credit      (ctl_in_credit),
    .engine_ready       (engine_ready),
    .node_id            (node_id),
    .quiet              (quiet),
    .config_valid       (config_valid),
    .config_address     (config_address),
    .config_value       (config_value),
    .reservation_valid  (reservation_valid),
    .reservation_source (reservation_source),
    .reservation_class  (reservation_class),
    .reservation_count  (reservation_count),
    .reservation_chunk  (reservation_chunk),
    .reservation_take   (reservation_take),
    .grant_valid        (grant_valid),
    .ack_valid          (ack_valid),
    .nack_valid         (nack_valid),
    .response_node      (response_node),
    .response_class     (response_class),
    .response_chunk     (response_chunk),
    .response_wait      (response_wait),
    .response_tag       (response_tag)
  );

  grant_issuer grants (
    .clk            (clk_group[GROUP_GRANTS]),
    .reset_n        (reset_n[4]),
    .scan_en        (scan_en),
    .packet_time    (packet_time),
    .init_done      (grant_init_done),
    .request_valid  (reservation_valid),
    .request_source (reservation_source),
    .request_class  (reservation_class),
    .request_count  (reservation_count),
    .request_chunk  (reservation_chunk),
    .request_take   (reservation_take),
    .grant_valid    (grant_out_valid),
    .grant_node     (grant_out_node),
    .grant_class    (grant_out_class),
    .grant_chunk    (grant_out_chunk),
    .grant_sequence (grant_out_sequence),
    .grant_wait     (grant_out_wait),
    .grant_take     (grant_out_take)
  );

  control_transmitter transmitter (
    .clk            (clk_group[GROUP_TRANSMITTER]),
    .reset_n        (reset_n[5]),
    .node_id        (node_id),
    .grant_valid    (grant_out_valid),
    .grant_node     (grant_out_node),
    .grant_class    (grant_out_class),
    .grant_chunk    (grant_out_chunk),
    .grant_sequence (grant_out_sequence),
    .grant_wait     (grant_out_wait),
    .grant_take     (grant_out_take),
    .reserve_valid  (reserve_valid),
    .reserve_ready  (reserve_ready),
    .reserve_node   (reserve_node),
    .reserve_class  (reserve_class),
    .reserve_count  (reserve_count),
    .reserve_chunk  (reserve_chunk),
    .ctl_out_valid  (ctl_out_valid),
    .ctl_out_flit   (ctl_out_flit),
    .ctl_out_credit (ctl_out_credit)
  );

  config_registers settings (
    .clk           (clk_group[GROUP_SETTINGS]),
    .reset_n       (reset_n[6]),
    .scan_en       (scan_en),
    .write_valid   (config_valid),
    .write_address (config_address),
    .write_value   (config_value),
    .nmin          (nmin),
    .nmax          (nmax),
    .ttw           (ttw),
    .packet_time   (packet_time),
    .node_id       (node_id),
    .class_policy  (class_policy),
    .spec_enable   (spec_enable)
  );

  time_base timer (
    .clk     (clk_group[GROUP_TIMER]),
    .reset_n (reset_n[6]),
    .now     (now)
  );

  // pass-through bus
  receive_bus_pipeline bus (
    .clk             (clk_bus),
    .rx_rst_n        (rx_rst_n),
    .rx_in_data      (rx_in_data),
    .rx_in_sideband  (rx_in_sideband),
    .rx_out_data     (rx_out_data),
    .rx_out_sideband (rx_out_sideband)
  );

  // the chains drive these after scan insertion
  assign scan_out = '0;

endmodule
