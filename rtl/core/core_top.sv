// Core: dispatch, registers, ingest, cell store, scheduler, header builders, gathers,
// receive steering and forwarding, MDIO
//
// The core takes packets from the link, stores sends in cells, and turns them
// into segments that the gathers write into the transmit FIFOs. Received
// frames come back from the ports' buffers and go to the host as packets. A
// loss of lock flushes every unit before the store rebuilds its free list.
module core_top
  import antwren_pkg::*;
#(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // host link
  input  logic        link_active,
  output logic        core_ready,

  input  logic        rxp_valid,
  output logic        rxp_ready,
  input  logic [63:0] rxp_data,
  input  logic [1:0]  rxp_keep,
  input  logic        rxp_sop,
  input  logic        rxp_eop,

  output logic        txp_valid,
  input  logic        txp_ready,
  output logic [63:0] txp_data,
  output logic [1:0]  txp_keep,
  output logic        txp_sop,
  output logic        txp_eop,

  output logic [3:0][15:0] cell_limit,
  output logic [15:0] reg_limit,
  input  logic [15:0] host_rx_limit,
  input  logic        ev_crc_error,
  input  logic        ev_replay,
  input  logic        ev_lock_loss,

  // transmit FIFOs
  output logic [3:0]        fifo_wr_valid,
  input  logic [3:0]        fifo_wr_ready,
  output logic [3:0][63:0]  fifo_wr_data,
  output logic [3:0]        fifo_commit,
  output logic [3:0][10:0]  fifo_commit_len,
  output stamp_request_t [3:0] fifo_commit_request,
  output logic [3:0]        fifo_discard,

  // transmit stamps from the ports
  input  logic [3:0]        stamp_valid,
  output logic [3:0]        stamp_ready,
  input  tx_stamp_t [3:0]   stamp,

  // transmit statistics
  input  logic [3:0]        ev_tx_frame,
  input  logic [3:0][10:0]  ev_tx_bytes,

  // receive ports
  output logic [3:0]        rx_accept,
  input  logic [3:0]        rx_rd_valid,
  output logic [3:0]        rx_rd_ready,
  input  logic [3:0][63:0]  rx_rd_data,
  input  logic [3:0][15:0]  rx_rd_stamp,
  input  logic [3:0]        rx_rd_last,
  input  logic [3:0]        rx_ev_valid,
  input  logic [3:0][3:0]   rx_ev_code,
  input  logic [3:0][10:0]  rx_ev_bytes,
  input  logic [3:0]        rx_ev_ipv4_bad,
  input  logic [3:0]        rx_ev_l4_bad,
  input  logic [3:0][4:0]   rx_status,
  input  logic [3:0]        rx_held_down,

  // PHY management
  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_oe,
  input  logic              mdio_in,

  output logic              clock_command_valid,
  input  logic              clock_command_ready,
  output logic [2:0]        clock_command_kind,
  output logic [77:0]       clock_command_value,
  input  logic              clock_answer_valid,
  input  logic [109:0]      clock_answer_time
);
  // flush sequencing
  // A loss of lock holds every transmit unit in flush for a fixed time, so
  // that in-flight reads, releases and completions drain, and only then lets
  // the cell store rebuild its free list. The link sees the card ready again
  // only when all 512 cells are free.
  localparam int FLUSH_CYCLES = 64;

  typedef enum logic [1:0] {CORE_INIT, CORE_FLUSH, CORE_REBUILD, CORE_RUN} core_state_t;

  // reset and flush trees
  // Every unit takes its own registered copy of the core reset and of flush,
  // so their routes across the die get a cycle of their own. The copies are
  // kept, or synthesis merges them back into one. Each unit therefore enters
  // and leaves reset one cycle after rst, all of them together. Flush has
  // two levels, a root beside the state machine and a copy for each unit,
  // so every unit sees it one cycle after the state does. The copies power up
  // asserted like rst itself, so no unit runs a cycle on its power-up state.
  /* verilator lint_off PROCASSINIT */
  logic rst_core = 1'b1, rst_dispatch = 1'b1, rst_regs = 1'b1, rst_ingest = 1'b1;
  logic rst_store = 1'b1, rst_scheduler = 1'b1, rst_arbiter = 1'b1;
  logic rst_forward = 1'b1, rst_mdio = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk) rst_core      <= rst;
  (* keep *) always_ff @(posedge clk) rst_dispatch  <= rst;
  (* keep *) always_ff @(posedge clk) rst_regs      <= rst;
  (* keep *) always_ff @(posedge clk) rst_ingest    <= rst;
  (* keep *) always_ff @(posedge clk) rst_store     <= rst;
  (* keep *) always_ff @(posedge clk) rst_scheduler <= rst;
  (* keep *) always_ff @(posedge clk) rst_arbiter   <= rst;
  (* keep *) always_ff @(posedge clk) rst_forward   <= rst;
  (* keep *) always_ff @(posedge clk) rst_mdio      <= rst;

  core_state_t state, state_next;
  logic [6:0]  flush_count;
  logic        flush_root;
  logic        flush_dispatch, flush_regs, flush_ingest, flush_store, flush_scheduler, flush_arbiter;
  logic        flush_forward;
  logic [3:0]  flush_builder, flush_gather, flush_steer;
  logic        store_rebuilding;
  logic [9:0]  free_count;
  logic        link_seen;
  logic [3:0]  stamp_stale;

  // The run state also waits for the last transmit stamp of the epoch before,
  // because the epoch is one bit and its next change would make such a stamp
  // current again. Frames of that epoch still in a transmit FIFO leave at
  // line rate, so this adds at most about 70 us.
  always_comb begin
    state_next = state;
    unique case (state)
      CORE_INIT, CORE_REBUILD:
        if (!store_rebuilding && free_count == 10'(CELLS) && stamp_stale == '0)
          state_next = CORE_RUN;
      CORE_FLUSH:
        if (flush_count == 7'(FLUSH_CYCLES - 1)) state_next = CORE_REBUILD;
      CORE_RUN:
        if (link_seen && !link_active) state_next = CORE_FLUSH;
    endcase
    if (rst_core)
      state_next = CORE_INIT;
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    if (rst_core) begin
      flush_count <= '0;
      link_seen   <= 1'b0;
    end else begin
      if (state == CORE_FLUSH)
        flush_count <= flush_count + 7'd1;
      else
        flush_count <= '0;

      if (state == CORE_RUN && link_active) link_seen <= 1'b1;
      if (state == CORE_FLUSH) link_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    flush_root <= state == CORE_FLUSH;

  // link epoch
  // It changes as the flush starts, two cycles before any unit sees the
  // flush. Every send that ingest accepts takes it, and a transmit stamp of
  // another epoch is dropped.
  logic epoch;

  always_ff @(posedge clk)
    if (rst_core)
      epoch <= 1'b0;
    else if (state_next == CORE_FLUSH && state != CORE_FLUSH)
      epoch <= !epoch;

  (* keep *) always_ff @(posedge clk) flush_dispatch  <= flush_root;
  (* keep *) always_ff @(posedge clk) flush_regs      <= flush_root;
  (* keep *) always_ff @(posedge clk) flush_ingest    <= flush_root;
  (* keep *) always_ff @(posedge clk) flush_store     <= flush_root;
  (* keep *) always_ff @(posedge clk) flush_scheduler <= flush_root;
  (* keep *) always_ff @(posedge clk) flush_arbiter   <= flush_root;
  (* keep *) always_ff @(posedge clk) flush_forward   <= flush_root;

  for (genvar p = 0; p < PORTS; p++) begin : g_flush
    (* keep *) always_ff @(posedge clk) flush_builder[p] <= flush_root;
    (* keep *) always_ff @(posedge clk) flush_gather[p]  <= flush_root;
    (* keep *) always_ff @(posedge clk) flush_steer[p]   <= flush_root;
  end

  assign core_ready = state == CORE_RUN;

  // The ports take frames only in the run state of a link that has been seen
  // up, so every fall of rx_accept comes with a flush that clears the
  // steering units and the forwarder. Each port's copy is its own register,
  // because the port also synchronizes it into its RXC domain.
  for (genvar p = 0; p < PORTS; p++) begin : g_accept
    (* keep *) always_ff @(posedge clk)
      rx_accept[p] <= !rst_core && state == CORE_RUN && link_seen && link_active;
  end

  // held-down ports
  // The level comes from each port's speed detector at the top edge and is
  // registered once here. The register block shows it and counts each rise,
  // and the gathers discard the frames of a port while it is set.
  logic [3:0] port_held_down;
  logic [3:0] ev_speed_fault, ev_tx_down_drop;

  always_ff @(posedge clk)
    if (rst_core) begin
      port_held_down <= '0;
      ev_speed_fault <= '0;
    end else begin
      port_held_down <= rx_held_down;
      ev_speed_fault <= rx_held_down & ~port_held_down;
    end

  // dispatch and registers
  logic        beat_valid, beat_ready, beat_sop, beat_eop, ingest_idle;
  logic [63:0] beat_data;
  logic [1:0]  beat_keep;
  logic        req_valid, req_ready, req_idle, req_write;
  logic [15:0] req_addr, req_tag;
  logic [31:0] req_data;

  dispatch dispatch (
    .clk, .rst (rst_dispatch), .flush (flush_dispatch),
    .rxp_valid, .rxp_ready, .rxp_data, .rxp_keep, .rxp_sop, .rxp_eop,
    .beat_valid, .beat_ready, .beat_data, .beat_keep, .beat_sop, .beat_eop, .ingest_idle,
    .req_valid, .req_ready, .req_idle, .req_write, .req_addr, .req_tag, .req_data
  );

  logic        resp_valid, resp_ready;
  logic [15:0] resp_addr, resp_tag;
  logic [31:0] resp_data;
  logic [QUEUES-1:0]       queue_enable;
  port_t [QUEUES-1:0]      queue_port;
  logic [QUEUES-1:0][2:0]  queue_outstanding;
  logic        ev_send_accepted, ev_send_completed;
  queue_t      ev_send_accepted_queue, ev_send_completed_queue;
  logic [1:0]  inject, inject_done;
  logic [3:0]  ev_template_parity, ev_payload_parity;
  logic        ev_invalid_descriptor, ev_release_error, ev_dropped_packet;
  logic        ev_ring_overrun, ev_credit_overrun;
  logic [3:0]  ev_rx_core_link_drop;
  logic              time_control;
  logic [9:0][31:0]  rss_key;
  logic [127:0][4:0] indirection;
  logic        mdio_start, mdio_read, mdio_busy;
  logic [4:0]  mdio_phy, mdio_reg_address;
  logic [15:0] mdio_write_data, mdio_read_data;

  regs #(.VARIANT_B(VARIANT_B)) regs (
    .clk, .rst (rst_regs), .flush (flush_regs),
    .req_valid, .req_ready, .req_idle, .req_write, .req_addr, .req_tag, .req_data,
    .resp_valid, .resp_ready, .resp_addr, .resp_tag, .resp_data,
    .reg_limit,
    .link_up (link_active), .flushing (state != CORE_RUN), .free_count,
    .queue_enable, .queue_port, .queue_outstanding,
    .ev_send_accepted, .ev_send_accepted_queue, .ev_send_completed, .ev_send_completed_queue,
    .inject, .inject_done,
    .ev_template_parity, .ev_payload_parity, .ev_invalid_descriptor, .ev_release_error,
    .ev_crc_error, .ev_replay, .ev_lock_loss, .ev_dropped_packet, .ev_ring_overrun,
    .ev_credit_overrun, .ev_tx_frame, .ev_tx_bytes, .ev_tx_down_drop, .ev_speed_fault,
    .ev_rx_valid (rx_ev_valid), .ev_rx_code (rx_ev_code), .ev_rx_bytes (rx_ev_bytes),
    .ev_rx_ipv4_bad (rx_ev_ipv4_bad), .ev_rx_l4_bad (rx_ev_l4_bad), .ev_rx_core_link_drop,
    .rx_status, .port_held_down,
    .mdio_start, .mdio_read, .mdio_phy, .mdio_reg_address, .mdio_write_data,
    .mdio_busy, .mdio_read_data,
    .rss_key, .indirection,
    .time_control, .clock_command_valid, .clock_command_ready, .clock_command_kind,
    .clock_command_value, .clock_answer_valid, .clock_answer_time
  );

  mdio_master mdio (
    .clk, .rst (rst_mdio),
    .start (mdio_start), .read (mdio_read), .phy (mdio_phy), .reg_address (mdio_reg_address),
    .write_data (mdio_write_data), .busy (mdio_busy), .read_data (mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // ingest
  logic        wr_valid, wr_poison, alloc_avail, alloc_take, link_valid;
  cell_t       wr_cell, alloc_cell, link_cell, link_next;
  logic [4:0]  wr_word;
  logic [63:0] wr_data;
  logic [7:0]  wr_byte_en;
  logic [1:0]  alloc_refs;
  port_t       alloc_port;
  logic [3:0]  credit_return;
  logic        send_valid, send_ready, segment_valid, segment_ready;
  send_info_t  send_info;
  segment_t    segment;
  logic [31:0] ring_full;

  ingest #(.VARIANT_B(VARIANT_B)) ingest (
    .clk, .rst (rst_ingest), .flush (flush_ingest), .epoch,
    .beat_valid, .beat_ready, .beat_data, .beat_keep, .beat_sop, .beat_eop, .ingest_idle,
    .queue_enable, .queue_port, .queue_outstanding, .inject, .inject_done,
    .wr_valid, .wr_cell, .wr_word, .wr_data, .wr_byte_en, .wr_poison,
    .alloc_avail, .alloc_cell, .alloc_take, .alloc_refs, .alloc_port,
    .link_valid, .link_cell, .link_next, .credit_return,
    .send_valid, .send_ready, .send_info, .ring_full,
    .segment_valid, .segment_ready, .segment,
    .ev_send_accepted, .ev_send_accepted_queue, .ev_invalid_descriptor,
    .ev_dropped_packet, .ev_ring_overrun, .ev_credit_overrun
  );

  // cell store
  logic [3:0]       rd_valid, rd_accept, rdr_valid;
  cell_t [3:0]      rd_cell, rdr_next;
  logic [3:0][4:0]  rd_word;
  logic [3:0][63:0] rdr_data;
  logic [3:0][7:0]  rdr_parity_ok;
  logic [3:0]       rel_builder_valid, rel_builder_ready, rel_gather_valid, rel_gather_ready;
  cell_t [3:0]      rel_builder_cell, rel_gather_cell;

  cell_store store (
    .clk, .rst (rst_store), .flush (flush_store), .rebuilding (store_rebuilding), .free_count,
    .wr_valid, .wr_cell, .wr_word, .wr_data, .wr_byte_en, .wr_poison,
    .alloc_avail, .alloc_cell, .alloc_take, .alloc_refs, .alloc_port,
    .link_valid, .link_cell, .link_next, .credit_return, .cell_limit,
    .rd_valid, .rd_accept, .rd_cell, .rd_word,
    .rdr_valid, .rdr_data, .rdr_parity_ok, .rdr_next,
    .rel_builder_valid, .rel_builder_ready, .rel_builder_cell,
    .rel_gather_valid, .rel_gather_ready, .rel_gather_cell,
    .ev_release_error
  );

  // scheduler
  logic [3:0]         job_valid, job_ready;
  builder_job_t [3:0] job;

  scheduler scheduler (
    .clk, .rst (rst_scheduler), .flush (flush_scheduler),
    .send_valid, .send_ready, .send_info, .ring_full,
    .segment_valid, .segment_ready, .segment,
    .job_valid, .job_ready, .job
  );

  // per-port transmit path and receive steering
  logic [3:0]        cpl_valid, cpl_ready;
  completion_t [3:0] cpl;
  logic [3:0]          stamp_out_valid, stamp_out_ready;
  stamp_record_t [3:0] stamp_out;
  logic [3:0]        steer_valid, steer_ready, steer_first, steer_last;
  logic [3:0][63:0]  steer_data;
  logic [3:0][31:0]  steer_stamp;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        builder_rd_valid, builder_rd_accept, builder_rdr_valid;
    cell_t       builder_rd_cell;
    logic [4:0]  builder_rd_word;
    logic [63:0] builder_rdr_data;
    logic [7:0]  builder_rdr_parity_ok;
    logic        gather_rd_valid, gather_rd_accept, gather_rdr_valid;
    cell_t       gather_rd_cell, gather_rdr_next;
    logic [4:0]  gather_rd_word;
    logic [63:0] gather_rdr_data;
    logic [7:0]  gather_rdr_parity_ok;
    logic        gjob_valid, gjob_ready, stage_free;
    gather_job_t gjob;
    logic [5:0]  stage_rd_addr;
    logic [63:0] stage_rd_data;
    logic        stamp_room, stamp_miss_valid, stamp_miss_ready;
    stamp_request_t stamp_miss;
    /* verilator lint_off PROCASSINIT */
    logic        rst_builder = 1'b1, rst_gather = 1'b1, rst_reader = 1'b1, rst_stamps = 1'b1;
    /* verilator lint_on PROCASSINIT */
    logic        builder_rel_valid, builder_rel_ready, gather_rel_valid, gather_rel_ready;
    cell_t       builder_rel_cell, gather_rel_cell;
    logic        reader_rd_valid, reader_rd_accept;
    cell_t       reader_rd_cell;
    logic [4:0]  reader_rd_word;

    (* keep *) always_ff @(posedge clk) rst_builder <= rst;
    (* keep *) always_ff @(posedge clk) rst_gather  <= rst;
    (* keep *) always_ff @(posedge clk) rst_reader  <= rst;
    (* keep *) always_ff @(posedge clk) rst_stamps  <= rst;

    header_builder #(.VARIANT_B(VARIANT_B)) builder (
      .clk, .rst (rst_builder), .flush (flush_builder[p]),
      .job_valid (job_valid[p]), .job_ready (job_ready[p]), .job (job[p]),
      .rd_valid (builder_rd_valid), .rd_accept (builder_rd_accept),
      .rd_cell (builder_rd_cell), .rd_word (builder_rd_word),
      .rdr_valid (builder_rdr_valid), .rdr_data (builder_rdr_data),
      .rdr_parity_ok (builder_rdr_parity_ok),
      .rel_valid (builder_rel_valid), .rel_ready (builder_rel_ready),
      .rel_cell (builder_rel_cell),
      .gjob_valid, .gjob_ready, .gjob, .stage_rd_addr, .stage_rd_data, .stage_free,
      .ev_template_parity (ev_template_parity[p])
    );

    gather gather (
      .clk, .rst (rst_gather), .flush (flush_gather[p]), .held_down (port_held_down[p]),
      .gjob_valid, .gjob_ready, .gjob, .stage_rd_addr, .stage_rd_data, .stage_free,
      .rd_valid (gather_rd_valid), .rd_accept (gather_rd_accept),
      .rd_cell (gather_rd_cell), .rd_word (gather_rd_word),
      .rdr_valid (gather_rdr_valid), .rdr_data (gather_rdr_data),
      .rdr_parity_ok (gather_rdr_parity_ok), .rdr_next (gather_rdr_next),
      .rel_valid (gather_rel_valid), .rel_ready (gather_rel_ready),
      .rel_cell (gather_rel_cell),
      .fifo_wr_valid (fifo_wr_valid[p]), .fifo_wr_ready (fifo_wr_ready[p]),
      .fifo_wr_data (fifo_wr_data[p]), .fifo_commit (fifo_commit[p]),
      .fifo_commit_len (fifo_commit_len[p]), .fifo_commit_request (fifo_commit_request[p]),
      .fifo_discard (fifo_discard[p]),
      .stamp_room, .stamp_miss_valid, .stamp_miss_ready, .stamp_miss,
      .cpl_valid (cpl_valid[p]), .cpl_ready (cpl_ready[p]), .cpl (cpl[p]),
      .ev_payload_parity (ev_payload_parity[p]), .ev_tx_down_drop (ev_tx_down_drop[p])
    );

    // transmit stamps
    stamp_return stamps (
      .clk, .rst (rst_stamps), .flush (flush_gather[p]), .epoch,
      .commit (fifo_commit[p] && fifo_commit_request[p].stamp),
      .commit_epoch (fifo_commit_request[p].epoch),
      .room (stamp_room), .stale (stamp_stale[p]),
      .miss_valid (stamp_miss_valid), .miss_ready (stamp_miss_ready), .miss (stamp_miss),
      .fifo_valid (stamp_valid[p]), .fifo_ready (stamp_ready[p]), .fifo_stamp (stamp[p]),
      .out_valid (stamp_out_valid[p]), .out_ready (stamp_out_ready[p]), .out (stamp_out[p])
    );

    port_reader reader (
      .clk, .rst (rst_reader),
      .builder_rd_valid, .builder_rd_accept, .builder_rd_cell, .builder_rd_word,
      .builder_rdr_valid, .builder_rdr_data, .builder_rdr_parity_ok,
      .gather_rd_valid, .gather_rd_accept, .gather_rd_cell, .gather_rd_word,
      .gather_rdr_valid, .gather_rdr_data, .gather_rdr_parity_ok, .gather_rdr_next,
      .rd_valid (reader_rd_valid), .rd_accept (reader_rd_accept),
      .rd_cell (reader_rd_cell), .rd_word (reader_rd_word),
      .rdr_valid (rdr_valid[p]), .rdr_data (rdr_data[p]),
      .rdr_parity_ok (rdr_parity_ok[p]), .rdr_next (rdr_next[p])
    );

    // release slices
    // Releases cross the die to the store's count arbiter, whose grants come
    // back in the same cycle. A slice on each stream gives both directions a
    // register. Flush empties it, as it empties the units' own release
    // queues, so no release reaches the store during a rebuild.
    logic clear_release;

    (* keep *) always_ff @(posedge clk) clear_release <= rst || flush_root;

    skid_buffer #(.WIDTH($bits(cell_t))) builder_release (
      .clk, .rst (clear_release),
      .in_valid (builder_rel_valid), .in_ready (builder_rel_ready), .in_data (builder_rel_cell),
      .out_valid (rel_builder_valid[p]), .out_ready (rel_builder_ready[p]),
      .out_data (rel_builder_cell[p])
    );

    skid_buffer #(.WIDTH($bits(cell_t))) gather_release (
      .clk, .rst (clear_release),
      .in_valid (gather_rel_valid), .in_ready (gather_rel_ready), .in_data (gather_rel_cell),
      .out_valid (rel_gather_valid[p]), .out_ready (rel_gather_ready[p]),
      .out_data (rel_gather_cell[p])
    );

    // read request register
    // A read is taken from the port reader in the cycle before the port's
    // slot and presented to the store in the slot itself, where the store
    // always accepts it. The slot counter is a copy of the store's, reset
    // by the same register, so the two never differ.
    logic [1:0] slot;

    (* keep *) always_ff @(posedge clk) slot <= rst_store ? 2'd0 : slot + 2'd1;

    assign reader_rd_accept = slot == 2'(p - 1) && !rst_store;

    always_ff @(posedge clk) begin
      rd_valid[p] <= reader_rd_valid && reader_rd_accept;
      rd_cell[p]  <= reader_rd_cell;
      rd_word[p]  <= reader_rd_word;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (rd_valid[p] && !rd_accept[p] && !rst_store)
        $error("core_top: read request of port %0d missed its slot", p);
`endif

    // receive entry slice
    // The ports sit in the shell along the top edge, so their read stream
    // takes a register in each direction as it enters the core. Flush
    // empties it together with the steering unit behind it.
    logic        rst_steer, clear_receive;
    logic        entry_valid, entry_ready, entry_last;
    logic [63:0] entry_data;
    logic [15:0] entry_stamp;

    (* keep *) always_ff @(posedge clk) rst_steer     <= rst;
    (* keep *) always_ff @(posedge clk) clear_receive <= rst || flush_root;

    skid_buffer #(.WIDTH(81)) receive_entry (
      .clk, .rst (clear_receive),
      .in_valid (rx_rd_valid[p]), .in_ready (rx_rd_ready[p]),
      .in_data ({rx_rd_last[p], rx_rd_stamp[p], rx_rd_data[p]}),
      .out_valid (entry_valid), .out_ready (entry_ready), .out_data ({entry_last, entry_stamp, entry_data})
    );

    rx_steer steer (
      .clk, .rst (rst_steer), .flush (flush_steer[p]),
      .rd_valid (entry_valid), .rd_ready (entry_ready), .rd_data (entry_data), .rd_stamp (entry_stamp),
      .rd_last (entry_last),
      .rss_key,
      .out_valid (steer_valid[p]), .out_ready (steer_ready[p]), .out_data (steer_data[p]),
      .out_stamp (steer_stamp[p]),
      .out_first (steer_first[p]), .out_last (steer_last[p])
    );
  end

  // received frames
  logic        frame_valid, frame_ready, frame_sop, frame_eop;
  logic [63:0] frame_data;
  logic [1:0]  frame_keep;

  rx_forward forward (
    .clk, .rst (rst_forward), .flush (flush_forward),
    .in_valid (steer_valid), .in_ready (steer_ready), .in_data (steer_data),
    .in_first (steer_first), .in_last (steer_last), .in_stamp (steer_stamp),
    .indirection, .host_rx_limit, .time_control,
    .frame_valid, .frame_ready, .frame_data, .frame_keep, .frame_sop, .frame_eop
  );

  // received frames cut by a loss of lock
  logic [3:0] rx_port_last;

  assign rx_port_last = rx_rd_valid & rx_rd_ready & rx_rd_last;

  rx_link_drops rx_link_drops (
    .clk, .rst (rst_forward),
    .up (state == CORE_RUN && link_active),
    .port_last (rx_port_last),
    .txp_valid, .txp_ready, .txp_word (txp_data[31:0]), .txp_sop, .txp_eop,
    .drop (ev_rx_core_link_drop)
  );

  // card to host packets
  tx_arbiter tx_arbiter (
    .clk, .rst (rst_arbiter), .flush (flush_arbiter),
    .resp_valid, .resp_ready, .resp_addr, .resp_tag, .resp_data,
    .cpl_valid, .cpl_ready, .cpl,
    .stamp_valid (stamp_out_valid), .stamp_ready (stamp_out_ready), .stamp (stamp_out),
    .frame_valid, .frame_ready, .frame_data, .frame_keep, .frame_sop, .frame_eop,
    .txp_valid, .txp_ready, .txp_data, .txp_keep, .txp_sop, .txp_eop,
    .ev_send_completed, .ev_send_completed_queue
  );

endmodule
