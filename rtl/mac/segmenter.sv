// TCP segmenter: cuts each run's wire stream every MSS bytes from the run's
// start and writes every segment into the segment buffer as one frame. The
// payload goes in first, from byte 54 of the slot (58 with an 802.1Q tag),
// while the TCP checksum accumulates. The header words follow once both
// checksums are known, and then the frame is committed. Raw-frame runs are
// written from byte 0 and committed as they are.
module segmenter (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] port_mac,
  // run entries
  input  logic        run_valid,
  output logic        run_ready,
  input  logic [1:0]  run_kind,
  input  logic [47:0] run_dst_mac,
  input  logic [31:0] run_src_ip,
  input  logic [31:0] run_dst_ip,
  input  logic [15:0] run_src_port,
  input  logic [15:0] run_dst_port,
  input  logic [31:0] run_sequence,
  input  logic [31:0] run_ack,
  input  logic [15:0] run_window,
  input  logic [10:0] run_mss,
  input  logic [3:0]  run_tag,
  input  logic [15:0] run_tci,
  input  logic        run_tag_present,
  input  logic [5:0]  run_dscp,
  // acknowledgment updates
  input  logic        ackupd_valid,
  output logic        ackupd_ready,
  input  logic [3:0]  ackupd_tag,
  input  logic [31:0] ackupd_offset,
  input  logic [31:0] ackupd_ack,
  input  logic [15:0] ackupd_window,
  // wire stream
  input  logic        ws_valid,
  output logic        ws_ready,
  input  logic [31:0] ws_data,
  input  logic [2:0]  ws_count,
  input  logic        ws_last,
  input  logic        ws_abandon,
  input  logic        ws_record_end,
  // segment buffer
  input  logic        write_open,
  output logic        write_idle,
  output logic        write_enable,
  output logic [8:0]  write_word,
  output logic [31:0] write_data,
  output logic        commit,
  output logic [10:0] commit_length,
  // records whose last byte the committed segment holds, or the abandon cut drops
  output logic [6:0]  records_landed,
  output logic [6:0]  records_lost,
  input  logic        loss_pending
);
  localparam logic [1:0] KIND_RAW = 2'd2;
  localparam logic [8:0] PAYLOAD_WORD = 9'd13;

  typedef enum logic [2:0] {IDLE, OPEN, DATA, FLUSH, HEADER} state_t;
  state_t state;

  // run
  logic        raw;
  logic [47:0] dst_mac, src_mac;
  logic [31:0] src_ip, dst_ip, sequence_base, ack;
  logic [15:0] src_port, dst_port, window;
  logic [10:0] mss;
  logic [3:0]  tag;
  logic [31:0] offset;
  logic [15:0] tci;
  logic        tag_present;
  logic [7:0]  tos;
  logic [31:0] ip_flags_term;

  // open segment
  logic [31:0] segment_sequence;
  logic [10:0] segment_length;
  logic        push, run_done;
  logic [8:0]  word_index;
  logic [3:0]  step;

  // input beat being split
  logic        hold_valid, hold_last, hold_abandon, hold_record_end;
  logic [31:0] hold_data;
  logic [2:0]  hold_count;

  // byte packing
  logic [31:0] pack_data;
  logic [1:0]  pack_fill;

  // bytes taken from the current beat
  logic [10:0] room;
  logic [2:0]  take_count, total;
  logic [31:0] fill_mask;
  logic [63:0] combined;
  logic        take, taken_all, closing, consumed;

  // The packer keeps its first pack_fill bytes and takes the beat's bytes after them.
  // Bytes past the valid ones (past take_count in the beat, past pack_fill in the
  // packer) are left as they come and never reach the wire or the TCP sum: a word is
  // written whole only when every byte of it is valid, and the FLUSH write masks the
  // packer to pack_fill bytes. So the data path depends on the packer and the beat
  // alone, and room and take_count only steer the control (write enable, the word the
  // packer keeps, the counts).
  assign take_count = (room[10:2] == 9'd0 && room[2:0] < hold_count) ? room[2:0] : hold_count;
  assign fill_mask  = ~(32'hFFFF_FFFF >> {pack_fill, 3'b000});
  assign combined   = {pack_data & fill_mask, 32'd0} | ({hold_data, 32'd0} >> {pack_fill, 3'b000});
  assign total      = {1'b0, pack_fill} + take_count;

  assign take      = (state == DATA) && hold_valid && !hold_abandon;
  assign taken_all = take_count == hold_count;
  assign closing   = take && ({8'd0, take_count} == room || hold_last && taken_all);
  assign consumed  = hold_valid && ((state == OPEN || state == DATA) && hold_abandon || take && taken_all);

  // acknowledgment updates
  // Updates come in their own queue and may belong to a run not started here yet.
  // Tags up to eight behind the current run (modulo 16) are dropped, and the seven
  // ahead wait for their run. The run queue holds at most five entries, so a newer
  // update is never taken for an older one. An update whose offset the wire has
  // passed is taken at once into a pending register and applied when the next
  // segment opens, so updates drain as the wire flows and never wait for a segment
  // to close.
  logic [3:0]  tag_distance;
  logic        update_old, update_due, opening;
  logic        pending_valid;
  logic [31:0] pending_ack;
  logic [15:0] pending_window;

  assign tag_distance = tag - ackupd_tag;
  assign update_old   = ackupd_valid && (state == IDLE ? tag_distance <= 4'd8
                                                       : tag_distance != 4'd0 && tag_distance <= 4'd8);
  assign update_due   = ackupd_valid && state != IDLE && tag_distance == 4'd0 && ackupd_offset <= offset;
  assign opening      = (state == OPEN) && hold_valid && !hold_abandon && !pending_valid && !update_due && write_open;

  assign run_ready    = !rst && state == IDLE && !loss_pending;
  assign ackupd_ready = !rst && (update_old || update_due);
  assign ws_ready     = !rst && (!hold_valid || consumed);
  assign write_idle   = state == IDLE || state == OPEN;

  // checksums
  logic [10:0] tcp_length, total_length;
  logic [7:0]  flags;
  logic [15:0] ip_sum, tcp_sum, ip_checksum, tcp_checksum;
  logic        tcp_clear, tcp_add, ip_add;
  logic [31:0] tcp_term, ip_term;

  assign tcp_length   = segment_length + 11'd20;
  assign total_length = segment_length + 11'd40;
  assign flags        = push ? 8'h18 : 8'h10;

  always_comb begin
    case (step)
      4'd0: tcp_term = src_ip;
      4'd1: tcp_term = dst_ip;
      4'd2: tcp_term = {16'h0006, 5'd0, tcp_length};
      4'd3: tcp_term = {src_port, dst_port};
      4'd4: tcp_term = segment_sequence;
      4'd5: tcp_term = ack;
      default: tcp_term = {8'h50, flags, window};
    endcase
    case (step)
      4'd0: ip_term = {16'h4500, 5'd0, total_length};
      4'd1: ip_term = ip_flags_term;
      4'd2: ip_term = 32'h4006_0000;
      4'd3: ip_term = src_ip;
      default: ip_term = dst_ip;
    endcase
  end

  assign tcp_clear = opening;
  assign tcp_add   = write_enable && state != HEADER || state == HEADER && step < 4'd7;
  assign ip_add    = state == HEADER && step < 4'd5;

  // The TCP sum takes its words one cycle late to keep the packing shifter
  // out of the adder path. Its last header word goes in at step 7, well before
  // the checksum is written at step 12 (13 with a tag). The IPv4 sum does the
  // same, so the step decode and the length adder stay out of its adder, and
  // its last word goes in at step 5, before the write at step 11 (12).
  logic        tcp_add_late, tcp_clear_late, ip_add_late, ip_clear_late;
  logic [31:0] tcp_word_late, ip_word_late;

  always_ff @(posedge clk) begin
    tcp_add_late   <= !rst && tcp_add;
    tcp_clear_late <= !rst && tcp_clear;
    tcp_word_late  <= (state == HEADER) ? tcp_term : write_data;
    ip_add_late    <= !rst && ip_add;
    ip_clear_late  <= !rst && state == HEADER && step == 4'd0;
    ip_word_late   <= ip_term;
  end

  // registered, so the folding adders stay out of the buffer write path
  always_ff @(posedge clk) begin
    tcp_checksum <= ~tcp_sum;
    ip_checksum  <= ~ip_sum;
  end

  inet_checksum tcp_accumulator (
    .clk(clk), .clear(tcp_clear_late), .add(tcp_add_late),
    .data(tcp_word_late), .sum(tcp_sum)
  );

  inet_checksum ip_accumulator (
    .clk(clk), .clear(ip_clear_late), .add(ip_add_late),
    .data(ip_word_late), .sum(ip_sum)
  );

  // Header words, the two checksum words last. The select numbers the words of an
  // untagged header, plus one for the tag, and a tagged frame moves every word from
  // the EtherType on one word up.
  localparam logic [3:0] SELECT_TAG = 4'd13;

  logic [3:0]  header_word, header_select;
  logic [31:0] header_data;
  logic        header_last;

  always_comb begin
    header_select = step;
    header_word   = step;
    case ({tag_present, step})
      5'h06, 5'h07, 5'h08, 5'h09, 5'h0A: begin
        header_select = step + 4'd1;
        header_word   = step + 4'd1;
      end
      5'h0B: begin
        header_select = 4'd6;
        header_word   = 4'd6;
      end
      5'h13:               header_select = SELECT_TAG;
      5'h14, 5'h15, 5'h16: header_select = step - 4'd1;
      5'h17, 5'h18, 5'h19, 5'h1A, 5'h1B: header_word = step + 4'd1;
      5'h1C: begin
        header_select = 4'd6;
        header_word   = 4'd7;
      end
      5'h1D: begin
        header_select = 4'd12;
        header_word   = 4'd13;
      end
      default: ;
    endcase

    case (header_select)
      4'd0:  header_data = dst_mac[47:16];
      4'd1:  header_data = {dst_mac[15:0], src_mac[47:32]};
      4'd2:  header_data = src_mac[31:0];
      4'd3:  header_data = {24'h0800_45, tos};
      4'd4:  header_data = {5'd0, total_length, 16'h0000};
      4'd5:  header_data = 32'h4000_4006;
      4'd6:  header_data = {ip_checksum, src_ip[31:16]};
      4'd7:  header_data = {src_ip[15:0], dst_ip[31:16]};
      4'd8:  header_data = {dst_ip[15:0], src_port};
      4'd9:  header_data = {dst_port, segment_sequence[31:16]};
      4'd10: header_data = {segment_sequence[15:0], ack[31:16]};
      4'd11: header_data = {ack[15:0], 8'h50, flags};
      4'd12: header_data = {window, tcp_checksum};
      default: header_data = {16'h8100, tci};
    endcase
  end

  assign header_last = step == {3'b110, tag_present};

  // buffer writes
  always_comb begin
    write_enable = 1'b0;
    write_word   = word_index;
    write_data   = combined[63:32];
    case (state)
      DATA:   write_enable = take && total >= 3'd4;
      FLUSH: begin
        write_enable = pack_fill != 2'd0;
        write_data   = pack_data & fill_mask;
      end
      HEADER: begin
        write_enable = 1'b1;
        write_word   = {5'd0, header_word};
        write_data   = header_data;
      end
      default: ;
    endcase
  end

  assign commit        = state == FLUSH && raw || state == HEADER && header_last;
  assign commit_length = raw ? segment_length : segment_length + (tag_present ? 11'd58 : 11'd54);

  // Record ends of the open segment. A record's last byte is the last of its beat, so
  // it belongs to the segment that takes the rest of that beat. At most 64 records of
  // 23 bytes end in one MSS.
  logic [6:0] segment_records;

  always_ff @(posedge clk) begin
    if (rst || opening)
      segment_records <= '0;
    else if (take && taken_all && hold_record_end)
      segment_records <= segment_records + 7'd1;
  end

  assign records_landed = commit ? segment_records : 7'd0;

  // The abandon cut drops the open segment, and with it the ends of records that the
  // packer passed whole. The next run waits until those are reported, so that no record
  // of it lands while they are still counted.
  assign records_lost = state == DATA && hold_valid && hold_abandon ? segment_records : 7'd0;

  // input beat
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (ws_valid && ws_ready) begin
      hold_valid   <= 1'b1;
      hold_data    <= ws_data;
      hold_count   <= ws_count;
      hold_last    <= ws_last;
      hold_abandon <= ws_abandon;
      hold_record_end <= ws_record_end;
    end else if (consumed) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_data  <= hold_data << {take_count, 3'b000};
      hold_count <= hold_count - take_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      pending_valid <= 1'b0;
    end else if (update_due) begin
      pending_valid  <= 1'b1;
      pending_ack    <= ackupd_ack;
      pending_window <= ackupd_window;
    end else if (state == OPEN && !(hold_valid && hold_abandon)) begin
      pending_valid <= 1'b0;
    end
  end

  // run and segment control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tag   <= 4'hF;
    end else begin
      case (state)
        IDLE:
          if (run_valid && !loss_pending) begin
            state         <= OPEN;
            raw           <= run_kind == KIND_RAW;
            dst_mac       <= run_dst_mac;
            src_mac       <= port_mac;
            src_ip        <= run_src_ip;
            dst_ip        <= run_dst_ip;
            src_port      <= run_src_port;
            dst_port      <= run_dst_port;
            sequence_base <= run_sequence;
            ack           <= run_ack;
            window        <= run_window;
            mss           <= run_mss;
            tag           <= run_tag;
            offset        <= '0;
            tci           <= run_tci;
            tag_present   <= run_tag_present && run_kind != KIND_RAW;
            tos           <= {run_dscp, 2'b00};
            // The TOS byte is folded into the IPv4 sum here, beside the constant of
            // the flags word, so the checksum path does not grow.
            ip_flags_term <= {8'h00, run_dscp, 2'b00, 16'h4000};
          end

        OPEN:
          if (hold_valid && hold_abandon) begin
            state <= IDLE;
          end else if (pending_valid) begin
            ack    <= pending_ack;
            window <= pending_window;
          end else if (opening) begin
            // A TCP payload starts at byte 54, half way into word 13 (58 and
            // word 14 when tagged). The packer is preloaded with the two zero
            // bytes of the urgent pointer, so every payload write is a whole word.
            state            <= DATA;
            segment_sequence <= sequence_base + offset;
            segment_length   <= '0;
            room             <= raw ? 11'd2047 : mss;
            push             <= 1'b0;
            run_done         <= 1'b0;
            pack_data        <= '0;
            pack_fill        <= raw ? 2'd0 : 2'd2;
            word_index       <= raw ? 9'd0 : PAYLOAD_WORD + 9'(tag_present);
          end

        DATA:
          if (hold_valid && hold_abandon) begin
            state <= IDLE;
          end else if (take) begin
            segment_length <= segment_length + {8'd0, take_count};
            room           <= room - {8'd0, take_count};
            offset         <= offset + {29'd0, take_count};
            if (total >= 3'd4) begin
              pack_data  <= combined[31:0];
              pack_fill  <= total[1:0];
              word_index <= word_index + 9'd1;
            end else begin
              pack_data <= combined[63:32];
              pack_fill <= total[1:0];
            end
            if (closing) begin
              state    <= FLUSH;
              push     <= hold_last && taken_all;
              run_done <= hold_last && taken_all;
            end
          end

        FLUSH: begin
          step <= '0;
          if (!raw)
            state <= HEADER;
          else if (run_done)
            state <= IDLE;
          else
            state <= OPEN;
        end

        HEADER: begin
          step <= step + 4'd1;
          if (header_last && run_done)
            state <= IDLE;
          else if (header_last)
            state <= OPEN;
        end

        default: state <= IDLE;
      endcase
    end
  end
endmodule
