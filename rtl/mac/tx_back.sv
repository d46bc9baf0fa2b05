// Transmit back end of one port: segmenter, segment buffer, TX MAC and RGMII output cells.
module tx_back (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        segmenter_rst,
  output logic        core_idle,
  input  logic        tx_clk,
  input  logic        tx_rst,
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
  output logic [6:0]  records_landed,
  output logic [6:0]  records_lost,
  input  logic        loss_pending,
  // pins
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic [31:0] frames_sent
);
  logic        write_open, write_idle, write_enable, commit;
  logic [8:0]  write_word;
  logic [31:0] write_data;
  logic [10:0] commit_length;

  logic        frame_ready, read_enable, frame_done, read_idle;
  logic [10:0] frame_length;
  logic [8:0]  read_word;
  logic [31:0] read_data;
  logic [7:0]  tx_data;
  logic        tx_enable;

  segmenter segmenter (
    .clk(core_clk), .rst(core_rst || segmenter_rst), .port_mac(port_mac),
    .run_valid(run_valid), .run_ready(run_ready), .run_kind(run_kind), .run_dst_mac(run_dst_mac),
    .run_src_ip(run_src_ip), .run_dst_ip(run_dst_ip), .run_src_port(run_src_port),
    .run_dst_port(run_dst_port), .run_sequence(run_sequence), .run_ack(run_ack),
    .run_window(run_window), .run_mss(run_mss), .run_tag(run_tag),
    .run_tci(run_tci), .run_tag_present(run_tag_present), .run_dscp(run_dscp),
    .ackupd_valid(ackupd_valid), .ackupd_ready(ackupd_ready), .ackupd_tag(ackupd_tag),
    .ackupd_offset(ackupd_offset), .ackupd_ack(ackupd_ack), .ackupd_window(ackupd_window),
    .ws_valid(ws_valid), .ws_ready(ws_ready), .ws_data(ws_data), .ws_count(ws_count),
    .ws_last(ws_last), .ws_abandon(ws_abandon), .ws_record_end(ws_record_end),
    .write_open(write_open), .write_idle(write_idle), .write_enable(write_enable),
    .write_word(write_word), .write_data(write_data), .commit(commit), .commit_length(commit_length),
    .records_landed(records_landed), .records_lost(records_lost), .loss_pending(loss_pending)
  );

  segment_buffer buffer (
    .core_clk(core_clk), .core_rst(core_rst), .write_idle(write_idle), .write_empty(core_idle),
    .write_open(write_open),
    .write_enable(write_enable), .write_word(write_word), .write_data(write_data),
    .commit(commit), .commit_length(commit_length),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .read_idle(read_idle), .frame_ready(frame_ready),
    .frame_length(frame_length), .read_enable(read_enable), .read_word(read_word),
    .read_data(read_data), .frame_done(frame_done)
  );

  tx_mac mac (
    .clk(tx_clk), .rst(tx_rst), .frame_ready(frame_ready), .frame_length(frame_length),
    .read_enable(read_enable), .read_word(read_word), .read_data(read_data),
    .frame_done(frame_done), .idle(read_idle), .tx_data(tx_data), .tx_enable(tx_enable),
    .frames_sent(frames_sent)
  );

  rgmii_tx pins (
    .clk(tx_clk), .data(tx_data), .enable(tx_enable),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl)
  );
endmodule
