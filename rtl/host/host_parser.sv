// Downstream message parser.
// Every host beat passes two register stages that check its byte parity, then the header
// decides where the message goes: descriptors and bursts into the port queues, register
// writes and reads to the register file. A message for a port that is not accepting is
// consumed by its beat count and dropped. A parity error or an unknown type stops the
// parser until the bus interface is reset, because the framing can no longer be trusted.
module host_parser (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_parity,
  output logic        fatal,

  input  logic [3:0]  port_accepting,
  input  logic [15:0] cfg_accepted,

  output logic [3:0]  desc_write,
  output logic [67:0] desc_entry,
  output logic        desc_commit,
  output logic [3:0]  desc_rewind,
  input  logic [3:0]  desc_space,

  output logic [3:0]  desc_refused,
  output logic [29:0] refused_entry,

  output logic [3:0]  stage_write,
  output logic [64:0] stage_entry,
  input  logic [3:0]  stage_space,

  output logic        reg_write,
  output logic        reg_read,
  output logic [23:0] reg_address,
  output logic [23:0] message_address,
  output logic [7:0]  reg_tag,
  output logic [63:0] reg_data
);
  localparam logic [3:0] TYPE_DESCRIPTOR = 4'h1;
  localparam logic [3:0] TYPE_BURST      = 4'h2;
  localparam logic [3:0] TYPE_REG_WRITE  = 4'h3;
  localparam logic [3:0] TYPE_REG_READ   = 4'h4;
  localparam logic [23:0] CONTROL_ADDRESS = 24'h000004;
  localparam logic [3:0] LAST_KIND       = 4'd9;

  // parity stages, byte checks and then their sum, because the I/O cells are far away
  logic        checked_valid, valid;
  logic [63:0] checked_data, data;
  logic [7:0]  byte_error;
  logic        parity_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= 1'b0;
      valid         <= 1'b0;
    end else begin
      checked_valid <= beat_valid;
      valid         <= checked_valid;
    end
    checked_data <= beat_data;
    data         <= checked_data;
    for (int lane = 0; lane < 8; lane++)
      byte_error[lane] <= ^{beat_data[8*lane +: 8], beat_parity[lane]};
    parity_error <= |byte_error;
  end

  // message framing
  logic        in_message, accept;
  logic [11:0] remaining;
  logic [3:0]  message_type;
  logic [1:0]  port, beat_index;
  logic [15:0] stamp;
  logic        take, header;
  logic [3:0]  header_type;
  logic [1:0]  header_port;
  logic [11:0] header_count;
  logic        known_type;

  // A CONTROL write's drop bits shut the gate for the very next header. The register file's
  // dropping level reaches port_accepting two cycles later, through its own register and
  // the gate's, so the bits hold the gate shut for those two cycles.
  logic [3:0] closing, closing_late, gate;
  logic       control_write;

  assign gate = port_accepting & ~closing & ~closing_late;

  assign take         = valid && !fatal && !parity_error;
  assign header       = take && !in_message;
  assign header_type  = data[63:60];
  assign header_port  = data[59:58];
  assign header_count = data[47:36];
  assign known_type   = header_type == TYPE_DESCRIPTOR || header_type == TYPE_BURST ||
                        header_type == TYPE_REG_WRITE || header_type == TYPE_REG_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing      <= '0;
      closing_late <= '0;
    end else begin
      closing      <= take && in_message && accept && control_write ? data[3:0] : 4'd0;
      closing_late <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fatal      <= 1'b0;
      in_message <= 1'b0;
      accept     <= 1'b0;
      remaining  <= '0;
    end else begin
      if (valid && !fatal && (parity_error || (!in_message && !known_type)))
        fatal <= 1'b1;

      if (header) begin
        message_type <= header_type;
        port         <= header_port;
        stamp        <= cfg_accepted;
        beat_index   <= 2'd1;
        remaining    <= header_count;
        in_message   <= header_count != 12'd0;
        unique case (header_type)
          TYPE_DESCRIPTOR: accept <= gate[header_port] && desc_space[header_port] && header_count == 12'd3;
          TYPE_BURST:      accept <= gate[header_port] && stage_space[header_port];
          TYPE_REG_WRITE:  accept <= header_count == 12'd1;
          default:         accept <= 1'b0;
        endcase
        message_address <= data[23:0];
        control_write   <= header_type == TYPE_REG_WRITE && data[23:0] == CONTROL_ADDRESS;
      end else if (take) begin
        remaining  <= remaining - 12'd1;
        in_message <= remaining != 12'd1;
        beat_index <= beat_index + 2'd1;
        if (message_type == TYPE_DESCRIPTOR && accept && !desc_space[port])
          accept <= 1'b0;
        if (message_type == TYPE_BURST && accept && !stage_space[port])
          accept <= 1'b0;
      end
    end
  end

  // queue writes
  logic [3:0] header_port_select, port_select;

  assign header_port_select = 4'b0001 << header_port;
  assign port_select        = 4'b0001 << port;

  logic [3:0]  desc_write_next, desc_rewind_next, stage_write_next;
  logic        desc_commit_next;
  logic [67:0] desc_entry_next;
  logic [64:0] stage_entry_next;

  always_comb begin
    desc_write_next  = '0;
    desc_rewind_next = '0;
    stage_write_next = '0;
    desc_commit_next = 1'b0;
    desc_entry_next  = {stamp[15:12], data};
    stage_entry_next = {1'b0, data};

    if (header) begin
      desc_entry_next  = {cfg_accepted[15:12], data};
      stage_entry_next = {1'b1, data};
      if (header_type == TYPE_DESCRIPTOR && header_count == 12'd3 && gate[header_port])
        desc_write_next = header_port_select & desc_space;
      if (header_type == TYPE_BURST && gate[header_port])
        stage_write_next = header_port_select & stage_space;
    end else if (take && accept) begin
      unique case (beat_index)
        2'd1:    desc_entry_next = {stamp[11:8], data};
        2'd2:    desc_entry_next = {stamp[7:4], data};
        default: desc_entry_next = {stamp[3:0], data};
      endcase
      if (message_type == TYPE_DESCRIPTOR) begin
        desc_write_next  = port_select & desc_space;
        desc_rewind_next = port_select & ~desc_space;
        desc_commit_next = remaining == 12'd1;
      end
      if (message_type == TYPE_BURST)
        stage_write_next = port_select & stage_space;
    end
  end

  // A descriptor refused at a closed gate still gets a completion from the host side.
  // An unknown kind is reported as 0, so that kinds 14 and 15 can't pass for a
  // configuration-write or record completion.
  logic [3:0] refused_kind;

  assign refused_kind = data[35:32] > LAST_KIND ? 4'd0 : data[35:32];

  always_ff @(posedge clk) begin
    if (rst)
      desc_refused <= '0;
    else
      desc_refused <= header && header_type == TYPE_DESCRIPTOR && header_count == 12'd3
                    ? header_port_select & ~gate : 4'd0;
    refused_entry <= {refused_kind, data[57:48], data[15:0]};
  end

  // Outputs leave through a register. The space flags are therefore a cycle old, which
  // matters only to a host that overruns its credits.
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write  <= '0;
      desc_rewind <= '0;
      stage_write <= '0;
      desc_commit <= 1'b0;
      reg_write   <= 1'b0;
      reg_read    <= 1'b0;
    end else begin
      desc_write  <= desc_write_next;
      desc_rewind <= desc_rewind_next;
      stage_write <= stage_write_next;
      desc_commit <= desc_commit_next;
      reg_write   <= take && in_message && accept && message_type == TYPE_REG_WRITE;
      reg_read    <= header && header_type == TYPE_REG_READ && header_count == 12'd0;
    end
    desc_entry  <= desc_entry_next;
    stage_entry <= stage_entry_next;
    reg_address <= header ? data[23:0] : message_address;
    reg_tag     <= data[31:24];
    reg_data    <= data;
  end
endmodule
