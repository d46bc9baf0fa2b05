// Receive FIFO from the PHY clock to the host clock, 512 x 64 bits (4 KB in
// two EBR), holding whole received-frame messages. The writer packs the frame
// eight bytes to a beat after a reserved header slot and, at the frame's end,
// writes the type 0x8 header into that slot and commits the message with a
// gray-coded pointer. A frame that runs out of room is dropped whole and
// counted. The reader sends the committed messages upstream beat by beat.
module rx_fifo #(
  parameter int PORT = 0
) (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        fcs_bad,
  input  logic        cut_short,
  // host side
  input  logic        host_clk,
  input  logic        host_rst,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [63:0] up_data,
  output logic        up_last,
  output logic [31:0] drop_count
);
  localparam logic [9:0] DEPTH = 10'd512;

  logic [63:0] memory [0:511];

  logic rx_hold, rx_clear, host_hold, host_clear, rx_idle, host_idle;

  crossing_reset handshake (
    .a_clk(rx_clk),   .a_rst(rx_rst),   .a_idle(rx_idle),   .a_hold(rx_hold),   .a_clear(rx_clear),
    .b_clk(host_clk), .b_rst(host_rst), .b_idle(host_idle), .b_hold(host_hold), .b_clear(host_clear)
  );

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // write side
  logic [9:0]  write_pointer, write_gray, fill_pointer, read_gray_rx, read_pointer_rx;
  logic [9:0]  read_pointer, read_gray, read_gray_step, write_gray_host;
  logic [63:0] assembly, assembled;
  logic [2:0]  byte_index;
  logic [15:0] length;
  logic        in_frame, overflow, discard, finishing, drop_toggle;
  logic        frame_fcs_bad, frame_cut_short;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [11:0] beats;

  mac_sync #(.WIDTH(10)) sync_read_pointer (.clk(rx_clk), .in(read_gray), .out(read_gray_rx));

  // The read pointer is decoded into a register and both room checks are registered
  // from the next values of the own pointers, so the gray decode and the subtraction
  // stay off the write enable of the EBR. The read pointer seen is a cycle older
  // than before, which only makes the checks more conservative.
  // The word check takes its three possible fills from the registers and only then
  // picks one by the same conditions as fill_pointer_next, so the byte decode does not
  // run ahead of the subtraction.
  logic [9:0] write_pointer_next, fill_pointer_next;
  logic       header_room, word_room, start, fill_start, fill_step;
  logic       room_same, room_step, room_start;

  assign room_same  = (fill_pointer - read_pointer_rx) < DEPTH;
  assign room_step  = (fill_pointer + 10'd1 - read_pointer_rx) < DEPTH;
  assign room_start = (write_pointer + 10'd1 - read_pointer_rx) < DEPTH;

  always_ff @(posedge rx_clk) begin
    read_pointer_rx <= from_gray(read_gray_rx);
    header_room     <= (write_pointer_next - read_pointer_rx) < DEPTH;
    word_room       <= fill_start ? room_start : fill_step ? room_step : room_same;
  end

  assign start     = byte_valid && !in_frame;
  assign assembled = assembly | ({56'd0, byte_data} << {~byte_index, 3'b000});
  assign beats     = length[14:3] + {11'd0, length[2:0] != 3'd0};
  assign rx_idle   = !in_frame && !finishing;

  // writes: full words, the last partial word, then the header
  always_comb begin
    write_enable  = 1'b0;
    write_address = fill_pointer[8:0];
    write_data    = assembled;
    if (finishing) begin
      write_enable  = !overflow && !discard;
      write_address = write_pointer[8:0];
      write_data    = {4'h8, 2'(PORT), 10'd0, beats, 18'd0, frame_cut_short, frame_fcs_bad, length};
    end else if (frame_end && in_frame) begin
      write_enable = byte_index != 3'd0 && word_room && !overflow && !discard;
      write_data   = assembly;
    end else if (byte_valid && in_frame) begin
      write_enable = byte_index == 3'd7 && word_room && !overflow && !discard;
    end
  end

  always_ff @(posedge rx_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      in_frame    <= 1'b0;
      finishing   <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      finishing <= 1'b0;

      if (start) begin
        in_frame     <= 1'b1;
        discard      <= rx_hold;
        overflow     <= !header_room;
        assembly     <= {byte_data, 56'd0};
        byte_index   <= 3'd1;
        length       <= 16'd1;
      end else if (byte_valid && in_frame) begin
        assembly   <= (byte_index == 3'd7) ? 64'd0 : assembled;
        byte_index <= byte_index + 3'd1;
        length     <= length + 16'd1;
        if (byte_index == 3'd7 && !word_room)
          overflow <= 1'b1;
      end

      if (frame_end && in_frame) begin
        in_frame        <= 1'b0;
        finishing       <= 1'b1;
        frame_fcs_bad   <= fcs_bad;
        frame_cut_short <= cut_short;
        if (byte_index != 3'd0 && !word_room)
          overflow <= 1'b1;
      end

      if (finishing && overflow && !discard)
        drop_toggle <= !drop_toggle;
    end
  end

  // pointers
  always_comb begin
    fill_start = !rx_rst && start;
    fill_step  = !rx_rst && in_frame && ((byte_valid && byte_index == 3'd7) || (frame_end && byte_index != 3'd0));

    fill_pointer_next = fill_pointer;
    if (fill_start)
      fill_pointer_next = write_pointer + 10'd1;
    else if (fill_step)
      fill_pointer_next = fill_pointer + 10'd1;

    write_pointer_next = write_pointer;
    if (rx_clear)
      write_pointer_next = '0;
    else if (finishing && !overflow && !discard)
      write_pointer_next = fill_pointer;
  end

  always_ff @(posedge rx_clk) begin
    fill_pointer  <= fill_pointer_next;
    write_pointer <= write_pointer_next;
    write_gray    <= to_gray(write_pointer_next);
  end

  // read side
  logic [11:0] words_left;
  logic        header_read, issue, waiting, waiting_same, waiting_step, fetched, fetched_last, pop;
  logic [2:0]  held, in_flight, held_next;
  logic [63:0] read_data;
  logic [64:0] hold [3];

  mac_sync #(.WIDTH(10)) sync_write_pointer (.clk(host_clk), .in(write_gray), .out(write_gray_host));

  // Whether a committed word waits is registered, so the read issue, which enables the EBR
  // and steps the pointers, starts from flip-flops and not from the synchronizer through a
  // decode and a compare. The gray codes are compared as they are, against the read pointer
  // as it stands and as it will stand after a read in this cycle. A message is seen one host
  // cycle later than at the synchronizer, which only delays the reader.
  assign waiting_same = write_gray_host != read_gray;
  assign waiting_step = write_gray_host != read_gray_step;

  always_ff @(posedge host_clk)
    waiting <= !host_clear && (issue ? waiting_step : waiting_same);

  // Words read from the EBR land in a three-entry queue of flip-flops, whose head is the
  // output. The read is issued from registered counts alone, so the upstream ready reaches
  // only the queue, and three entries keep one beat a cycle with the read latency.
  assign in_flight = held + 3'(fetched);
  assign issue     = waiting && in_flight < 3'd3 && !header_read && (words_left != 0 || !host_hold);
  assign pop       = up_valid && up_ready;
  assign held_next = in_flight - 3'(pop);
  assign host_idle = words_left == 0 && !header_read && !fetched && !up_valid;

  always_ff @(posedge host_clk)
    if (issue)
      read_data <= memory[read_pointer[8:0]];

  always_ff @(posedge host_clk) begin
    if (pop) begin
      hold[0] <= hold[1];
      hold[1] <= hold[2];
    end
    if (fetched)
      hold[2'(held - 3'(pop))] <= {fetched_last, read_data};
  end

  assign {up_last, up_data} = hold[0];

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      fetched     <= 1'b0;
      held        <= '0;
      up_valid    <= 1'b0;
      header_read <= 1'b0;
      words_left  <= '0;
    end else begin
      fetched      <= issue;
      fetched_last <= words_left == 12'd1;
      held         <= held_next;
      up_valid     <= held_next != 3'd0;
      header_read  <= issue && words_left == 0;
      if (issue && words_left != 0)
        words_left <= words_left - 12'd1;
      if (header_read)
        words_left <= read_data[47:36];
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      read_gray_step <= to_gray(10'd1);
    end else if (issue) begin
      read_pointer   <= read_pointer + 10'd1;
      read_gray      <= read_gray_step;
      read_gray_step <= to_gray(read_pointer + 10'd2);
    end
  end

  // drop counter
  logic drop_toggle_host, drop_toggle_seen;

  mac_sync sync_drop (.clk(host_clk), .in(drop_toggle), .out(drop_toggle_host));

  always_ff @(posedge host_clk) begin
    drop_toggle_seen <= drop_toggle_host;
    if (host_rst)
      drop_count <= '0;
    else if (drop_toggle_host != drop_toggle_seen)
      drop_count <= drop_count + 32'd1;
  end
endmodule
