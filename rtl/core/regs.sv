// Register block: identity, status, queue configuration, counters, MDIO command, receive tables and clock
//
// A request is registered and executed in the next cycle, where a write
// commits. A read picks its value in two steps, or from the counter pipeline
// in regs_counters, and enters the response FIFO five cycles after the
// request. Only one request is in the pipeline at a time. Queue configuration
// writes are checked against the refusal rules as they commit. The hardware
// clock's registers are kept here and sent to the clock as commands, and a
// read of TIME_NANOSECONDS waits in s3 for the clock's capture.
module regs
  import antwren_pkg::*;
#(
  parameter bit VARIANT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  // requests from dispatch
  input  logic        req_valid,
  output logic        req_ready,
  output logic        req_idle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_tag,
  input  logic [31:0] req_data,

  // read responses to the tx arbiter
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [15:0] resp_addr,
  output logic [15:0] resp_tag,
  output logic [31:0] resp_data,

  output logic [15:0] reg_limit,

  // status
  input  logic        link_up,
  input  logic        flushing,
  input  logic [9:0]  free_count,

  // queues
  output logic [QUEUES-1:0]            queue_enable,
  output port_t [QUEUES-1:0]           queue_port,
  output logic [QUEUES-1:0][2:0]       queue_outstanding,
  input  logic        ev_send_accepted,
  input  queue_t      ev_send_accepted_queue,
  input  logic        ev_send_completed,
  input  queue_t      ev_send_completed_queue,

  // parity injection
  output logic [1:0]  inject,
  input  logic [1:0]  inject_done,

  // events
  input  logic [3:0]  ev_template_parity,
  input  logic [3:0]  ev_payload_parity,
  input  logic        ev_invalid_descriptor,
  input  logic        ev_release_error,
  input  logic        ev_crc_error,
  input  logic        ev_replay,
  input  logic        ev_lock_loss,
  input  logic        ev_dropped_packet,
  input  logic        ev_ring_overrun,
  input  logic        ev_credit_overrun,
  input  logic [3:0]        ev_tx_frame,
  input  logic [3:0][10:0]  ev_tx_bytes,
  input  logic [3:0]        ev_tx_down_drop,
  input  logic [3:0]        ev_speed_fault,

  // receive events and port status, one set per port
  input  logic [3:0]        ev_rx_valid,
  input  logic [3:0][3:0]   ev_rx_code,
  input  logic [3:0][10:0]  ev_rx_bytes,
  input  logic [3:0]        ev_rx_ipv4_bad,
  input  logic [3:0]        ev_rx_l4_bad,
  input  logic [3:0]        ev_rx_core_link_drop,
  input  logic [3:0][4:0]   rx_status,
  input  logic [3:0]        port_held_down,

  // MDIO master
  output logic              mdio_start,
  output logic              mdio_read,
  output logic [4:0]        mdio_phy,
  output logic [4:0]        mdio_reg_address,
  output logic [15:0]       mdio_write_data,
  input  logic              mdio_busy,
  input  logic [15:0]       mdio_read_data,

  // receive tables
  output logic [9:0][31:0]  rss_key,
  output logic [127:0][4:0] indirection,

  // hardware clock
  output logic              time_control,
  output logic              clock_command_valid,
  input  logic              clock_command_ready,
  output logic [2:0]        clock_command_kind,
  output logic [77:0]       clock_command_value,
  input  logic              clock_answer_valid,
  input  logic [109:0]      clock_answer_time
);

  localparam logic [31:0] ID_VALUE      = VARIANT_B ? 32'h414E_5742 : 32'h414E_5741;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;
  localparam logic [31:0] BUILD_VALUE   = antwren_build_pkg::BUILD_ID;

  // counters at 0x100 to 0x153, the gaps reading zero
  localparam int COUNTERS = 84;

  typedef enum logic [3:0] {
    GROUP_NONE,
    GROUP_MISC,
    GROUP_PORT_STATUS,
    GROUP_QUEUE_CONFIG,
    GROUP_QUEUE_STATUS,
    GROUP_COUNTER,
    GROUP_RSS_KEY,
    GROUP_INDIRECTION,
    GROUP_TIME,
    GROUP_LATENCY
  } group_t;

  // clock commands, as hardware_clock decodes them
  localparam logic [2:0] COMMAND_CAPTURE    = 3'd0;
  localparam logic [2:0] COMMAND_SET        = 3'd1;
  localparam logic [2:0] COMMAND_STEP       = 3'd2;
  localparam logic [2:0] COMMAND_INCREMENT  = 3'd3;
  localparam logic [2:0] COMMAND_RX_LATENCY = 3'd4;
  localparam logic [2:0] COMMAND_TX_LATENCY = 3'd5;

  localparam logic [3:0] TIME_CONTROL          = 4'h0;
  localparam logic [3:0] TIME_COMMAND          = 4'h1;
  localparam logic [3:0] TIME_FRACTION         = 4'h2;
  localparam logic [3:0] TIME_NANOSECONDS      = 4'h3;
  localparam logic [3:0] TIME_SECONDS_LOW      = 4'h4;
  localparam logic [3:0] TIME_SECONDS_HIGH     = 4'h5;
  localparam logic [3:0] TIME_SET_NANOSECONDS  = 4'h6;
  localparam logic [3:0] TIME_SET_SECONDS_LOW  = 4'h7;
  localparam logic [3:0] TIME_SET_SECONDS_HIGH = 4'h8;
  localparam logic [3:0] TIME_STEP             = 4'h9;
  localparam logic [3:0] TIME_INCREMENT        = 4'hA;

  // request pipeline
  logic        s1_valid;
  logic        s1_write;
  logic [15:0] s1_addr;
  logic [15:0] s1_tag;
  logic [31:0] s1_data;

  logic        s2_valid;
  logic [15:0] s2_addr;
  logic [15:0] s2_tag;
  group_t      s2_group;
  logic [31:0] s2_misc;
  logic [31:0] s2_port_status;
  logic [31:0] s2_queue_config;
  logic [31:0] s2_queue_status;
  logic [31:0] s2_rss_key;
  logic [7:0][4:0] s2_indirection;
  logic [31:0] s2_time;
  logic [31:0] s2_latency;
  logic        s2_capture;

  logic        s3_valid;
  logic [15:0] s3_addr;
  logic [15:0] s3_tag;
  logic [31:0] s3_value;
  logic        s3_counter;
  logic        s3_capture;

  logic        s4_valid;
  logic        s5_valid;
  logic        counters_ready;
  logic [31:0] counter_value;

  logic        fifo_full;
  logic        fifo_empty;
  logic [4:0]  fifo_count;

  logic        key_write;
  logic        table_write;
  logic [6:0]  table_index;
  logic [31:0] table_data;

  logic        clock_busy;
  logic        config_settle;

  assign req_idle  = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !key_write && !table_write
                     && !clock_busy && !config_settle;
  // one request at a time, so a FIFO that is not full has room for its response
  assign req_ready = req_idle && !fifo_full && !flush && counters_ready;

  // address decode
  group_t      req_group;
  group_t      s1_group;
  logic [4:0]  s1_queue;

  always_comb begin
    req_group = GROUP_NONE;
    if (req_addr[15:4] == 12'h000 && req_addr[3:0] <= 4'd8)
      req_group = GROUP_MISC;
    else if (req_addr[15:2] == 14'h0004)
      req_group = GROUP_PORT_STATUS;
    else if (req_addr[15:5] == 11'h001)
      req_group = GROUP_QUEUE_CONFIG;
    else if (req_addr[15:5] == 11'h002)
      req_group = GROUP_QUEUE_STATUS;
    else if (req_addr[15:7] == 9'h002 && req_addr[6:0] < 7'(COUNTERS))
      req_group = GROUP_COUNTER;
    else if (req_addr[15:4] == 12'h030 && req_addr[3:0] <= 4'd9)
      req_group = GROUP_RSS_KEY;
    else if (req_addr[15:7] == 9'h007)
      req_group = GROUP_INDIRECTION;
    else if (req_addr[15:4] == 12'h018 && req_addr[3:0] <= TIME_INCREMENT)
      req_group = GROUP_TIME;
    else if (req_addr[15:3] == 13'h0032)
      req_group = GROUP_LATENCY;
  end

  // the queue's present state is looked up as the request is registered
  logic        s1_old_enable;
  port_t       s1_old_port;
  logic        s1_old_busy;
  logic        s1_config, s1_port_change, s1_keep, s1_port_full;
  logic [3:0]  port_full;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid && req_ready;
    end
    // s1 holds a request for one cycle only, so its fields load every cycle
    begin
      s1_write      <= req_write;
      s1_addr       <= req_addr;
      s1_tag        <= req_tag;
      s1_data       <= req_data;
      s1_group      <= req_group;
      s1_old_enable <= queue_enable[req_addr[4:0]];
      s1_old_port   <= queue_port[req_addr[4:0]];
      s1_old_busy   <= queue_outstanding[req_addr[4:0]] != 3'd0;
      // the queue configuration write's tests that need only the request and
      // the queue's present state, made here so the write is decided from
      // registers in s1 (see queue configuration)
      s1_config      <= req_write && req_group == GROUP_QUEUE_CONFIG;
      s1_port_change <= req_data[5:4] != queue_port[req_addr[4:0]];
      s1_keep        <= queue_enable[req_addr[4:0]] || queue_outstanding[req_addr[4:0]] != 3'd0;
      s1_port_full   <= port_full[req_data[5:4]];
    end
  end

  assign s1_queue   = s1_addr[4:0];

  logic s1_wr;
  assign s1_wr = s1_valid && s1_write;

  // scratch, inject, error and MDIO command
  logic [31:0] scratch;
  logic [4:0]  error;
  logic        refused;
  logic        refused_event;
  logic [26:0] mdio_command;
  logic        mdio_write;
  logic        mdio_refused;
  logic [1:0]  mdio_launch;
  logic        mdio_busy_seen;
  logic [15:0] mdio_data_seen;
  logic        mdio_pending;

  // The master's busy comes back two cycles after the start, so the two
  // launch cycles count as busy too.
  assign mdio_pending = mdio_busy_seen || mdio_launch != 2'b00;
  assign mdio_write   = s1_wr && s1_group == GROUP_MISC && s1_addr[3:0] == 4'd6;
  assign mdio_refused = mdio_write && mdio_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch      <= '0;
      inject       <= '0;
      error        <= '0;
      mdio_command <= '0;
    end else begin
      if (s1_wr && s1_group == GROUP_MISC && s1_addr[3:0] == 4'd3)
        scratch <= s1_data;

      // a write in the same cycle as a consumption leaves the new request pending
      inject <= inject & ~inject_done;
      if (s1_wr && s1_group == GROUP_MISC && s1_addr[3:0] == 4'd4)
        inject <= (inject & ~inject_done) | s1_data[1:0];

      if (mdio_write && !mdio_pending)
        mdio_command <= s1_data[26:0];

      error <= error
             & ~((s1_wr && s1_group == GROUP_MISC && s1_addr[3:0] == 4'd5) ? s1_data[4:0] : 5'b00000)
             | {mdio_refused, ev_credit_overrun, ev_ring_overrun, ev_release_error, refused_event};
    end
  end

  // MDIO launch and status
  always_ff @(posedge clk) begin
    if (rst)
      mdio_launch <= '0;
    else
      mdio_launch <= {mdio_launch[0], mdio_write && !mdio_pending};
    mdio_busy_seen <= mdio_busy && !rst;
    mdio_data_seen <= mdio_read_data;
  end

  assign mdio_start       = mdio_launch[0];
  assign mdio_write_data  = mdio_command[15:0];
  assign mdio_reg_address = mdio_command[20:16];
  assign mdio_phy         = mdio_command[25:21];
  assign mdio_read        = mdio_command[26];

  // queue configuration
  logic [3:0][5:0] port_active;
  logic            config_write;
  logic            new_enable;
  port_t           new_port;
  logic            keep;
  logic            port_change;

  // The group, the port change and whether the queue holds its place are
  // taken from s1's registers, which s0 sets from the request and the
  // queue's state at that time, the state s1_old_enable, s1_old_port and
  // s1_old_busy hold. The write decision into the queue's enable, port and
  // place took seven LUT levels with them decoded in s1.
  assign config_write = s1_valid && s1_config;

  // A queue configuration write holds requests back for one more cycle, so
  // the next one reaches s0 only once port_full counts this one, and s0 can
  // look up the new port's full flag ahead of s1.
  always_ff @(posedge clk)
    config_settle <= !rst && config_write;

  assign new_enable   = s1_data[0];
  assign new_port     = s1_data[5:4];
  assign keep         = s1_keep;
  assign port_change  = s1_port_change;

  // A queue holds its place on a port while it is enabled or still has sends
  // outstanding, because a disabled queue's open send keeps its template slot
  // and cells until it completes. The count is registered, and a stale count
  // can only refuse a write one write early, which the host sees as a busy
  // port. Queue configuration writes are at least three cycles apart.
  // Each queue's place is registered from the next values of its enable,
  // port and outstanding count. The count then adds up flip-flops only, and
  // a write still shows in it two cycles after it was checked.
  logic [QUEUES-1:0][3:0] placed, placed_next;

  function automatic logic [5:0] count_places(input logic [QUEUES-1:0] places);
    logic [7:0][2:0] nibble;
    logic [3:0][3:0] pair;
    for (int n = 0; n < 8; n++)
      nibble[n] = 3'(places[4*n]) + 3'(places[4*n + 1]) + 3'(places[4*n + 2]) + 3'(places[4*n + 3]);
    for (int n = 0; n < 4; n++)
      pair[n] = 4'(nibble[2*n]) + 4'(nibble[2*n + 1]);
    return (6'(pair[0]) + 6'(pair[1])) + (6'(pair[2]) + 6'(pair[3]));
  endfunction

  function automatic logic [QUEUES-1:0] port_places(input logic [QUEUES-1:0][3:0] places, input port_t port);
    for (int q = 0; q < QUEUES; q++) begin
      logic [3:0] place;
      place = places[q];
      port_places[q] = place[port];
    end
  endfunction

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic  enable_next, busy_next;
      port_t port_next;
      enable_next = queue_enable[q];
      port_next   = queue_port[q];
      if (config_write && !refused && s1_queue == queue_t'(q)) begin
        enable_next = new_enable;
        port_next   = new_port;
      end
      busy_next = !flush && queue_outstanding[q]
                            + 3'(ev_send_accepted  && ev_send_accepted_queue  == queue_t'(q))
                            - 3'(ev_send_completed && ev_send_completed_queue == queue_t'(q)) != 3'd0;
      placed_next[q] = (enable_next || busy_next) ? 4'b0001 << port_next : 4'b0000;
    end
  end

  // port_full is registered with the count it is taken from
  always_ff @(posedge clk) begin
    if (rst) begin
      placed      <= '0;
      port_active <= '0;
      port_full   <= '0;
    end else begin
      placed <= placed_next;
      for (int p = 0; p < 4; p++) begin
        port_active[p] <= count_places(port_places(placed, port_t'(p)));
        port_full[p]   <= count_places(port_places(placed, port_t'(p))) >= 6'(QUEUES_PER_PORT);
      end
    end
  end

  // A send that completes between lookup and commit can only make a port
  // change be refused one write early, which the host sees as a busy queue.
  always_comb begin
    refused = 1'b0;
    if (config_write) begin
      if (port_change && keep)
        refused = 1'b1;
      if (new_enable && !(keep && !port_change) && s1_port_full)
        refused = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      refused_event <= 1'b0;
    else
      refused_event <= refused;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_enable <= '0;
      queue_port   <= '0;
    end else if (config_write && !refused) begin
      queue_enable[s1_queue] <= new_enable;
      queue_port[s1_queue]   <= new_port;
    end
  end

  // outstanding sends, cleared with the link because a flush drops them all
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_outstanding <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        queue_outstanding[q] <= queue_outstanding[q]
                              + 3'(ev_send_accepted  && ev_send_accepted_queue  == queue_t'(q))
                              - 3'(ev_send_completed && ev_send_completed_queue == queue_t'(q));
      end
    end
  end

  // port status
  logic [3:0][5:0] port_status;

  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      port_status[p] <= {port_held_down[p], rx_status[p]};

  // counters
  logic counter_read;

  assign counter_read = s1_valid && !s1_write && s1_group == GROUP_COUNTER;

  regs_counters counters (
    .clk, .rst,
    .ready (counters_ready),
    .read_valid (counter_read), .read_index (s1_addr[6:0]), .read_value (counter_value),
    .ev_template_parity, .ev_payload_parity, .ev_invalid_descriptor, .ev_refused (refused_event),
    .ev_release_error, .ev_crc_error, .ev_replay, .ev_lock_loss, .ev_send_completed,
    .ev_dropped_packet,
    .ev_tx_frame, .ev_tx_bytes, .ev_tx_down_drop, .ev_speed_fault,
    .ev_rx_valid, .ev_rx_code, .ev_rx_bytes, .ev_rx_ipv4_bad, .ev_rx_l4_bad, .ev_rx_core_link_drop
  );

  // receive tables, written a cycle after the request executes

  always_ff @(posedge clk) begin
    if (rst) begin
      key_write   <= 1'b0;
      table_write <= 1'b0;
    end else begin
      key_write   <= s1_wr && s1_group == GROUP_RSS_KEY;
      table_write <= s1_wr && s1_group == GROUP_INDIRECTION;
    end
    table_index <= s1_addr[6:0];
    table_data  <= s1_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rss_key     <= '0;
      indirection <= '0;
    end else begin
      if (key_write)
        rss_key[table_index[3:0]] <= table_data;
      if (table_write)
        indirection[table_index] <= table_data[4:0];
    end
  end

  // hardware clock
  // Each write that the clock must see, and each read of TIME_NANOSECONDS,
  // becomes one command in the cycle after s1. No request is taken until the
  // clock has answered, so a set or step has landed before any later read
  // is answered, and a captured time is in place before its read leaves s3.
  logic [29:0]      time_set_nanoseconds;
  logic [47:0]      time_set_seconds;
  logic [31:0]      time_step;
  logic [31:0]      time_increment;
  logic [3:0][15:0] rx_latency, tx_latency;
  logic             set_in_range, step_in_range;
  logic [109:0]     captured_time;
  logic             clock_waiting, capture_waiting;
  logic             time_write, time_capture;

  assign time_write   = s1_wr && s1_group == GROUP_TIME;
  assign time_capture = s1_valid && !s1_write && s1_group == GROUP_TIME && s1_addr[3:0] == TIME_NANOSECONDS;

  // The handshake's ready is registered before it holds requests back,
  // because it comes from the clock's reset bridge and its route to
  // req_ready crossed the die. It falls only when a command is taken, which
  // clock_command_valid and clock_waiting cover, or when a reset holds the
  // handshake, and then the core is in reset as well.
  logic clock_ready_seen;

  always_ff @(posedge clk)
    clock_ready_seen <= clock_command_ready;

  assign clock_busy = clock_command_valid || clock_waiting || !clock_ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_control         <= 1'b0;
      time_set_nanoseconds <= '0;
      time_set_seconds     <= '0;
      time_step            <= '0;
      time_increment       <= 32'h8000_0000;
      rx_latency           <= '0;
      tx_latency           <= '0;
      set_in_range         <= 1'b1;
      step_in_range        <= 1'b1;
    end else begin
      if (time_write)
        unique case (s1_addr[3:0])
          TIME_CONTROL:          time_control <= s1_data[0];
          TIME_SET_NANOSECONDS: begin
            time_set_nanoseconds <= s1_data[29:0];
            set_in_range         <= s1_data[29:0] < NANOSECONDS_PER_SECOND;
          end
          TIME_SET_SECONDS_LOW:  time_set_seconds[31:0]  <= s1_data;
          TIME_SET_SECONDS_HIGH: time_set_seconds[47:32] <= s1_data[15:0];
          TIME_STEP: begin
            time_step     <= s1_data;
            step_in_range <= signed'(s1_data) > -32'sd1_000_000_000 && signed'(s1_data) < 32'sd1_000_000_000;
          end
          TIME_INCREMENT:        time_increment <= s1_data;
          default: ;
        endcase
      if (s1_wr && s1_group == GROUP_LATENCY) begin
        if (s1_addr[2])
          tx_latency[s1_addr[1:0]] <= s1_data[15:0];
        else
          rx_latency[s1_addr[1:0]] <= s1_data[15:0];
      end
    end
  end

  logic command_due;

  always_comb begin
    command_due = 1'b0;
    if (time_capture)
      command_due = 1'b1;
    if (time_write && s1_addr[3:0] == TIME_COMMAND)
      command_due = (s1_data[1:0] == 2'b01 && set_in_range) || (s1_data[1:0] == 2'b10 && step_in_range);
    if (time_write && s1_addr[3:0] == TIME_INCREMENT)
      command_due = 1'b1;
    if (s1_wr && s1_group == GROUP_LATENCY)
      command_due = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_command_valid <= 1'b0;
      clock_waiting       <= 1'b0;
      capture_waiting     <= 1'b0;
      captured_time       <= '0;
    end else begin
      clock_command_valid <= command_due;
      if (command_due) begin
        clock_waiting   <= 1'b1;
        capture_waiting <= time_capture;
      end else if (clock_answer_valid) begin
        clock_waiting   <= 1'b0;
        capture_waiting <= 1'b0;
        if (capture_waiting)
          captured_time <= clock_answer_time;
      end
    end

    if (time_capture)
      clock_command_kind <= COMMAND_CAPTURE;
    else if (s1_group == GROUP_LATENCY)
      clock_command_kind <= s1_addr[2] ? COMMAND_TX_LATENCY : COMMAND_RX_LATENCY;
    else if (s1_addr[3:0] == TIME_INCREMENT)
      clock_command_kind <= COMMAND_INCREMENT;
    else
      clock_command_kind <= s1_data[0] ? COMMAND_SET : COMMAND_STEP;

    if (s1_group == GROUP_LATENCY)
      clock_command_value <= {60'd0, s1_addr[1:0], s1_data[15:0]};
    else if (s1_addr[3:0] == TIME_INCREMENT)
      clock_command_value <= {46'd0, s1_data};
    else if (s1_data[0])
      clock_command_value <= {time_set_seconds, time_set_nanoseconds};
    else
      clock_command_value <= {46'd0, time_step};
  end

  // reads, group values then the group
  always_ff @(posedge clk) begin
    if (rst || flush)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid && !s1_write;
    s2_addr  <= s1_addr;
    s2_tag   <= s1_tag;
    s2_group <= s1_group;

    case (s1_addr[3:0])
      4'd0:    s2_misc <= ID_VALUE;
      4'd1:    s2_misc <= VERSION_VALUE;
      4'd2:    s2_misc <= {6'd0, free_count, 14'd0, flushing, link_up};
      4'd3:    s2_misc <= scratch;
      4'd4:    s2_misc <= {30'd0, inject};
      4'd5:    s2_misc <= {27'd0, error};
      4'd6:    s2_misc <= {5'd0, mdio_command};
      4'd7:    s2_misc <= {mdio_data_seen, 15'd0, mdio_pending};
      default: s2_misc <= BUILD_VALUE;
    endcase
    s2_port_status  <= {26'd0, port_status[s1_addr[1:0]]};
    s2_queue_config <= {26'd0, queue_port[s1_queue], 3'd0, queue_enable[s1_queue]};
    s2_queue_status <= {29'd0, queue_outstanding[s1_queue]};
    s2_rss_key      <= rss_key[s1_addr[3:0]];
    s2_capture      <= time_capture;
    case (s1_addr[3:0])
      TIME_CONTROL:          s2_time <= {31'd0, time_control};
      TIME_FRACTION:         s2_time <= captured_time[31:0];
      TIME_SECONDS_LOW:      s2_time <= captured_time[93:62];
      TIME_SECONDS_HIGH:     s2_time <= {16'd0, captured_time[109:94]};
      TIME_SET_NANOSECONDS:  s2_time <= {2'd0, time_set_nanoseconds};
      TIME_SET_SECONDS_LOW:  s2_time <= time_set_seconds[31:0];
      TIME_SET_SECONDS_HIGH: s2_time <= {16'd0, time_set_seconds[47:32]};
      TIME_STEP:             s2_time <= time_step;
      TIME_INCREMENT:        s2_time <= time_increment;
      default:               s2_time <= '0;
    endcase
    s2_latency <= {16'd0, s1_addr[2] ? tx_latency[s1_addr[1:0]] : rx_latency[s1_addr[1:0]]};
    for (int b = 0; b < 8; b++)
      s2_indirection[b] <= indirection[{3'(b), s1_addr[3:0]}];
  end

  // Only one request is in the pipeline, so s3 loads only with a read and
  // holds it until the response is pushed. A counter read waits for its
  // value from regs_counters, four cycles after s1, and every other read
  // waits as long so that responses keep one timing.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid || (s3_valid && s3_capture && capture_waiting);
      s4_valid <= s3_valid && !(s3_capture && capture_waiting);
      s5_valid <= s4_valid;
    end

    if (s2_valid) begin
      s3_addr    <= s2_addr;
      s3_tag     <= s2_tag;
      s3_counter <= s2_group == GROUP_COUNTER;
      s3_capture <= s2_capture;
      case (s2_group)
        GROUP_MISC:         s3_value <= s2_misc;
        GROUP_PORT_STATUS:  s3_value <= s2_port_status;
        GROUP_QUEUE_CONFIG: s3_value <= s2_queue_config;
        GROUP_QUEUE_STATUS: s3_value <= s2_queue_status;
        GROUP_RSS_KEY:      s3_value <= s2_rss_key;
        GROUP_INDIRECTION:  s3_value <= {27'd0, s2_indirection[s2_addr[6:4]]};
        GROUP_TIME:         s3_value <= s2_time;
        GROUP_LATENCY:      s3_value <= s2_latency;
        default:            s3_value <= '0;
      endcase
    end
  end

  // responses
  logic [63:0] fifo_head;

  lut_fifo #(.WIDTH(64), .DEPTH(16)) responses (
    .clk       (clk),
    .rst       (rst),
    .clear     (flush),
    .push      (s5_valid),
    .push_data ({s3_counter ? counter_value : s3_capture ? {2'd0, captured_time[61:32]} : s3_value,
                 s3_tag, s3_addr}),
    .pop       (resp_valid && resp_ready),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign resp_valid = !fifo_empty;
  assign resp_addr  = fifo_head[15:0];
  assign resp_tag   = fifo_head[31:16];
  assign resp_data  = fifo_head[63:32];

  // slot credit: a write is executed as it commits, a read as its response leaves
  logic [15:0] executed;

  always_ff @(posedge clk) begin
    if (rst || flush)
      executed <= '0;
    else
      executed <= executed + 16'(s1_wr) + 16'(resp_valid && resp_ready);
  end

  assign reg_limit = 16'(REG_SLOTS) + executed;

  logic unused;
  assign unused = &{1'b0, fifo_count};

`ifndef SYNTHESIS
  // s1's precomputed tests stand for decodes of its other registers
  always_ff @(posedge clk)
    if (!rst && s1_valid) begin
      if (s1_config != (s1_write && s1_group == GROUP_QUEUE_CONFIG))
        $error("regs: s1_config %0b with write %0b and group %0d", s1_config, s1_write, s1_group);
      if (s1_port_change != (s1_data[5:4] != s1_old_port) ||
          s1_keep != (s1_old_enable || s1_old_busy))
        $error("regs: s1_port_change %0b, s1_keep %0b against port %0d to %0d, enable %0b, busy %0b",
               s1_port_change, s1_keep, s1_old_port, s1_data[5:4], s1_old_enable, s1_old_busy);
      if (port_full != {port_active[3] >= 6'(QUEUES_PER_PORT), port_active[2] >= 6'(QUEUES_PER_PORT),
                        port_active[1] >= 6'(QUEUES_PER_PORT), port_active[0] >= 6'(QUEUES_PER_PORT)})
        $error("regs: port_full %b against the active counts", port_full);
      // A send that completes can clear the flag after s0, which refuses
      // one write early, but the flag must never rise after s0.
      if (s1_config && !s1_port_full && port_full[s1_data[5:4]])
        $error("regs: port %0d became full after s0 looked it up", s1_data[5:4]);
    end

  // A clock command is never offered while the handshake cannot take it.
  // The check looks a cycle later, because the handshake sees the core
  // reset a cycle before this block does.
  logic clock_command_refused;

  always_ff @(posedge clk) begin
    clock_command_refused <= clock_command_valid && !clock_command_ready;
    if (!rst && clock_command_refused)
      $error("regs: clock command dropped, the handshake was not ready");
  end
`endif

endmodule
