// SPI controller for the configuration flash, mode 0 at clk / 4, one command at a time.
// Each command is checked first, and one that is malformed or that would program or
// erase outside the update region is refused without lowering CSN. Program data comes
// byte by byte from the queued 64-bit words, and up to 8 read bytes come back with the
// result. A page program selects the flash only once its first word is in the queue. A
// reset cuts any command short and is followed by one aborted result.
module flash_spi #(
  parameter logic [23:0] UPDATE_BASE = 24'h40_0000,
  parameter logic [23:0] JUMP_BASE   = 24'hFF_0000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        command_valid,
  output logic        command_ready,
  input  logic [7:0]  command_opcode,
  input  logic [8:0]  command_length,
  input  logic [23:0] command_address,
  input  logic [5:0]  command_words,

  input  logic        word_open,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic        result_read,
  output logic        result_invalid,
  output logic        result_protected,
  output logic        result_aborted,
  output logic [63:0] result_data,

  output logic        sck,
  output logic        csn,
  output logic        mosi,
  input  logic        miso
);
  localparam logic [7:0] READ         = 8'h03;
  localparam logic [7:0] READ_STATUS  = 8'h05;
  localparam logic [7:0] READ_ID      = 8'h9F;
  localparam logic [7:0] WRITE_ENABLE = 8'h06;
  localparam logic [7:0] WRITE_DISABLE    = 8'h04;
  localparam logic [7:0] PROGRAM      = 8'h02;
  localparam logic [7:0] ERASE_4K     = 8'h20;
  localparam logic [7:0] ERASE_64K    = 8'hD8;
  localparam int         GAP_CYCLES   = 8;
  localparam int         WORD_WAIT    = 32;

  // command held until the controller is idle
  logic        pending;
  logic [7:0]  opcode;
  logic [8:0]  length;
  logic [23:0] address;
  logic [5:0]  words;

  always_ff @(posedge clk)
    if (command_valid) begin
      opcode  <= command_opcode;
      length  <= command_length;
      address <= command_address;
      words   <= command_words;
    end

  // checks
  logic is_read, is_plain, is_program, is_erase, has_address;
  logic length_ok, invalid, outside;

  assign is_read     = opcode == READ || opcode == READ_STATUS || opcode == READ_ID;
  assign is_plain    = opcode == WRITE_ENABLE || opcode == WRITE_DISABLE;
  assign is_program  = opcode == PROGRAM;
  assign is_erase    = opcode == ERASE_4K || opcode == ERASE_64K;
  assign has_address = opcode == READ || is_program || is_erase;

  always_comb begin
    length_ok = 1'b0;
    if (is_read)
      length_ok = length >= 9'd1 && length <= 9'd8 && words == '0;
    else if (is_plain || is_erase)
      length_ok = length == '0 && words == '0;
    else if (is_program)
      length_ok = length >= 9'd1 && length <= 9'd256 && 10'(words) == (10'(length) + 10'd7) >> 3;
  end

  assign invalid = !length_ok;
  assign outside = (is_program || is_erase) && (address < UPDATE_BASE || address >= JUMP_BASE);

  // sequencing
  typedef enum logic [2:0] {IDLE, PRELOAD, DISCARD, SHIFT, WAIT_WORD, FINISH, RESULT, GAP} state_t;
  state_t state;

  logic accept, frame_begin, receive_byte, pad;

  logic [1:0]  phase;
  logic [2:0]  bit_count;
  logic [9:0]  byte_count, byte_total;
  logic [3:0]  gap, filled;
  logic [5:0]  discard_left;
  logic [7:0]  shift_out, shift_in, next_byte;
  logic [63:0] word, received;
  logic        byte_end, last_byte, word_needed, queue_lost;
  logic [2:0]  data_index;
  logic [2:0]  header_bytes;

  assign header_bytes = has_address ? 3'd4 : 3'd1;
  assign byte_end     = state == SHIFT && phase == 2'd3 && bit_count == 3'd7;
  assign last_byte    = byte_count == byte_total - 10'd1;
  // index of the byte that follows the current one, counted from the first data byte
  assign data_index   = 3'(byte_count) + 3'd1 - header_bytes;
  assign word_needed  = is_program && data_index == 3'd0;

  always_comb begin
    if (has_address && byte_count == 10'd0)
      next_byte = address[23:16];
    else if (has_address && byte_count == 10'd1)
      next_byte = address[15:8];
    else if (has_address && byte_count == 10'd2)
      next_byte = address[7:0];
    else if (word_needed)
      next_byte = word_data[63:56];
    else
      next_byte = word[63:56];
  end

  assign word_ready = !queue_lost && ((state == DISCARD && discard_left != '0) ||
                                     (byte_end && !last_byte && word_needed) ||
                                     state == WAIT_WORD);

  // A queue that closes for its reset handshake comes back empty, so a command that saw it
  // closed stops at its next word instead of waiting for words that will never come.
  always_ff @(posedge clk) begin
    if (rst || state == IDLE)
      queue_lost <= 1'b0;
    else if (!word_open)
      queue_lost <= 1'b1;
  end

  // The first word of a page program, and each word that a refused command discards, gets
  // at most WORD_WAIT cycles. Every word is queued ahead of its start, so one still missing
  // then went with a reset of the queue after the host had counted it, and the command ends
  // aborted instead of waiting for good.
  logic [4:0] word_wait;
  logic       word_late;

  assign word_late = word_wait == 5'(WORD_WAIT - 1);

  always_ff @(posedge clk) begin
    if (rst || word_valid || !(state == PRELOAD || state == DISCARD))
      word_wait <= '0;
    else
      word_wait <= word_wait + 5'd1;
  end

  assign frame_begin = (accept && !invalid && !outside && !is_program) ||
                       (state == PRELOAD && !queue_lost && word_open && word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= RESULT;
      pending          <= 1'b0;
      sck              <= 1'b0;
      csn              <= 1'b1;
      mosi             <= 1'b0;
      result_valid     <= 1'b0;
      result_read      <= 1'b0;
      result_invalid   <= 1'b0;
      result_protected <= 1'b0;
      result_aborted   <= 1'b1;
    end else begin
      result_valid <= 1'b0;
      if (command_valid)
        pending <= 1'b1;

      unique case (state)
        IDLE:
          if (pending && !command_valid) begin
            pending          <= 1'b0;
            result_read      <= 1'b0;
            result_invalid   <= invalid;
            result_protected <= !invalid && outside;
            result_aborted   <= 1'b0;
            discard_left     <= words;
            if (invalid || outside)
              state <= DISCARD;
            else if (is_program)
              state <= PRELOAD;
          end

        PRELOAD:
          if (queue_lost || !word_open || (!word_valid && word_late)) begin
            state          <= RESULT;
            result_aborted <= 1'b1;
          end

        DISCARD:
          if (discard_left == '0 || queue_lost || !word_open || (!word_valid && word_late)) begin
            state          <= RESULT;
            result_aborted <= discard_left != '0;
          end
          else if (word_valid)
            discard_left <= discard_left - 6'd1;

        SHIFT: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1)
            sck <= 1'b1;
          if (phase == 2'd2)
            shift_in <= {shift_in[6:0], miso};
          if (phase == 2'd3) begin
            sck       <= 1'b0;
            bit_count <= bit_count + 3'd1;
            if (bit_count != 3'd7) begin
              mosi      <= shift_out[7];
              shift_out <= {shift_out[6:0], 1'b0};
            end else begin
              byte_count <= byte_count + 10'd1;
              if (last_byte) begin
                state <= FINISH;
                gap   <= '0;
              end else if (word_needed && (queue_lost || !word_valid)) begin
                state <= WAIT_WORD;
              end else begin
                mosi      <= next_byte[7];
                shift_out <= {next_byte[6:0], 1'b0};
              end
            end
          end
        end

        WAIT_WORD:
          if (queue_lost || !word_open) begin
            state          <= FINISH;
            gap            <= '0;
            result_aborted <= 1'b1;
          end else if (word_valid) begin
            state     <= SHIFT;
            phase     <= '0;
            mosi      <= word_data[63];
            shift_out <= {word_data[62:56], 1'b0};
          end

        // CSN rises 80 ns after the last clock rise
        FINISH: begin
          gap <= gap + 4'd1;
          if (gap == 4'd1) begin
            csn   <= 1'b1;
            state <= RESULT;
          end
        end

        RESULT:
          if (filled == 4'd8 && result_ready) begin
            result_valid <= 1'b1;
            result_read  <= is_read && !result_invalid && !result_aborted;
            gap          <= '0;
            state        <= GAP;
          end

        GAP: begin
          gap <= gap + 4'd1;
          if (gap == 4'(GAP_CYCLES - 1))
            state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      if (frame_begin) begin
        state      <= SHIFT;
        csn        <= 1'b0;
        mosi       <= opcode[7];
        shift_out  <= {opcode[6:0], 1'b0};
        phase      <= '0;
        bit_count  <= '0;
        byte_count <= '0;
        byte_total <= 10'(header_bytes) + 10'(length);
      end
    end
  end

  // program word, taken whole and then shifted a byte at a time
  logic word_take, word_shift;

  assign word_take  = word_ready && word_valid && state != DISCARD;
  assign word_shift = byte_end && !last_byte && !word_needed;

  always_ff @(posedge clk)
    if (word_take)
      word <= {word_data[55:0], 8'h00};
    else if (word_shift)
      word <= {word[55:0], 8'h00};

  // Read bytes come in at the bottom and move up until byte 0 sits in bits 63:56.
  assign accept       = state == IDLE && pending && !command_valid;
  assign command_ready = state == IDLE && !pending && !command_valid;
  assign receive_byte = byte_end && is_read && byte_count >= 10'(header_bytes);
  assign pad          = state == RESULT && filled != 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      received <= '0;
      filled   <= 4'd8;
    end else if (accept) begin
      received <= '0;
      filled   <= '0;
    end else if (receive_byte || pad) begin
      received <= {received[55:0], pad ? 8'h00 : shift_in};
      filled   <= filled + 4'd1;
    end
  end

  assign result_data = received;
endmodule
