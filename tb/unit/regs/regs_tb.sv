// Register path testbench: dispatch, regs, ingest and tx arbiter driven through rxp and txp
`timescale 1ns/1ps

module regs_tb;
  import antwren_pkg::*;

  parameter bit VARIANT_B = 1'b0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- host link side
  logic        rxp_valid = 1'b0;
  logic        rxp_ready;
  logic [63:0] rxp_data = '0;
  logic [1:0]  rxp_keep = '0;
  logic        rxp_sop = 1'b0;
  logic        rxp_eop = 1'b0;

  logic        txp_valid;
  logic        txp_ready = 1'b0;
  logic [63:0] txp_data;
  logic [1:0]  txp_keep;
  logic        txp_sop;
  logic        txp_eop;

  // ---------------------------------------------------------------- internal wiring
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [1:0]  beat_keep;
  logic        beat_sop;
  logic        beat_eop;
  logic        ingest_idle;

  logic        req_valid;
  logic        req_ready;
  logic        req_idle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [15:0] req_tag;
  logic [31:0] req_data;

  logic        resp_valid;
  logic        resp_ready;
  logic [15:0] resp_addr;
  logic [15:0] resp_tag;
  logic [31:0] resp_data;
  logic [15:0] reg_limit;

  logic [QUEUES-1:0]      queue_enable;
  port_t [QUEUES-1:0]     queue_port;
  logic [QUEUES-1:0][2:0] queue_outstanding;
  logic [1:0]  inject;
  logic [1:0]  inject_done;

  logic        wr_valid;
  cell_t       wr_cell;
  logic [4:0]  wr_word;
  logic [63:0] wr_data;
  logic [7:0]  wr_byte_en;
  logic        wr_poison;
  logic        alloc_avail = 1'b1;
  cell_t       alloc_cell = '0;
  logic        alloc_take;
  logic [1:0]  alloc_refs;
  port_t       alloc_port;
  logic        link_valid;
  cell_t       link_cell;
  cell_t       link_next;
  logic [3:0]  credit_return;

  logic        send_valid;
  logic        send_ready = 1'b1;
  send_info_t  send_info;
  logic [31:0] ring_full = '0;
  logic        segment_valid;
  logic        segment_ready = 1'b1;
  segment_t    segment;

  logic        ev_send_accepted;
  queue_t      ev_send_accepted_queue;
  logic        ev_invalid_descriptor;
  logic        ev_dropped_packet;
  logic        ev_ring_overrun;
  logic        ev_credit_overrun;
  logic        ev_send_completed;
  queue_t      ev_send_completed_queue;

  logic [3:0]        cpl_valid = '0;
  logic [3:0]        cpl_ready;
  completion_t [3:0] cpl = '0;

  // no sends are stamped here, and the epoch stays put
  logic                epoch = 1'b0;
  logic [3:0]          stamp_valid = '0;
  logic [3:0]          stamp_ready;
  stamp_record_t [3:0] stamp = '0;

  logic        frame_valid = 1'b0;
  logic        frame_ready;
  logic [63:0] frame_data = '0;
  logic [1:0]  frame_keep = '0;
  logic        frame_sop = 1'b0;
  logic        frame_eop = 1'b0;

  // events driven by the test
  logic [3:0]       ev_template_parity = '0;
  logic [3:0]       ev_payload_parity = '0;
  logic             ev_release_error = 1'b0;
  logic             ev_crc_error = 1'b0;
  logic             ev_replay = 1'b0;
  logic             ev_lock_loss = 1'b0;
  logic [3:0]       ev_tx_frame = '0;
  logic [3:0][10:0] ev_tx_bytes = '0;
  logic [3:0]       ev_rx_valid = '0;
  logic [3:0][3:0]  ev_rx_code = '0;
  logic [3:0][10:0] ev_rx_bytes = '0;
  logic [3:0]       ev_rx_ipv4_bad = '0;
  logic [3:0]       ev_rx_l4_bad = '0;
  logic [3:0][4:0]  rx_status = '0;
  logic [3:0]       ev_tx_down_drop = '0;
  logic [3:0]       ev_speed_fault = '0;
  logic [3:0]       ev_rx_core_link_drop = '0;
  logic [3:0]       port_held_down = '0;
  logic             mdio_start, mdio_read;
  logic [4:0]       mdio_phy, mdio_reg_address;
  logic [15:0]      mdio_write_data;
  logic             mdio_busy = 1'b0;
  logic [15:0]      mdio_read_data = '0;
  logic             link_up = 1'b1;
  logic [9:0]       free_count = 10'd512;
  logic [9:0][31:0]  rss_key;
  logic [127:0][4:0] indirection;

  dispatch dispatcher (.*);

  logic             time_control;
  logic             clock_command_valid, clock_command_ready, clock_answer_valid;
  logic [2:0]       clock_command_kind;
  logic [77:0]      clock_command_value;
  logic [109:0]     clock_answer_time;
  logic             eth_tx_clk = 1'b0;
  clock_time_t      clock_time;
  logic [3:0][15:0] clock_rx_latency, clock_tx_latency;

  always #4 eth_tx_clk = ~eth_tx_clk;

  regs #(.VARIANT_B(VARIANT_B)) registers (
    .flushing (flush),
    .*
  );

  hardware_clock clock (
    .core_clk      (clk),
    .core_rst      (rst),
    .command_valid (clock_command_valid),
    .command_ready (clock_command_ready),
    .command_kind  (clock_command_kind),
    .command_value (clock_command_value),
    .answer_valid  (clock_answer_valid),
    .answer_time   (clock_answer_time),
    .eth_tx_clk    (eth_tx_clk),
    .eth_tx_rst    (rst),
    .time_now      (clock_time),
    .rx_latency    (clock_rx_latency),
    .tx_latency    (clock_tx_latency)
  );

  ingest #(.VARIANT_B(VARIANT_B)) ingest_unit (.*);

  tx_arbiter arbiter (.*);

  // allocation always succeeds here
  always @(posedge clk)
    if (alloc_take)
      alloc_cell <= alloc_cell + 1'b1;

  // ---------------------------------------------------------------- checks
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s: %08h, expected %08h", what, got, want));
  endfunction

  // ---------------------------------------------------------------- host driver
  // Drivers change their inputs at the falling edge and sample ready there,
  // so a handshake never depends on the order of processes at the rising edge.
  task automatic drive_beat(input logic [63:0] data, input logic [1:0] keep, input bit sop, input bit eop);
    @(negedge clk);
    rxp_valid = 1'b1;
    rxp_data  = data;
    rxp_keep  = keep;
    rxp_sop   = sop;
    rxp_eop   = eop;
    #1;
    while (!rxp_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1;
    rxp_valid = 1'b0;
  endtask

  task automatic drive_packet(input logic [3:0] kind, input int queue, input logic [31:0] words[$]);
    link_header_t header = '0;
    header.kind  = kind;
    header.words = 7'(words.size());
    header.queue = queue_t'(queue);
    drive_beat({32'd0, header}, 2'b01, 1'b1, words.size() == 0);
    for (int i = 0; i < words.size(); i += 2) begin
      bit last = (i + 2 >= words.size());
      if (i + 1 < words.size())
        drive_beat({words[i + 1], words[i]}, 2'b11, 1'b0, last);
      else
        drive_beat({32'd0, words[i]}, 2'b01, 1'b0, last);
    end
  endtask

  int requests_sent = 0;

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] words[$];
    words.push_back({16'd0, addr});
    words.push_back(data);
    drive_packet(PKT_REG_WRITE, 0, words);
    requests_sent++;
  endtask

  // ---------------------------------------------------------------- card-to-host monitor
  typedef struct {
    logic [3:0]  kind;
    logic [6:0]  words;
    logic [4:0]  queue;
    logic [31:0] word [80];
  } packet_t;

  packet_t responses [$];
  packet_t completions [$];
  packet_t frames [$];
  int      word_count;
  packet_t current;
  bit      in_packet = 0;

  always @(posedge clk) begin
    txp_ready <= $urandom_range(0, 3) != 0;
    if (txp_valid && txp_ready) begin
      if (txp_sop) begin
        link_header_t h;
        if (in_packet)
          fail("txp: start of packet inside a packet");
        h = link_header_t'(txp_data[31:0]);
        current.kind = h.kind;
        current.words = h.words;
        current.queue = h.queue;
        if (h.seq != 8'd0)
          fail("txp: sequence number not zero");
        if (txp_keep != 2'b01)
          fail("txp: header beat keep");
        word_count = 0;
        in_packet = !txp_eop;
      end else begin
        if (!in_packet)
          fail("txp: data beat outside a packet");
        for (int i = 0; i < 2; i++)
          if (txp_keep[i]) begin
            if (word_count < 80)
              current.word[word_count] = txp_data[32 * i +: 32];
            word_count++;
          end
        if (txp_eop) begin
          in_packet = 0;
          if (word_count != int'(current.words))
            fail($sformatf("txp: %0d words, header says %0d", word_count, current.words));
          if (current.kind == PKT_READ_RESPONSE && current.words == 2)
            responses.push_back(current);
          else if (current.kind == PKT_COMPLETION)
            completions.push_back(current);
          else
            frames.push_back(current);
        end
      end
    end
  end

  logic [15:0] next_tag = 16'h0100;

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    logic [31:0] words[$];
    logic [15:0] tag = next_tag++;
    int waited = 0;
    words.push_back({tag, addr});
    drive_packet(PKT_REG_READ, 0, words);
    requests_sent++;
    while (responses.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to a read of %04h", addr));
      data = 'x;
      return;
    end
    begin
      packet_t r = responses.pop_front();
      if (r.word[0] != {tag, addr})
        fail($sformatf("response %08h for a read of %04h tag %04h", r.word[0], addr, tag));
      data = r.word[1];
    end
  endtask

  task automatic check_read(input string what, input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] got;
    read(addr, got);
    expect_equal(what, got, want);
  endtask

  task automatic descriptor(input int queue, input int cookie);
    logic [31:0] words[$];
    words.push_back(32'd100);                 // payload length
    words.push_back({7'd0, 9'd60, 5'd0, 11'd512});
    words.push_back({16'd0, 8'd34, 8'd14});
    words.push_back({16'd0, 16'(cookie)});
    for (int i = 0; i < 15; i++)
      words.push_back(32'h1111_1111 * i);
    drive_packet(PKT_DESCRIPTOR, queue, words);
  endtask

  task automatic payload(input int queue);
    logic [31:0] words[$];
    for (int i = 0; i < 25; i++)
      words.push_back(32'(i));
    drive_packet(PKT_PAYLOAD, queue, words);
  endtask

  task automatic complete(input int port, input int queue, input int cookie, input int status, input int sent);
    @(negedge clk);
    cpl[port] = '{queue: queue_t'(queue), cookie: 16'(cookie), status: 4'(status), frames: 9'(sent)};
    cpl_valid[port] = 1'b1;
    #1;
    while (!cpl_ready[port]) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1;
    cpl_valid[port] = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // sends seen by the scheduler
  send_info_t sends [$];
  always @(posedge clk)
    if (send_valid && send_ready)
      sends.push_back(send_info);

  // ---------------------------------------------------------------- tests
  localparam logic [15:0] A_ID      = 16'h000;
  localparam logic [15:0] A_VERSION = 16'h001;
  localparam logic [15:0] A_STATUS  = 16'h002;
  localparam logic [15:0] A_SCRATCH = 16'h003;
  localparam logic [15:0] A_INJECT  = 16'h004;
  localparam logic [15:0] A_ERROR   = 16'h005;
  localparam logic [15:0] A_CONFIG  = 16'h020;
  localparam logic [15:0] A_QSTATUS = 16'h040;
  localparam logic [15:0] A_REFUSED = 16'h103;

  function automatic logic [31:0] config_value(input bit enable, input int port);
    return {26'd0, 2'(port), 3'd0, enable};
  endfunction

  int refused = 0;

  task automatic config_write(input int queue, input bit enable, input int port, input bit refuse);
    logic [31:0] earlier;
    read(A_CONFIG + 16'(queue), earlier);
    write(A_CONFIG + 16'(queue), config_value(enable, port));
    if (refuse) begin
      refused++;
      check_read($sformatf("queue %0d config after a refused write", queue), A_CONFIG + 16'(queue), earlier);
    end else begin
      check_read($sformatf("queue %0d config", queue), A_CONFIG + 16'(queue), config_value(enable, port));
    end
    check_read("REFUSED_WRITES", A_REFUSED, 32'(refused));
  endtask

  task automatic test_identity();
    logic [31:0] value;
    check_read("ID", A_ID, VARIANT_B ? 32'h414E_5742 : 32'h414E_5741);
    check_read("VERSION", A_VERSION, 32'h0001_0002);
    check_read("STATUS", A_STATUS, {6'd0, 10'd512, 14'd0, 1'b0, 1'b1});
    check_read("SCRATCH reset", A_SCRATCH, 32'd0);
    write(A_SCRATCH, 32'hDEAD_BEEF);
    check_read("SCRATCH", A_SCRATCH, 32'hDEAD_BEEF);
    write(A_ID, 32'h1234_5678);
    check_read("ID after a write", A_ID, VARIANT_B ? 32'h414E_5742 : 32'h414E_5741);
    check_read("BUILD_ID", 16'h008, antwren_build_pkg::BUILD_ID);
    check_read("undefined 0x009", 16'h009, 32'd0);
    check_read("SPEED_FAULTS[0] reset", 16'h150, 32'd0);
    check_read("undefined 0x154", 16'h154, 32'd0);
    check_read("undefined 0x10A", 16'h10A, 32'd0);
    check_read("undefined 0x11C", 16'h11C, 32'd0);
    check_read("undefined 0x30A", 16'h30A, 32'd0);
    check_read("undefined 0xFFFF", 16'hFFFF, 32'd0);
    write(16'h0014, 32'hFFFF_FFFF);
    check_read("undefined 0x014 after a write", 16'h014, 32'd0);
    read(A_STATUS, value);
  endtask

  task automatic test_refusal();
    // enable, then a port change while enabled
    config_write(0, 1'b1, 0, 1'b0);
    config_write(0, 1'b1, 1, 1'b1);
    check_read("ERROR after a refusal", A_ERROR, 32'h1);
    write(A_ERROR, 32'h0);
    check_read("ERROR after writing zero", A_ERROR, 32'h1);
    write(A_ERROR, 32'h1);
    check_read("ERROR cleared", A_ERROR, 32'h0);

    // disable and change port in one write while enabled
    config_write(0, 1'b0, 1, 1'b1);

    // disabled with a send outstanding
    descriptor(0, 16'h00AA);
    payload(0);
    config_write(0, 1'b0, 0, 1'b0);
    check_read("QUEUE_STATUS with one send", A_QSTATUS, 32'd1);
    config_write(0, 1'b0, 2, 1'b1);
    complete(0, 0, 16'h00AA, 0, 1);
    wait_cycles(20);
    check_read("QUEUE_STATUS after completion", A_QSTATUS, 32'd0);
    config_write(0, 1'b0, 2, 1'b0);
    config_write(0, 1'b1, 2, 1'b0);

    // sixteen queues on port 1, then a seventeenth
    for (int q = 1; q <= 16; q++)
      config_write(q, 1'b1, 1, 1'b0);
    config_write(17, 1'b1, 1, 1'b1);
    // rewriting an enabled queue on its own full port is not a new queue
    config_write(16, 1'b1, 1, 1'b0);
    // a disabled queue moving to the full port, enabling in the same write
    config_write(18, 1'b0, 3, 1'b0);
    config_write(18, 1'b1, 1, 1'b1);
    config_write(18, 1'b0, 1, 1'b0);
    config_write(18, 1'b1, 1, 1'b1);
    // once one leaves, there is room
    config_write(5, 1'b0, 1, 1'b0);
    config_write(18, 1'b1, 1, 1'b0);
    config_write(5, 1'b1, 1, 1'b1);
    // a queue disabled with a send outstanding still holds its place
    descriptor(18, 16'h00BB);
    payload(18);
    config_write(18, 1'b0, 1, 1'b0);
    config_write(5, 1'b1, 1, 1'b1);
    complete(1, 18, 16'h00BB, 0, 1);
    wait_cycles(20);
    config_write(5, 1'b1, 1, 1'b0);
    write(A_ERROR, 32'hF);
    check_read("ERROR cleared again", A_ERROR, 32'h0);
  endtask

  task automatic test_link_order();
    int earlier = sends.size();
    // an enabling write then at once a descriptor, and a disabling one
    config_write(20, 1'b0, 2, 1'b0);
    write(A_CONFIG + 16'd20, config_value(1'b1, 2));
    descriptor(20, 16'h0B01);
    payload(20);
    write(A_CONFIG + 16'd20, config_value(1'b0, 2));
    descriptor(20, 16'h0B02);
    payload(20);
    check_read("QUEUE_STATUS of queue 20", A_QSTATUS + 16'd20, 32'd2);
    wait_cycles(20);
    if (sends.size() != earlier + 2) begin
      fail($sformatf("%0d sends seen, expected 2", sends.size() - earlier));
    end else begin
      expect_equal("status after enabling write", 32'(sends[earlier].status), 32'(STATUS_OK));
      expect_equal("port after enabling write", 32'(sends[earlier].port), 32'd2);
      expect_equal("status after disabling write", 32'(sends[earlier + 1].status), 32'(STATUS_QUEUE_DISABLED));
    end
    check_read("INVALID_DESCRIPTORS", 16'h102, 32'd1);
    complete(2, 20, 16'h0B01, 0, 1);
    complete(2, 20, 16'h0B02, 4, 0);
    wait_cycles(20);
    check_read("QUEUE_STATUS of queue 20 after completions", A_QSTATUS + 16'd20, 32'd0);
  endtask

  task automatic test_counters();
    ev_crc_error <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    ev_crc_error <= 1'b0;
    ev_replay <= 1'b1;
    ev_lock_loss <= 1'b1;
    ev_release_error <= 1'b1;
    @(posedge clk);
    ev_replay <= 1'b0;
    ev_lock_loss <= 1'b0;
    ev_release_error <= 1'b0;
    ev_template_parity <= 4'b1011;
    ev_payload_parity  <= 4'b0110;
    @(posedge clk);
    ev_template_parity <= '0;
    ev_payload_parity  <= '0;
    ev_tx_frame <= 4'b0101;
    ev_tx_bytes <= '{11'd64, 11'd1000, 11'd1522, 11'd70};
    @(posedge clk);
    ev_tx_frame <= '0;
    ev_rx_valid <= 4'b1110;
    ev_rx_code <= '{4'd0, 4'd6, 4'd1, 4'd0};
    @(posedge clk);
    ev_rx_valid <= '0;
    check_read("TEMPLATE_PARITY", 16'h100, 32'd3);
    check_read("PAYLOAD_PARITY", 16'h101, 32'd2);
    check_read("RELEASE_ERRORS", 16'h104, 32'd1);
    check_read("LINK_CRC_ERRORS", 16'h105, 32'd2);
    check_read("LINK_REPLAYS", 16'h106, 32'd1);
    check_read("LOCK_LOSSES", 16'h107, 32'd1);
    check_read("SENDS_COMPLETED", 16'h108, 32'd4);
    check_read("TX_FRAMES[0]", 16'h110, 32'd1);
    check_read("TX_FRAMES[1]", 16'h111, 32'd0);
    check_read("TX_FRAMES[2]", 16'h112, 32'd1);
    check_read("TX_BYTES[0]", 16'h114, 32'd70);
    check_read("TX_BYTES[2]", 16'h116, 32'd1000);
    check_read("TX_BYTES[3]", 16'h117, 32'd0);
    check_read("RX_FRAMES[3]", 16'h123, 32'd1);
    check_read("RX_LINK_DROPS[2]", 16'h13E, 32'd1);
    check_read("RX_FCS_ERRORS[1]", 16'h129, 32'd1);
    check_read("ERROR after a release error", A_ERROR, 32'h2);
    write(A_ERROR, 32'hF);
  endtask

  task automatic test_tables();
    for (int i = 0; i < 10; i++)
      write(16'h300 + 16'(i), 32'h0101_0101 * (i + 1));
    for (int i = 0; i < 128; i += 9)
      write(16'h380 + 16'(i), 32'(i % 32) | 32'hFFFF_FFE0);
    for (int i = 0; i < 10; i++)
      check_read($sformatf("RSS_KEY[%0d]", i), 16'h300 + 16'(i), 32'h0101_0101 * (i + 1));
    for (int i = 0; i < 128; i += 9)
      check_read($sformatf("INDIRECTION[%0d]", i), 16'h380 + 16'(i), 32'(i % 32));
    check_read("INDIRECTION[1]", 16'h381, 32'd0);
    expect_equal("rss_key output", rss_key[9], 32'h0A0A_0A0A);
    expect_equal("indirection output", 32'(indirection[126]), 32'd30);
  endtask

  task automatic test_inject();
    check_read("INJECT reset", A_INJECT, 32'd0);
    write(A_INJECT, 32'h1);
    write(A_INJECT, 32'h2);
    check_read("INJECT pending", A_INJECT, 32'h3);
    descriptor(1, 16'h0C01);
    payload(1);
    check_read("INJECT after use", A_INJECT, 32'h0);
  endtask

  task automatic test_slots_and_flush();
    logic [31:0] value;
    wait_cycles(20);
    expect_equal("reg_limit", 32'(reg_limit), 32'(8 + requests_sent));
    // a response still queued when the link goes is lost with it
    write(A_SCRATCH, 32'h5555_0000);
    descriptor(3, 16'h0D01);
    payload(3);
    wait_cycles(20);
    flush <= 1'b1;
    wait_cycles(10);
    flush <= 1'b0;
    wait_cycles(5);
    requests_sent = 0;
    expect_equal("reg_limit after flush", 32'(reg_limit), 32'd8);
    check_read("SCRATCH kept through flush", A_SCRATCH, 32'h5555_0000);
    check_read("QUEUE_STATUS cleared by flush", A_QSTATUS + 16'd3, 32'd0);
    check_read("QUEUE_CONFIG kept through flush", A_CONFIG + 16'd3, config_value(1'b1, 1));
    wait_cycles(20);
    expect_equal("reg_limit after reads", 32'(reg_limit), 32'(8 + requests_sent));
  endtask

  task automatic test_completion_format();
    int earlier = completions.size();
    complete(3, 9, 16'hBEEF, 2, 17);
    wait_cycles(30);
    if (completions.size() != earlier + 1) begin
      fail("completion packet missing");
    end else begin
      packet_t c = completions[earlier];
      expect_equal("completion words", 32'(c.words), 32'd2);
      expect_equal("completion header queue", 32'(c.queue), 32'd9);
      expect_equal("completion word 0", c.word[0], {4'd0, 4'd2, 3'd0, 5'd9, 16'hBEEF});
      expect_equal("completion word 1", c.word[1], 32'd17);
    end
  endtask

  // received-frame packets pass through whole, between the other packets
  task automatic frame(input int queue, input int words);
    link_header_t header = '0;
    header.kind  = PKT_RX_FRAME;
    header.words = 7'(words);
    header.queue = queue_t'(queue);
    header.first = 1'b1;
    header.last  = 1'b1;
    for (int i = -2; i < words; i += 2) begin
      @(negedge clk);
      frame_valid = 1'b1;
      if (i < 0) begin
        frame_data = {32'd0, header};
        frame_keep = 2'b01;
      end else begin
        frame_data = {32'(queue * 1000 + i + 1), 32'(queue * 1000 + i)};
        frame_keep = (i + 1 < words) ? 2'b11 : 2'b01;
      end
      frame_sop = i < 0;
      frame_eop = i >= 0 && i + 2 >= words;
      #1;
      while (!frame_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      #1;
      frame_valid = 1'b0;
      if ($urandom_range(0, 2) == 0)
        @(posedge clk);
    end
  endtask

  int frames_sent = 0;

  task automatic test_frames();
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      frame(n + 4, 10 + 17 * n);
      frames_sent++;
      read(A_SCRATCH, value);
      complete(n, n, 16'h7000 + 16'(n), 0, 1);
    end
    wait_cycles(100);
    if (frames.size() != frames_sent) begin
      fail($sformatf("%0d frames seen, %0d sent", frames.size(), frames_sent));
    end else begin
      foreach (frames[n]) begin
        expect_equal("frame queue", 32'(frames[n].queue), 32'(n + 4));
        expect_equal("frame words", 32'(frames[n].words), 32'(10 + 17 * n));
        for (int i = 0; i < 10 + 17 * n; i++)
          expect_equal("frame word", frames[n].word[i], 32'((n + 4) * 1000 + i));
      end
    end
  endtask

  // PORT_STATUS bit 5 and the counters of held-down ports and of frames cut inside the core
  task automatic test_port_speed();
    logic [31:0] link_drops [4];
    for (int p = 0; p < 4; p++)
      read(16'h13C + 16'(p), link_drops[p]);

    rx_status      <= '{5'b00000, 5'b10101, 5'b00011, 5'b00001};
    port_held_down <= 4'b0100;
    wait_cycles(3);
    check_read("PORT_STATUS[2] held down", 16'h012, 32'h35);
    check_read("PORT_STATUS[1]", 16'h011, 32'h03);
    port_held_down <= 4'b0000;
    wait_cycles(3);
    check_read("PORT_STATUS[2] released", 16'h012, 32'h15);

    ev_tx_down_drop <= 4'b1010;
    repeat (3) @(posedge clk);
    ev_tx_down_drop <= 4'b0000;
    ev_speed_fault  <= 4'b0001;
    @(posedge clk);
    ev_speed_fault  <= 4'b1001;
    @(posedge clk);
    ev_speed_fault  <= 4'b0000;

    // both sources of RX_LINK_DROPS at the inputs in one cycle (port 1), and
    // one cycle apart so that they meet behind the receive decode (port 3)
    ev_rx_valid          <= 4'b1010;
    ev_rx_code           <= '{4'd6, 4'd0, 4'd6, 4'd0};
    ev_rx_core_link_drop <= 4'b0010;
    @(posedge clk);
    ev_rx_valid          <= 4'b0000;
    ev_rx_core_link_drop <= 4'b1000;
    @(posedge clk);
    ev_rx_core_link_drop <= 4'b0000;

    check_read("TX_DOWN_DROPS[0]", 16'h118, 32'd0);
    check_read("TX_DOWN_DROPS[1]", 16'h119, 32'd3);
    check_read("TX_DOWN_DROPS[3]", 16'h11B, 32'd3);
    check_read("SPEED_FAULTS[0]", 16'h150, 32'd2);
    check_read("SPEED_FAULTS[2]", 16'h152, 32'd0);
    check_read("SPEED_FAULTS[3]", 16'h153, 32'd1);
    check_read("RX_LINK_DROPS[0]", 16'h13C, link_drops[0]);
    check_read("RX_LINK_DROPS[1]", 16'h13D, link_drops[1] + 32'd2);
    check_read("RX_LINK_DROPS[3]", 16'h13F, link_drops[3] + 32'd2);
  endtask

  // Every event input of a set of counters asserted in every cycle for longer
  // than the scan takes to come round twice, with reads in between. Each read
  // must lie between the counts at its request and at its response, and the
  // totals must be exact.
  localparam int STORM = 400;

  int storm_cycles = 0;
  bit storm_on = 0;

  always @(posedge clk)
    if (storm_on)
      storm_cycles++;

  task automatic test_counter_storm();
    localparam int KINDS = 13;
    logic [15:0] address [KINDS] = '{16'h105, 16'h100, 16'h110, 16'h114, 16'h115, 16'h120, 16'h124,
                                     16'h144, 16'h148, 16'h13D, 16'h14E, 16'h153, 16'h11B};
    logic [31:0] step [KINDS] = '{1, 4, 1, 2047, 1, 1, 2047, 1, 1, 2, 1, 1, 1};
    logic [31:0] start [KINDS];
    logic [31:0] value;

    for (int k = 0; k < KINDS; k++)
      read(address[k], start[k]);

    fork
      begin
        ev_crc_error         <= 1'b1;
        ev_template_parity   <= 4'b1111;
        ev_tx_frame          <= 4'b0011;
        ev_tx_bytes          <= '{11'd0, 11'd0, 11'd1, 11'd2047};
        ev_rx_valid          <= 4'b0111;
        ev_rx_code           <= '{4'd0, 4'd8, 4'd6, 4'd0};
        ev_rx_bytes          <= '{11'd0, 11'd0, 11'd0, 11'd2047};
        ev_rx_ipv4_bad       <= 4'b0001;
        ev_rx_l4_bad         <= 4'b0001;
        ev_rx_core_link_drop <= 4'b0010;
        ev_speed_fault       <= 4'b1000;
        ev_tx_down_drop      <= 4'b1000;
        storm_on             <= 1'b1;
        repeat (STORM) @(posedge clk);
        ev_crc_error         <= 1'b0;
        ev_template_parity   <= 4'b0000;
        ev_tx_frame          <= 4'b0000;
        ev_rx_valid          <= 4'b0000;
        ev_rx_ipv4_bad       <= 4'b0000;
        ev_rx_l4_bad         <= 4'b0000;
        ev_rx_core_link_drop <= 4'b0000;
        ev_speed_fault       <= 4'b0000;
        ev_tx_down_drop      <= 4'b0000;
        storm_on             <= 1'b0;
      end
      begin
        @(posedge clk);
        for (int n = 0; storm_on; n++) begin
          int k = n % KINDS;
          int requested = storm_cycles;
          int answered;
          read(address[k], value);
          answered = storm_cycles;
          // receive counts lag their inputs by the decode register
          if (value < start[k] + step[k] * 32'(requested > 2 ? requested - 2 : 0) ||
              value > start[k] + step[k] * 32'(answered))
            fail($sformatf("read of %04h during the storm: %0d, expected %0d to %0d", address[k], value,
                           start[k] + step[k] * 32'(requested > 2 ? requested - 2 : 0), start[k] + step[k] * 32'(answered)));
        end
      end
    join

    for (int k = 0; k < KINDS; k++)
      check_read($sformatf("%04h after the storm", address[k]), address[k], start[k] + step[k] * STORM);

    // a flush keeps every counter
    flush <= 1'b1;
    wait_cycles(10);
    flush <= 1'b0;
    wait_cycles(5);
    for (int k = 0; k < KINDS; k++)
      check_read($sformatf("%04h after a flush", address[k]), address[k], start[k] + step[k] * STORM);
  endtask

  // Clock registers: reset values, read back, commands reaching the clock,
  // a capture that matches the clock, and the writes that are ignored.
  task automatic test_clock();
    logic [31:0] nanoseconds, seconds_low, seconds_high, fraction;
    check_read("TIME_CONTROL reset", 16'h180, 32'd0);
    check_read("TIME_INCREMENT reset", 16'h18A, 32'h8000_0000);
    check_read("TIME_NANOSECONDS reset", 16'h182, 32'd0);
    write(16'h180, 32'hFFFF_FFFF);
    check_read("TIME_CONTROL", 16'h180, 32'd1);
    expect_equal("time_control output", 32'(time_control), 32'd1);
    write(16'h180, 32'd0);
    for (int p = 0; p < 4; p++) begin
      write(16'h190 + 16'(p), 32'hABCD_0000 | 32'(250 + p));
      write(16'h194 + 16'(p), 32'(150 + p));
    end
    for (int p = 0; p < 4; p++) begin
      check_read($sformatf("RX_LATENCY[%0d]", p), 16'h190 + 16'(p), 32'(250 + p));
      check_read($sformatf("TX_LATENCY[%0d]", p), 16'h194 + 16'(p), 32'(150 + p));
      expect_equal($sformatf("clock rx_latency[%0d]", p), 32'(clock_rx_latency[p]), 32'(250 + p));
      expect_equal($sformatf("clock tx_latency[%0d]", p), 32'(clock_tx_latency[p]), 32'(150 + p));
    end

    // set, then a capture read
    write(16'h186, 32'd999_999_000);
    write(16'h187, 32'h0000_0005);
    write(16'h188, 32'hFFFF_0001);
    check_read("TIME_SET_SECONDS_HIGH", 16'h188, 32'h0000_0001);
    write(16'h181, 32'd1);
    read(16'h183, nanoseconds);
    read(16'h184, seconds_low);
    read(16'h185, seconds_high);
    read(16'h182, fraction);
    if (seconds_high != 32'd1 || seconds_low != 32'd5 || nanoseconds < 999_999_000 || nanoseconds > 999_999_999)
      fail($sformatf("time after a set: %0d:%0d s %0d ns", seconds_high, seconds_low, nanoseconds));
    if (fraction != 32'd0)
      fail($sformatf("fraction %h with the nominal increment", fraction));
    wait_cycles(200);
    read(16'h183, nanoseconds);
    read(16'h184, seconds_low);
    if (seconds_low != 32'd6 || nanoseconds > 10_000)
      fail($sformatf("time after the wrap: %0d s %0d ns", seconds_low, nanoseconds));
    if ({16'(clock_time.seconds >> 32), 32'(clock_time.seconds)} != {16'd1, 32'd6})
      fail("clock seconds differ from the captured ones");

    // a step back across the second
    write(16'h189, -32'sd20_000);
    check_read("TIME_STEP", 16'h189, -32'sd20_000);
    write(16'h181, 32'd2);
    read(16'h183, nanoseconds);
    read(16'h184, seconds_low);
    if (seconds_low != 32'd5 || nanoseconds < 999_980_000)
      fail($sformatf("time after a step back: %0d s %0d ns", seconds_low, nanoseconds));

    // ignored commands
    write(16'h186, 32'd1_000_000_000);
    write(16'h181, 32'd1);
    write(16'h189, 32'sd1_000_000_000);
    write(16'h181, 32'd2);
    write(16'h181, 32'd3);
    read(16'h184, seconds_low);
    if (seconds_low != 32'd5)
      fail("a captured part changed without a read of TIME_NANOSECONDS");
    fraction = nanoseconds;
    read(16'h183, nanoseconds);
    read(16'h184, seconds_low);
    if (seconds_low != 32'd5 || nanoseconds < fraction || nanoseconds > fraction + 20_000)
      fail($sformatf("an ignored command changed the time: %0d s %0d ns", seconds_low, nanoseconds));
    write(16'h183, 32'd5);
    write(16'h18A, 32'h8020_C49C);
    check_read("TIME_INCREMENT", 16'h18A, 32'h8020_C49C);
    wait_cycles(10);
    expect_equal("clock increment", {clock.increment_whole, clock.increment_fraction}, 32'h8020_C49C);
    write(16'h18A, 32'h8000_0000);
  endtask

  // A core reset clears every counter, and events during the clearing pass
  // that follows it are counted.
  task automatic test_counter_reset();
    wait_cycles(20);
    rst <= 1'b1;
    wait_cycles(5);
    rst <= 1'b0;
    requests_sent = 0;
    ev_replay <= 1'b1;
    repeat (10) @(posedge clk);
    ev_replay <= 1'b0;
    wait_cycles(40);
    ev_replay <= 1'b1;
    @(posedge clk);
    ev_replay <= 1'b0;
    check_read("LINK_REPLAYS after reset", 16'h106, 32'd11);
    check_read("LINK_CRC_ERRORS after reset", 16'h105, 32'd0);
    check_read("TX_BYTES[0] after reset", 16'h114, 32'd0);
    check_read("RX_LINK_DROPS[1] after reset", 16'h13D, 32'd0);
    check_read("SPEED_FAULTS[3] after reset", 16'h153, 32'd0);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    test_identity();
    test_refusal();
    test_link_order();
    test_counters();
    test_tables();
    test_inject();
    test_completion_format();
    test_frames();
    test_slots_and_flush();
    test_port_speed();
    test_counter_storm();
    test_clock();
    test_counter_reset();

    if (frames.size() != frames_sent)
      fail("unexpected packets on txp");
    if (errors == 0)
      $display("PASS regs variant %s", VARIANT_B ? "B" : "A");
    else
      $display("FAIL regs variant %s: %0d errors", VARIANT_B ? "B" : "A", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL regs: time-out");
    $finish;
  end

endmodule
