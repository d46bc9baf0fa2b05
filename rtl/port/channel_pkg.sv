// Codes and channel records of the transmit port
package channel_pkg;

  // descriptor kinds
  localparam logic [3:0] KIND_START  = 4'd1;
  localparam logic [3:0] KIND_CONT   = 4'd2;
  localparam logic [3:0] KIND_ACK    = 4'd3;
  localparam logic [3:0] KIND_OPEN   = 4'd4;
  localparam logic [3:0] KIND_CLOSE  = 4'd5;
  localparam logic [3:0] KIND_RESUME = 4'd6;
  localparam logic [3:0] KIND_RETX   = 4'd7;
  localparam logic [3:0] KIND_RAW    = 4'd8;
  localparam logic [3:0] KIND_CONTROL = 4'd9;
  localparam logic [3:0] KIND_RECORD = 4'hF;

  // error codes
  localparam logic [7:0] ERR_NONE             = 8'h00;
  localparam logic [7:0] ERR_BAD_KIND         = 8'h01;
  localparam logic [7:0] ERR_WRONG_PORT       = 8'h02;
  localparam logic [7:0] ERR_BAD_LENGTH       = 8'h03;
  localparam logic [7:0] ERR_NOT_OPEN         = 8'h04;
  localparam logic [7:0] ERR_ALREADY_OPEN     = 8'h05;
  localparam logic [7:0] ERR_CONN_FAILED      = 8'h06;
  localparam logic [7:0] ERR_PORT_DOWN        = 8'h07;
  localparam logic [7:0] ERR_PDU_SEQUENCE     = 8'h08;
  localparam logic [7:0] ERR_STALE_GENERATION = 8'h09;
  localparam logic [7:0] ERR_BAD_RANGE        = 8'h0A;
  localparam logic [7:0] ERR_BURST_MISMATCH   = 8'h0B;
  localparam logic [7:0] ERR_ECC_ERROR        = 8'h0C;
  localparam logic [7:0] ERR_BAD_CONFIG       = 8'h0E;
  localparam logic [7:0] ERR_NOT_PORT_DOWN    = 8'h0F;
  localparam logic [7:0] ERR_BAD_VLAN         = 8'h10;
  localparam logic [7:0] ERR_RAW_UNTAGGED     = 8'h11;
  localparam logic [7:0] ERR_BAD_CONTROL      = 8'h12;
  localparam logic [7:0] ERR_ALERT_SENT       = 8'h13;
  localparam logic [7:0] ERR_EXCHANGE_CUT     = 8'h14;
  localparam logic [7:0] ERR_SLOT_HELD        = 8'h15;
  localparam logic [7:0] ERR_SLOT_ECC         = 8'h16;
  localparam logic [7:0] ERR_SLOT_EMPTY       = 8'h17;
  localparam logic [7:0] ERR_SLOT_BOUND       = 8'h18;
  localparam logic [7:0] ERR_RECORD_LIMIT     = 8'h19;

  // inner content types
  localparam logic [7:0] CONTENT_ALERT       = 8'd21;
  localparam logic [7:0] CONTENT_HANDSHAKE   = 8'd22;
  localparam logic [7:0] CONTENT_APPLICATION = 8'd23;

  // first TLS sequence number an application-data record may not use, above 2^24.5
  localparam logic [63:0] RECORD_HARD_LIMIT = 64'd23_726_566;

  // key slot states in slot word 3
  localparam logic [1:0] SLOT_EMPTY  = 2'd0;
  localparam logic [1:0] SLOT_LOADED = 2'd1;
  localparam logic [1:0] SLOT_BOUND  = 2'd2;

  // context channel operations of a port
  localparam logic [2:0] CTX_WORD      = 3'd0;  // read a word, or write words 7 to 10
  localparam logic [2:0] CTX_SLOT_READ = 3'd1;  // read word (word[1:0]) of slot (conn[5:0])
  localparam logic [2:0] CTX_EXCHANGE  = 3'd2;  // key switch of conn, wdata = final word 9
  localparam logic [2:0] CTX_RELEASE   = 3'd3;  // empty slot wdata[5:0] if bound to conn

  // connection states in word 9
  localparam logic [2:0] STATE_CLOSED    = 3'd0;
  localparam logic [2:0] STATE_OPEN      = 3'd1;
  localparam logic [2:0] STATE_FAILED    = 3'd2;
  localparam logic [2:0] STATE_PORT_DOWN = 3'd3;

  // run kinds
  localparam logic [1:0] RUN_TLS  = 2'd0;
  localparam logic [1:0] RUN_RETX = 2'd1;
  localparam logic [1:0] RUN_RAW  = 2'd2;

  // builder jobs, one per descriptor with plaintext or a PDU header
  localparam logic [2:0] JOB_START   = 3'd0;
  localparam logic [2:0] JOB_CONT    = 3'd1;
  localparam logic [2:0] JOB_RETX    = 3'd2;
  localparam logic [2:0] JOB_RAW     = 3'd3;
  localparam logic [2:0] JOB_DISCARD = 3'd4;
  localparam logic [2:0] JOB_CONTROL = 3'd5;

  // A CONT job that starts a run carries the saved data CRC in psh[127:96], which
  // only START jobs use otherwise. That keeps the job at 216 bits, six block RAMs.
  typedef struct packed {
    logic [2:0]   kind;
    logic         run_first;
    logic [9:0]   conn;
    logic [15:0]  bytes;
    logic [7:0]   pdu_type;
    logic [7:0]   pdu_flags;
    logic [7:0]   pdo;
    logic [31:0]  plen;
    logic [127:0] psh;
    logic         header_digest;
    logic         data_digest;
  } job_t;

  typedef struct packed {
    logic        mismatch;
    logic        untagged;
    logic        abandoned;
    logic        header_valid;
    logic        data_valid;
    logic [31:0] header_digest;
    logic [31:0] data_digest;
  } result_t;

  // packer commands. A run's key takes two commands, the IV ahead of the key, so the
  // pack queue is only as wide as the key. A record carries only what the packer and
  // the cipher use, because its completion takes the other fields from the ledger.
  localparam logic [2:0] PACK_KEY    = 3'd0;
  localparam logic [2:0] PACK_RECORD = 3'd1;
  localparam logic [2:0] PACK_RAW    = 3'd2;
  localparam logic [2:0] PACK_END    = 3'd3;
  localparam logic [2:0] PACK_IV     = 3'd4;

  typedef struct packed {
    logic        retx;
    logic [63:0] tls_seq;
    logic [14:0] length;
    logic [15:0] range_first;
    logic [15:0] range_end;
    logic [7:0]  inner_type;
  } record_t;

  typedef struct packed {
    logic [2:0]   kind;
    logic [127:0] payload;
  } pack_t;

  // completion of one descriptor as the sequencer sees it
  typedef struct packed {
    logic [3:0]  kind;
    logic [7:0]  status;
    logic [7:0]  seq;
    logic [15:0] bytes;
    logic [9:0]  conn;
    logic        wait_result;
    logic        wait_notice;
    logic        zero;
    logic        finished;
    logic [5:0]  passes;   // latest data entries an ACK completes ahead of
    logic [7:0]  key_gen;
    logic [31:0] snd_nxt;
  } completion_t;

  // snd_nxt of a data descriptor once no later record can be attributed to it. The
  // notice also brings the connection and key generation back to the parked entry,
  // which leave the sequencer's cache only after the notice.
  typedef struct packed {
    logic [7:0]  seq;
    logic [9:0]  conn;
    logic [7:0]  key_gen;
    logic [31:0] snd_nxt;
  } notice_t;

  // run entry to the segmenter
  typedef struct packed {
    logic [1:0]  kind;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] sequence_number;
    logic [31:0] ack;
    logic [15:0] window;
    logic [10:0] mss;
    logic [3:0]  tag;
    logic [15:0] tci;
    logic        tag_present;
    logic [5:0]  dscp;
  } segment_message_t;

  // acknowledgment update inside a run, applied from wire offset E on
  typedef struct packed {
    logic [3:0]  tag;
    logic [31:0] offset;
    logic [31:0] ack;
    logic [15:0] window;
  } ack_update_t;

  // record completion as the packer reports it
  typedef struct packed {
    logic [9:0]  conn;
    logic [7:0]  desc_seq;
    logic [14:0] length;
    logic [63:0] tls_seq;
    logic [31:0] tcp_seq;
    logic [7:0]  key_gen;
    logic [7:0]  inner_type;
    logic        abandoned;
  } record_done_t;

endpackage
