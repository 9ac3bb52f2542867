// Received frames cut inside the core by a loss of lock
//
// A frame is inside the core from the cycle its last word leaves its port's
// buffer until its last packet passes to the link, and we count such frames
// per port, reading the port from the record word as the packets pass. When
// the link goes down, every frame still counted is reported as a link drop,
// one a cycle. The buffer reports the frames it still holds, partly read ones
// too, so no frame is reported twice.
module rx_link_drops
  import antwren_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        up,            // core running and link active

  input  logic [3:0]  port_last,     // last word of a frame taken from the port

  input  logic        txp_valid,
  input  logic        txp_ready,
  input  logic [31:0] txp_word,      // low link word of the beat
  input  logic        txp_sop,
  input  logic        txp_eop,

  output logic [3:0]  drop
);

  localparam int HELD_MAX = 8;

  // packets passing to the link
  logic  take;
  logic  frame_packet;
  logic  last_packet;
  logic  record_next;
  port_t frame_port;
  port_t passed_port;
  logic  passed;

  assign take = txp_valid && txp_ready;

  // header type, last and first, and the port in record word 0
  logic unused;
  assign unused = &{1'b0, txp_word[27:14], txp_word[11:8], txp_word[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_packet <= 1'b0;
      record_next  <= 1'b0;
    end else if (take) begin
      if (txp_sop) begin
        frame_packet <= txp_word[31:28] == PKT_RX_FRAME;
        last_packet  <= txp_word[7];
        record_next  <= txp_word[31:28] == PKT_RX_FRAME && txp_word[6];
      end else if (record_next) begin
        record_next <= 1'b0;
      end
    end
    if (take && !txp_sop && record_next)
      frame_port <= txp_word[13:12];
  end

  // A handover after the link went down does not count as passed, so the
  // frame is reported with the others.
  assign passed_port = record_next ? txp_word[13:12] : frame_port;
  assign passed      = up && take && !txp_sop && txp_eop && frame_packet && last_packet;

  // frames inside the core, per port
  logic [3:0][3:0] held;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       leave;
    logic [3:0] plus;

    assign leave   = passed && passed_port == port_t'(p);
    assign drop[p] = !up && held[p] != '0;
    assign plus    = held[p] + 4'(port_last[p]);

    // The count never goes below zero. Only a frame whose word count
    // disagrees with its record could pass before its last word leaves the
    // port, and the buffer rules that out.
    always_ff @(posedge clk)
      if (rst)
        held[p] <= '0;
      else if ((leave || drop[p]) && plus != '0)
        held[p] <= plus - 4'd1;
      else
        held[p] <= plus;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && held[p] > 4'(HELD_MAX))
        $error("rx_link_drops: %0d frames of port %0d inside the core", held[p], p);
`endif
  end

endmodule
