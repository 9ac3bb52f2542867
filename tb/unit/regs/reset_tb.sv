// Four-state check: no unknown control output from dispatch, regs, ingest or tx arbiter after reset
`timescale 1ns/1ps

module reset_tb;
  import antwren_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #5 clk = ~clk;

  logic        rxp_valid = 1'b0;
  logic        rxp_ready;
  logic [63:0] rxp_data = '0;
  logic [1:0]  rxp_keep = '0;
  logic        rxp_sop = 1'b0;
  logic        rxp_eop = 1'b0;
  logic        txp_valid;
  logic        txp_ready = 1'b1;
  logic [63:0] txp_data;
  logic [1:0]  txp_keep;
  logic        txp_sop;
  logic        txp_eop;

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
  logic             link_up = 1'b0;
  logic             flushing = 1'b0;
  logic [9:0]       free_count = 10'd512;
  logic [9:0][31:0]  rss_key;
  logic [127:0][4:0] indirection;

  logic             time_control;
  logic             clock_command_valid, clock_command_ready, clock_answer_valid;
  logic [2:0]       clock_command_kind;
  logic [77:0]      clock_command_value;
  logic [109:0]     clock_answer_time;
  logic             eth_tx_clk = 1'b0;
  clock_time_t      clock_time;
  logic [3:0][15:0] clock_rx_latency, clock_tx_latency;

  always #4 eth_tx_clk = ~eth_tx_clk;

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

  dispatch dispatcher (.*);
  regs registers (.*);
  ingest ingest_unit (.*);
  tx_arbiter arbiter (.*);

  int errors = 0;
  int responses = 0;

  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR %0t: %s is unknown after reset", $time, name);
    end
  endtask

  // one beat, offered at the falling edge and held until taken
  task automatic drive_beat(input logic [63:0] data, input bit sop, input bit eop);
    rxp_valid = 1'b1;
    rxp_data  = data;
    rxp_keep  = 2'b01;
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

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        // a read of ID in the first cycle after reset
        @(negedge clk);
        drive_beat({32'd0, PKT_REG_READ, 28'd0}, 1'b1, 1'b0);
        drive_beat(64'd0, 1'b0, 1'b1);
      end
    join_none
    // the counters' clearing pass holds the read for about 90 cycles
    for (int cycle = 0; cycle < 160; cycle++) begin
      @(negedge clk);
      check("rxp_ready", rxp_ready);
      check("txp_valid", txp_valid);
      check("reg_limit", reg_limit);
      check("beat_ready", beat_ready);
      check("ingest_idle", ingest_idle);
      check("req_ready", req_ready);
      check("wr_valid", wr_valid);
      check("alloc_take", alloc_take);
      check("link_valid", link_valid);
      check("credit_return", credit_return);
      check("send_valid", send_valid);
      check("segment_valid", segment_valid);
      check("cpl_ready", cpl_ready);
      check("frame_ready", frame_ready);
      check("resp_valid", resp_valid);
      check("inject", inject);
      check("queue_enable", queue_enable);
      check("events", {ev_send_accepted, ev_invalid_descriptor, ev_dropped_packet, ev_ring_overrun,
                       ev_credit_overrun, ev_send_completed});
      if (txp_valid && (txp_eop === 1'b1)) begin
        check("response data", txp_data);
        responses++;
        if (txp_data[63:32] !== 32'h414E_5741) begin
          errors++;
          $display("ERROR %0t: ID read after reset gave %h", $time, txp_data[63:32]);
        end
      end
    end
    if (responses == 0) begin
      errors++;
      $display("ERROR %0t: no response to the read made in the first cycle after reset", $time);
    end
    if (errors == 0)
      $display("PASS reset four-state check");
    else
      $display("FAIL reset four-state check: %0d errors", errors);
    $finish;
  end

endmodule
