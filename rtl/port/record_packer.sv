// Record packer around the AES-GCM engine. The input side starts each committed
// record in the engine and gathers its content, the inner content type byte from
// the record's entry and the zero padding into 16-byte blocks. The output side sends the header, ciphertext and tag
// as the wire stream, keeps only [first, end) of a retransmitted record, cuts the run
// with an abandon beat where the builder reported a burst mismatch and passes raw
// frames around the engine. A retransmit range that ends before the tag is packed as
// a shorter record of just the blocks it covers, with no tag, and its range is moved
// to match. The builder takes its part of a retransmit's window from here.
module record_packer
  import channel_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         cmd_valid,
  input  pack_t        cmd,
  output logic         cmd_pop,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_data,
  input  logic [2:0]   in_count,
  input  logic         in_abandon,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [127:0] key,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [95:0]  rec_nonce,
  output logic [39:0]  rec_aad,
  output logic [14:0]  rec_length,
  output logic [10:0]  rec_first_block,
  output logic         rec_tag_enable,
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic [127:0] pt_data,
  input  logic         ct_valid,
  output logic         ct_ready,
  input  logic [127:0] ct_data,
  input  logic         tag_valid,
  output logic         tag_ready,
  input  logic [127:0] tag,

  output logic         ws_valid,
  input  logic         ws_ready,
  output logic [31:0]  ws_data,
  output logic [2:0]   ws_count,
  output logic         ws_last,
  output logic         ws_abandon,
  output logic         ws_record_end,

  output logic         record_done_push,
  output logic         record_done_abandoned,
  input  logic         record_done_full,

  output logic         retx_window_valid,
  input  logic         retx_window_taken,
  output logic [10:0]  retx_first_block,
  output logic [14:0]  retx_window_bytes,
  output logic [11:0]  retx_tail_beats
);
  typedef struct packed {
    logic [2:0]  kind;
    record_t     record;
    logic [31:0] wire_start;
    logic        tagless;
    logic [14:0] ct_span;
  } info_t;

  record_t cmd_record;
  assign cmd_record = record_t'(cmd.payload[$bits(record_t)-1:0]);

  // Record handoff from the input side to the output side
  logic  info_push, info_full, info_pop, info_empty;
  info_t info_in, info_head;

  port_fifo #(.WIDTH($bits(info_t)), .DEPTH(4)) info_queue (
    .clk, .rst,
    .push (info_push), .push_data (info_in), .full (info_full),
    .pop (info_pop), .pop_data (info_head), .empty (info_empty)
  );

  // Abandon point of the current run, in run wire bytes
  logic        abandon_set, abandon_clear, abandon_valid;
  logic [31:0] abandon_point, abandon_point_next;

  always_ff @(posedge clk) begin
    if (rst || abandon_clear) begin
      abandon_valid <= 1'b0;
    end else if (abandon_set && !abandon_valid) begin
      abandon_valid <= 1'b1;
      abandon_point <= abandon_point_next;
    end
  end

  // Input side
  typedef enum logic [2:0] {I_IDLE, I_KEY, I_RECORD, I_GATHER, I_RAW} in_state_t;
  in_state_t in_state;

  // Cipher window of the record. Whole records get all of it, and a retransmit range
  // that ends before the tag only the blocks it covers.
  logic        window_load, window_ready, window_skip, window_with_type, no_type;
  logic        window_shared;
  logic [1:0]  window_wait;
  logic [10:0] window_first_block;
  logic [14:0] window_cipher_length, window_bytes;
  logic [15:0] window_first, window_end;

  // The builder takes a retransmit's window from these registers when it reaches
  // the job, which may be before or after we load the record. A window with no content
  // byte lets the record finish here without any data from the builder, so only the
  // sequencer's wait for an idle builder at every run end keeps the next record from
  // loading over a window that has not been taken.
  assign window_load  = in_state == I_IDLE && cmd_valid && cmd.kind == PACK_RECORD;
  assign window_ready = window_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (rst)              window_wait <= '0;
    else if (window_load) window_wait <= 2'd3;
    else if (!window_ready) window_wait <= window_wait - 2'd1;

    if (rst)                    window_shared <= 1'b0;
    else if (window_load)       window_shared <= cmd_record.retx;
    else if (retx_window_taken) window_shared <= 1'b0;
  end

  assign retx_window_valid = window_shared && window_ready;
  assign retx_first_block  = window_first_block;
  assign retx_window_bytes = window_bytes;

  retx_window window (
    .clk,
    .load (window_load), .length (cmd_record.length),
    .first (cmd_record.range_first), .range_end (cmd_record.range_end),
    .skip (window_skip), .first_block (window_first_block), .cipher_length (window_cipher_length),
    .window_bytes, .with_type (window_with_type), .tail_beats (retx_tail_beats),
    .window_first, .window_end
  );

  logic         output_idle, raw_done;
  logic [95:0]  iv;
  logic [31:0]  run_wire;
  logic [14:0]  content_left, content_length;
  logic [127:0] block;
  logic [4:0]   fill;
  logic [1:0]   in_offset;
  logic [7:0]   inner_type;
  logic         type_done;
  logic         pt_hold;
  logic [127:0] pt_buffer;

  assign key       = cmd.payload;
  assign key_valid = in_state == I_KEY && output_idle;
  assign rec_valid = in_state == I_RECORD && !info_full && window_ready;
  assign rec_nonce = iv ^ {32'd0, cmd_record.tls_seq};
  assign rec_aad   = {24'h170303, 16'(cmd_record.length) + 16'd17};
  assign rec_length      = window_cipher_length;
  assign rec_first_block = window_first_block;
  assign rec_tag_enable  = !window_skip;
  assign pt_valid  = pt_hold;
  assign pt_data   = pt_buffer;

  // Gather step: take bytes from the head beat into the block at its fill level
  logic [2:0]   available, take, room;
  logic [31:0]  shifted, take_mask;
  logic [127:0] placed, placed_mask;
  logic         gather_step, move_ready, move_block, final_block, head_done;

  // The input ready selects, by the head beat's count, one of five registered flags
  // that tell which beat counts the gather would take whole (accept[n] while the
  // gather is open and n <= in_offset + room). The state decode and the offset
  // adder behind the ready were the port's worst path out of context, through the
  // ready into the enables of the builder's output slice.
  logic         gather_open;
  logic [4:0]   accept;

  function automatic logic [4:0] accept_of(input logic open, input logic [3:0] limit);
    for (int count = 0; count <= 4; count++) accept_of[count] = open && 4'(count) <= limit;
  endfunction

  // The same at a record start, for the block's first beat at offset in the head beat
  function automatic logic [4:0] accept_at(input logic [1:0] offset, input logic [14:0] length);
    for (int count = 0; count <= 4; count++)
      accept_at[count] = length != '0 && (length[14:2] != '0 || 4'(count) <= 4'(offset) + 4'(length[1:0]));
  endfunction

  // Bytes chosen in one cycle are written into the block in the next
  logic         place_valid;
  logic [31:0]  place_bytes;
  logic [4:0]   place_fill;
  logic [2:0]   place_take;

  // Only short counts are compared, so no carry chain sits between the input beat
  // and the take. The remaining length is kept as well as a registered cap of 4.
  logic [2:0]  content_cap;
  logic [14:0] content_next;

  function automatic logic [2:0] cap_of(input logic [14:0] length);
    return length[14:2] == '0 ? length[2:0] : 3'd4;
  endfunction

  // The next cap comes from the low bits alone, because at 8 bytes or more left a
  // take of at most 4 still leaves a cap of 4.
  function automatic logic [2:0] cap_after(input logic [14:0] length, input logic [2:0] bytes);
    logic [3:0] low;
    low = length[3:0] - 4'(bytes);
    return length[14:3] != '0 ? 3'd4 : low[3:2] != 2'b00 ? 3'd4 : low[2:0];
  endfunction

  assign available = in_count - 3'(in_offset);

  // Room in the block for the next beat, kept in a register for the take
  function automatic logic [2:0] room_of(input logic [4:0] level, input logic [2:0] cap);
    logic [2:0] free;
    free = level[4] ? 3'd0 : level[3:2] == 2'b11 ? 3'(5'd16 - level) : 3'd4;
    return free < cap ? free : cap;
  endfunction

  // Cap and room after each possible take, from registers only. The take then only
  // selects one, because cap and room after the take in series sat ten LUTs deep
  // behind the beat count of the input slice.
  logic [2:0] cap_by_take [5];
  logic [2:0] room_by_take [5];
  logic [4:0] open_by_take;
  logic [4:0] accept_by_take [5];
  logic [2:0] content_cap_next;

  // A take of b bytes and then a whole beat of n bytes need b + n bytes of content
  // and of room in the block, so the open flag and the accept flags after any take
  // are bits of one set of eight, taken straight from the registers.
  logic [8:1] fits;

  for (genvar bytes = 1; bytes <= 8; bytes++) begin : by_bytes
    assign fits[bytes] = (content_left[14:4] != '0 || content_left[3:0] >= 4'(bytes)) && fill <= 5'(16 - bytes);
  end

  for (genvar bytes = 0; bytes <= 4; bytes++) begin : by_take
    assign cap_by_take[bytes]    = cap_after(content_left, 3'(bytes));
    assign room_by_take[bytes]   = room_of(fill + 5'(bytes), cap_by_take[bytes]);
    assign open_by_take[bytes]   = fits[bytes + 1];
    assign accept_by_take[bytes] = {fits[bytes + 4], fits[bytes + 3], fits[bytes + 2], fits[bytes + 1],
                                    fits[bytes + 1]};
  end

  assign content_cap_next = cap_by_take[take];

  assign take      = available < room ? available : room;

  assign shifted     = in_data << (8 * in_offset);
  assign take_mask   = ~(32'hFFFF_FFFF >> (8 * place_take));
  assign placed      = {place_bytes, 96'd0} >> (8 * place_fill);
  assign placed_mask = {take_mask, 96'd0} >> (8 * place_fill);

  // The cipher never takes blocks on consecutive cycles, so waiting for the hold to
  // empty costs nothing and keeps its ready off the gather's wide loads.
  assign move_ready  = !pt_hold;
  assign move_block  = in_state == I_GATHER && (fill == 5'd16 || type_done) && move_ready
                    && !place_valid;
  assign final_block = type_done || (no_type && content_cap == 3'd0);
  assign gather_step = gather_open && in_valid;
  assign head_done   = accept[in_count];
  assign content_next = content_left - 15'(take);

  assign abandon_set        = gather_step && in_abandon && in_offset == 2'd0;
  assign abandon_point_next = run_wire + 32'd5 + 32'(content_length - content_left);

  // The output side owns the input stream while a raw frame passes.
  logic raw_take;
  assign in_ready = (in_valid && accept[in_count]) || raw_take;

  always_comb begin
    cmd_pop   = 1'b0;
    info_push = 1'b0;
    info_in   = '{kind: cmd.kind, record: cmd_record, wire_start: run_wire, tagless: window_skip,
                  ct_span: window_bytes - 15'(!window_with_type)};
    info_in.record.range_first = window_first;
    info_in.record.range_end   = window_end;
    case (in_state)
      I_IDLE: if (cmd_valid && (cmd.kind == PACK_RAW || cmd.kind == PACK_END) && !info_full) begin
        cmd_pop   = 1'b1;
        info_push = 1'b1;
      end else if (cmd_valid && cmd.kind == PACK_IV) begin
        cmd_pop = 1'b1;
      end
      I_KEY: cmd_pop = key_ready && output_idle;
      I_RECORD: if (rec_valid && rec_ready) begin
        cmd_pop   = 1'b1;
        info_push = 1'b1;
        if (cmd_record.retx) info_in.wire_start = '0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_state <= I_IDLE;
      pt_hold     <= 1'b0;
      run_wire    <= '0;
      in_offset   <= '0;
      place_valid <= 1'b0;
      gather_open <= 1'b0;
      accept      <= '0;
    end else begin
      if (pt_hold && pt_ready) pt_hold <= 1'b0;
      if (place_valid) block <= (block & ~placed_mask) | (placed & placed_mask);

      case (in_state)
        // No record is being started while the input side is idle, so the IV can
        // change at once
        I_IDLE: if (cmd_valid) begin
          case (cmd.kind)
            PACK_IV:     iv <= cmd.payload[95:0];
            PACK_KEY:    in_state <= I_KEY;
            PACK_RECORD: in_state <= I_RECORD;
            PACK_RAW:    if (!info_full) in_state <= I_RAW;
            default:     if (!info_full) run_wire <= '0;
          endcase
        end

        I_KEY: if (key_ready && output_idle) begin
          run_wire <= '0;
          in_state <= I_IDLE;
        end

        I_RECORD: if (rec_valid && rec_ready) begin
          content_left   <= window_bytes;
          content_cap    <= cap_of(window_bytes);
          room           <= cap_of(window_bytes);
          gather_open    <= window_bytes != '0;
          accept         <= accept_at(in_offset, window_bytes);
          content_length <= window_bytes;
          no_type        <= !window_with_type;
          inner_type     <= cmd_record.inner_type;
          if (cmd_record.retx) run_wire <= '0;
          block     <= '0;
          fill      <= '0;
          type_done <= 1'b0;
          in_state  <= I_GATHER;
        end

        I_GATHER: begin
          place_valid <= 1'b0;
          if (move_block) begin
            pt_hold   <= 1'b1;
            pt_buffer <= block;
            block     <= '0;
            fill      <= '0;
            room      <= content_cap;
            gather_open <= !final_block && content_cap != 3'd0;
            accept      <= accept_of(!final_block && content_cap != 3'd0, 4'(in_offset) + 4'(content_cap));
            if (final_block) begin
              run_wire <= run_wire + 32'(content_length) + 32'd22;
              in_state <= I_IDLE;
            end
          end else if (content_cap == 3'd0 && !type_done && !no_type && fill != 5'd16) begin
            place_valid <= 1'b1;
            place_bytes <= {inner_type, 24'd0};
            place_fill  <= fill;
            place_take  <= 3'd1;
            fill        <= fill + 5'd1;
            room        <= 3'd0;
            type_done   <= 1'b1;
          end else if (gather_step) begin
            place_valid  <= 1'b1;
            place_bytes  <= shifted;
            place_fill   <= fill;
            place_take   <= take;
            fill         <= fill + 5'(take);
            content_left <= content_next;
            content_cap  <= content_cap_next;
            room         <= room_by_take[take];
            gather_open  <= open_by_take[take];
            in_offset    <= head_done ? 2'd0 : in_offset + 2'(take);
            // A take short of the head beat fills the block or ends the content, which
            // closes the gather until the block moves
            accept       <= head_done ? accept_by_take[take] : '0;
          end
        end

        I_RAW: if (raw_done) in_state <= I_IDLE;

        default: in_state <= I_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && in_state != I_GATHER && gather_open)
      $error("record_packer: gather_open outside the gather state");
    else if (!rst && in_state == I_GATHER) begin
      if (gather_open != (!(fill == 5'd16 || type_done) && content_cap != 3'd0))
        $error("record_packer: gather_open %0b with fill %0d, type_done %0b, cap %0d",
               gather_open, fill, type_done, content_cap);
      if (accept != accept_of(gather_open, 4'(in_offset) + 4'(room)))
        $error("record_packer: accept %b with offset %0d and room %0d", accept, in_offset, room);
    end
`endif

  // Output side
  typedef enum logic [2:0] {O_IDLE, O_HEADER, O_CT, O_TAG, O_HOLD, O_RAW} out_state_t;
  out_state_t out_state;

  // The range fields are read at load into the distance counters only
  /* verilator lint_off UNUSEDSIGNAL */
  record_t      current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  position;
  logic [15:0]  ct_left, raw_left;
  logic [2:0]   ct_count;
  logic         ct_short;
  logic         header_beat, tagless;
  logic [127:0] ct_buffer, tag_buffer;
  logic         ct_full, tag_full;
  logic [1:0]   ct_beat, tag_beat;
  logic [15:0]  record_total;
  logic [31:0]  record_end;

  assign output_idle  = out_state == O_IDLE && info_empty;
  assign record_total = 16'(current.length) + 16'd22;

  // Beats of the current state, with the decisions of the range filter and the
  // abandon cut made here and carried along, so the emit stage is a few LUTs deep.
  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  count;
    logic [2:0]  low;
    logic [2:0]  high;
    logic        cut_valid;
    logic [2:0]  cut;
    logic        last;
    logic        range_end;
    logic        raw;
    logic        raw_abandon;
    logic        run_end;
    logic        record_end;
  } beat_t;

  logic        candidate_valid, candidate_last, candidate_abandon;
  logic [31:0] candidate_data;
  logic [2:0]  candidate_count, record_count;
  logic        beat_push, beat_ready, beat_valid, beat_pop, run_over;
  beat_t       beat_in, beat;

  always_comb begin
    candidate_valid   = 1'b0;
    candidate_data    = '0;
    candidate_count   = 3'd4;
    candidate_last    = 1'b0;
    candidate_abandon = 1'b0;
    case (out_state)
      O_HEADER: begin
        candidate_valid = 1'b1;
        if (!header_beat) begin
          candidate_data = {24'h170303, 8'(record_total - 16'd5 >> 8)};
        end else begin
          candidate_data  = {8'(record_total - 16'd5), 24'd0};
          candidate_count = 3'd1;
        end
      end
      O_CT: begin
        candidate_valid = ct_full;
        candidate_data  = ct_buffer[127 - 32 * ct_beat -: 32];
        candidate_count = ct_count;
      end
      O_TAG: begin
        candidate_valid = tag_full;
        candidate_data  = tag_buffer[127 - 32 * tag_beat -: 32];
      end
      O_HOLD: begin
        candidate_valid = !info_empty;
        candidate_data  = tag_buffer[31:0];
        candidate_last  = info_head.kind == PACK_END;
      end
      O_RAW: begin
        candidate_valid   = in_valid;
        candidate_data    = in_data;
        candidate_last    = raw_left[15:3] == '0 && raw_left[2:0] <= in_count;
        candidate_count   = candidate_last ? raw_left[2:0] : in_count;
        candidate_abandon = in_abandon;
      end
      default: ;
    endcase
  end

  // Count of a record beat from registers alone. The raw input count also selects
  // into candidate_count, and synthesis kept it in front of the position adder.
  always_comb
    case (out_state)
      O_HEADER: record_count = header_beat ? 3'd1 : 3'd4;
      O_CT:     record_count = ct_count;
      default:  record_count = 3'd4;
    endcase

  // Range and cut as distances from the beat's first byte. The range distances are
  // counted down beat by beat, so no subtraction sits before the clamps. A beat
  // never holds a byte at or past the cut before the cut is known, because
  // ciphertext and tags follow the gathering of their content and headers lie
  // before the content they frame.
  logic signed [16:0] to_first, to_end;
  logic signed [32:0] to_cut;
  logic               end_here;

  function automatic logic [2:0] clamp_to_beat(input logic signed [32:0] distance, input logic [2:0] count);
    if (distance[32])           return 3'd0;
    if (distance[31:3] != '0)   return count;
    if (distance[2:0] >= count) return count;
    return distance[2:0];
  endfunction

  // The distance to the cut is counted down beat by beat as well. When the cut is
  // set, the distance is loaded over two cycles, first from the position and then
  // less the bytes of those two cycles, and the cut counts from the cycle after.
  // Taken from the position of the next cycle, the distance had the position adder
  // and its own subtraction in series. A record load moves the position without a
  // beat, so it reloads the distance from the record's start at once. Nothing at or
  // past the cut can be a candidate that early, for the reason above, and the check
  // below watches for it.
  logic [2:0]  cut_step;
  logic [32:0] cut_base;
  logic        record_load, record_beat, cut_started, cut_settled;

  assign record_load = out_state == O_IDLE && !info_empty;
  assign record_beat = beat_push && out_state != O_RAW;

  // Beat count of the cycle
  logic [2:0] beat_bytes;
  assign beat_bytes = record_beat ? record_count : 3'd0;

  // We keep the beat count out of every carry chain, because it arrives late from the
  // output state and the ciphertext count. The position and the cut distance are
  // computed from registers with and without a step of 8, and the beat count only
  // adds to or takes from the low three bits, whose carry picks the upper bits. A
  // 33-bit subtraction behind the beat count was the port's worst path out of context.
  logic [31:3] position_block;
  logic [3:0]  position_low;

  assign position_block = position[31:3] + 29'd1;
  assign position_low   = 4'(position[2:0]) + 4'(beat_bytes);

  logic [32:0] cut_from, cut_less;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] cut_less_block;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  cut_owed;
  logic        cut_borrow;

  assign cut_from       = cut_started ? cut_base : to_cut;
  assign cut_owed       = cut_started ? cut_step : 3'd0;
  assign cut_less       = cut_from - 33'(cut_owed);
  assign cut_less_block = cut_from - 33'({1'b1, cut_owed});
  assign cut_borrow     = cut_less[2:0] < beat_bytes;

  always_ff @(posedge clk) begin
    cut_base <= {1'b0, abandon_point} - {1'b0, position};
    cut_step <= beat_bytes;

    if (record_load) to_cut <= signed'({1'b0, abandon_point}) - signed'({1'b0, info_head.wire_start});
    else             to_cut <= {cut_borrow ? cut_less_block[32:3] : cut_less[32:3], cut_less[2:0] - beat_bytes};

    if (rst || abandon_clear || !abandon_valid) begin
      cut_started <= 1'b0;
      cut_settled <= 1'b0;
    end else if (record_load || cut_started) begin
      cut_started <= 1'b0;
      cut_settled <= 1'b1;
    end else if (!cut_settled) begin
      cut_started <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Position and cut distance against the plain sums
  logic [31:0] position_expected;
  logic [32:0] cut_expected;
  logic        expected_valid;

  always @(posedge clk) begin
    if (expected_valid && position != position_expected)
      $error("record_packer: position %0d, expected %0d", position, position_expected);
    if (expected_valid && to_cut != cut_expected)
      $error("record_packer: cut distance %0d, expected %0d", to_cut, cut_expected);

    expected_valid    <= !rst;
    position_expected <= rst ? position
                       : record_load ? info_head.wire_start
                       : record_beat ? position + 32'(record_count) : position;
    cut_expected      <= record_load ? {1'b0, abandon_point} - {1'b0, info_head.wire_start}
                       : (cut_started ? cut_base - 33'(cut_step) : to_cut) - (record_beat ? 33'(record_count) : 33'd0);
  end

  always @(posedge clk)
    if (!rst && abandon_valid && !cut_settled && candidate_valid && out_state != O_RAW
        && 33'(position) + 33'(candidate_count) > 33'(abandon_point))
      $error("record_packer: beat at %0d reaches the cut at %0d before the cut distance is known",
             position, abandon_point);
`endif
  assign end_here = current.retx && !to_end[16] && to_end[15:3] == '0 && to_end[2:0] <= candidate_count;

  always_comb begin
    beat_in             = '0;
    beat_in.data        = candidate_data;
    beat_in.count       = candidate_count;
    beat_in.low         = current.retx ? clamp_to_beat(33'(to_first), candidate_count) : 3'd0;
    beat_in.high        = current.retx ? clamp_to_beat(33'(to_end), candidate_count) : candidate_count;
    beat_in.cut_valid   = abandon_valid && cut_settled;
    beat_in.cut         = clamp_to_beat(to_cut, candidate_count);
    beat_in.last        = current.retx ? end_here : candidate_last;
    beat_in.range_end   = end_here;
    beat_in.raw         = out_state == O_RAW;
    beat_in.raw_abandon = candidate_abandon;
    beat_in.run_end     = run_over;
    beat_in.record_end  = out_state == O_HOLD;
  end

  assign beat_push = candidate_valid && beat_ready;
  assign raw_take  = out_state == O_RAW && in_valid && beat_ready;
  assign run_over  = (out_state == O_HOLD && info_head.kind == PACK_END)
                  || (out_state == O_CT && tagless && ct_short)
                  || (out_state == O_TAG && current.retx && tag_beat == 2'd3)
                  || (out_state == O_RAW && candidate_last);

  assign abandon_clear = beat_push && run_over;
  assign raw_done      = out_state == O_RAW && beat_push && candidate_last;
  // Written out for each state, so the raw-frame count stays off the queue's pop
  assign info_pop      = (out_state == O_IDLE && !info_empty)
                      || (out_state == O_HOLD && !info_empty && beat_ready && info_head.kind == PACK_END);

  assign ct_ready  = out_state == O_CT && !ct_full;
  assign tag_ready = out_state == O_TAG && !tag_full && (current.retx || !record_done_full);
  assign record_done_push = tag_valid && tag_ready && !current.retx;

  assign record_done_abandoned = abandon_valid && abandon_point < record_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_state <= O_IDLE;
      ct_full   <= 1'b0;
      tag_full  <= 1'b0;
    end else begin
      if (record_load)      position <= info_head.wire_start;
      else if (record_beat) position <= {position_low[3] ? position_block[31:3] : position[31:3], position_low[2:0]};
      if (record_beat) begin
        to_first <= to_first - 17'(record_count);
        to_end   <= to_end - 17'(record_count);
      end

      if (ct_valid && ct_ready) begin
        ct_buffer <= ct_data;
        ct_full   <= 1'b1;
        ct_beat   <= '0;
      end
      if (tag_valid && tag_ready) begin
        tag_buffer <= tag;
        tag_full   <= 1'b1;
        tag_beat   <= '0;
      end

      case (out_state)
        O_IDLE: if (!info_empty) begin
          current     <= info_head.record;
          record_end  <= info_head.wire_start + 32'(info_head.record.length) + 32'd22;
          to_first    <= signed'({1'b0, info_head.record.range_first});
          to_end      <= signed'({1'b0, info_head.record.range_end});
          header_beat <= 1'b0;
          tagless     <= info_head.tagless;
          ct_left     <= 16'(info_head.ct_span) + 16'd1;
          ct_count    <= info_head.ct_span[14:2] != '0 ? 3'd4 : info_head.ct_span[2:0] + 3'd1;
          ct_short    <= info_head.ct_span[14:2] == '0;
          raw_left    <= 16'(info_head.record.length);
          case (info_head.kind)
            PACK_RECORD: out_state <= O_HEADER;
            PACK_RAW:    out_state <= O_RAW;
            default: ;
          endcase
        end

        O_HEADER: if (beat_push) begin
          header_beat <= 1'b1;
          if (header_beat) out_state <= O_CT;
        end

        // The count and the last-beat flag of the next beat are kept in registers,
        // because a compare on ct_left fed the position adder.
        O_CT: if (beat_push) begin
          ct_left  <= ct_left - 16'(record_count);
          ct_count <= ct_left[15:3] != '0 ? 3'd4 : ct_left[2:0] - 3'd4;
          ct_short <= ct_left <= 16'd8;
          ct_beat  <= ct_beat + 2'd1;
          if (ct_beat == 2'd3 || ct_short) ct_full <= 1'b0;
          if (ct_short) out_state <= tagless ? O_IDLE : O_TAG;
        end

        O_TAG: if (beat_push) begin
          tag_beat <= tag_beat + 2'd1;
          if (tag_beat == 2'd3) begin
            tag_full  <= 1'b0;
            out_state <= O_IDLE;
          end else if (tag_beat == 2'd2 && !current.retx) begin
            out_state <= O_HOLD;
          end
        end

        O_HOLD: if (beat_push) begin
          tag_full  <= 1'b0;
          out_state <= O_IDLE;
        end

        O_RAW: if (beat_push) begin
          raw_left <= raw_left - 16'(candidate_count);
          if (candidate_last) out_state <= O_IDLE;
        end

        default: out_state <= O_IDLE;
      endcase
    end
  end

  port_skid #(.WIDTH($bits(beat_t))) beat_slice (
    .clk, .rst,
    .in_valid (candidate_valid), .in_ready (beat_ready), .in_data (beat_in),
    .out_valid (beat_valid), .out_ready (beat_pop), .out_data (beat)
  );

  // Emit stage
  logic       dead, abandon_due, due_run_end, can_load, keep_any, cut_here;
  logic [2:0] skip_front;

  assign can_load   = !ws_valid || ws_ready;
  assign keep_any   = beat.high > beat.low;
  assign cut_here   = beat.cut_valid && beat.cut < beat.high;
  assign skip_front = beat.low;

  always_comb begin
    beat_pop = 1'b0;
    if (!abandon_due && beat_valid) begin
      if (dead || (!beat.raw && !keep_any)) beat_pop = 1'b1;
      else                                  beat_pop = can_load;
    end
  end

  // The output data registers load whenever the stage can take a beat, because their
  // old contents are gone by then anyway. Only the flags below wait for the decision.
  always_ff @(posedge clk) begin
    if (can_load) begin
      ws_record_end <= 1'b0;
      if (abandon_due) begin
        ws_data    <= '0;
        ws_count   <= 3'd4;
        ws_last    <= 1'b0;
        ws_abandon <= 1'b1;
      end else if (beat.raw) begin
        ws_data    <= beat.data;
        ws_count   <= beat.count;
        ws_last    <= beat.last && !beat.raw_abandon;
        ws_abandon <= beat.raw_abandon;
      end else begin
        ws_data <= beat.data << (8 * skip_front);
        if (cut_here && beat.low < beat.cut) begin
          ws_count   <= beat.cut - beat.low;
          ws_last    <= 1'b0;
          ws_abandon <= 1'b0;
        end else if (cut_here) begin
          ws_count   <= 3'd4;
          ws_last    <= 1'b0;
          ws_abandon <= 1'b1;
        end else begin
          ws_count      <= beat.high - beat.low;
          ws_last       <= beat.last;
          ws_abandon    <= 1'b0;
          ws_record_end <= beat.record_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_valid    <= 1'b0;
      dead        <= 1'b0;
      abandon_due <= 1'b0;
    end else begin
      if (ws_valid && ws_ready) ws_valid <= 1'b0;

      if (abandon_due) begin
        if (can_load) begin
          ws_valid    <= 1'b1;
          abandon_due <= 1'b0;
          dead        <= !due_run_end;
        end
      end else if (beat_pop) begin
        if (!dead && beat.raw) begin
          ws_valid <= 1'b1;
          dead     <= beat.raw_abandon && !beat.run_end;
        end else if (!dead && keep_any) begin
          ws_valid <= 1'b1;
          if (cut_here && beat.low < beat.cut) begin
            abandon_due <= 1'b1;
            due_run_end <= beat.run_end;
          end else if (cut_here) begin
            dead <= !beat.run_end;
          end else begin
            dead <= beat.range_end && !beat.run_end;
          end
        end else if (beat.run_end) begin
          dead <= 1'b0;
        end
      end
    end
  end
endmodule
