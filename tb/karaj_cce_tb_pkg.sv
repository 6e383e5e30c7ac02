package karaj_cce_tb_pkg;

  import karaj_pkg::*;

  typedef class tb_chunk;
  typedef class tb_message;

  localparam int ROLE_PLAIN = 0;
  localparam int ROLE_GRANT = 1;
  localparam int ROLE_ACK = 2;
  localparam int ROLE_NACK = 3;
  localparam int ROLE_RESERVE = 4;
  localparam int ROLE_CONFIGURE = 5;
  localparam int ROLE_LOOP_GRANT = 6;

  localparam int NEVER = 32'h7fff_ffff;

  // how a limit case stops the engine's traffic: tx_ready low, the router's credits withheld, or
  // tx_ready low with every grant held back, so that no reserved message can finish
  localparam int HOLD_TX_READY = 0;
  localparam int HOLD_CREDITS = 1;
  localparam int HOLD_GRANTS = 2;

  // descriptors that the store takes while nothing leaves: 1024 slots, less the dummy tail of each
  // of the 256 queues and the eight that desc_ready keeps back
  localparam int STORE_ADMITTED = 1024 - 256 - 8;

  // a parked queue holds its start over this many cycles; a longer wait starts the chunk early
  localparam longint PARKED_RANGE = 8355839;

  // a reserve flit may still leave after its chunk's grant was accepted, when the engine chose to send it
  // again before the grant reached its queue: the flit then has at most one reserve flit ahead of it, so it
  // leaves within this many cycles in which channel 0 has a credit and no grant takes the link
  localparam int RESEND_RACE = 8;

  // entries of a class window, the specification's WINDOW_DEPTH as set at trial synthesis
  localparam int WINDOW_DEPTH = 12;

  // decisions that one class can have chosen and not yet transferred, the one on tx_data included: the
  // two of its candidate buffer (the specification, section Class select) and five past it. A chunk that
  // speculates alone in its class with tx_ready low fills every place past the buffer, the stop cancels
  // only what waits in the buffer (the specification, section Speculation and replay), and the interface
  // lets at most five speculative decisions leave after the stop (section Sending a message).
  localparam int HELD_DECISIONS = 2 + 5;

  // park entries of the descriptor store; the store probe, which only stand-alone runs bind in,
  // keeps here the most entries needed in one cycle (held ones and the park arriving) and the parks
  // that found every entry held. Without the probe the peak stays -1. The victim probe counts the
  // grant victims evicted while they wait for their replay start.
  localparam int PARK_ENTRIES = 11;
  int park_peak = -1;
  int park_lost = 0;
  int replay_victims = 0;

  function automatic bit [63:0] build_flit(int kind, int destination, int source, bit [43:0] payload);
    bit [63:0] flit;
    flit[FLIT_TYPE_LSB +: 4] = kind[3:0];
    flit[FLIT_DEST_LSB +: 8] = destination[7:0];
    flit[FLIT_SRC_LSB +: 8] = source[7:0];
    flit[43:0] = payload;
    return flit;
  endfunction

  function automatic int flit_kind(bit [63:0] flit);
    return int'(flit[FLIT_TYPE_LSB +: 4]);
  endfunction

  function automatic int flit_destination(bit [63:0] flit);
    return int'(flit[FLIT_DEST_LSB +: 8]);
  endfunction

  function automatic int flit_source(bit [63:0] flit);
    return int'(flit[FLIT_SRC_LSB +: 8]);
  endfunction

  function automatic int flit_channel(bit [63:0] flit);
    return flit[FLIT_TYPE_LSB + 3] ? 1 : 0;
  endfunction

  function automatic bit [11:0] make_tag(int slot, int offset, int generation);
    return {slot[4:0], offset[3:0], generation[2:0]};
  endfunction

  function automatic longint ceil_sixteenths(longint value);
    if (value <= 0)
      return 0;
    return (value + 15) / 16;
  endfunction

  `include "tb_random.svh"
  `include "tb_config.svh"
  `include "tb_context.svh"
  `include "tb_message.svh"
  `include "tb_chunk.svh"
  `include "tb_packet.svh"
  `include "tb_flit.svh"
  `include "tb_decision.svh"
  `include "tb_destination.svh"
  `include "tb_link.svh"
  `include "tb_host.svh"
  `include "tb_request.svh"
  `include "tb_grants.svh"
  `include "tb_sender.svh"
  `include "tb_environment.svh"

endpackage
