"""Ethernet, IPv4 and TCP framing of transmit segments."""

import struct

from .checksum import internet_checksum, ones_complement_sum
from .crc import crc32

ACK = 0x10
PSH = 0x08
MIN_FRAME = 60
TPID = 0x8100
IPV4 = 0x0800


def with_fcs(frame):
    """Pads a frame without FCS to 60 bytes and appends the FCS, least significant byte first."""
    frame = bytes(frame)
    if len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    return frame + crc32(frame).to_bytes(4, "little")


def tcp_frame(flow, sequence, ack, window, flags, payload):
    ip_length = 40 + len(payload)
    ip_header = struct.pack(">BBHHHBBH4s4s", 0x45, flow.tos, ip_length, 0, 0x4000, 64, 6, 0,
                            flow.src_ip, flow.dst_ip)
    ip_header = ip_header[:10] + internet_checksum(ip_header).to_bytes(2, "big") + ip_header[12:]

    tcp_header = struct.pack(">HHIIBBHHH", flow.src_port, flow.dst_port, sequence & 0xFFFFFFFF,
                             ack & 0xFFFFFFFF, 5 << 4, flags, window & 0xFFFF, 0, 0)
    pseudo = flow.src_ip + flow.dst_ip + struct.pack(">BBH", 0, 6, 20 + len(payload))
    partial = ones_complement_sum(pseudo)
    partial = ones_complement_sum(tcp_header, partial)
    tcp_sum = internet_checksum(payload, partial)
    tcp_header = tcp_header[:16] + tcp_sum.to_bytes(2, "big") + tcp_header[18:]

    # a tag sits between the source MAC and the EtherType, and the 60-byte pad still applies
    ethernet = flow.dst_mac + flow.src_mac
    if flow.tci is not None:
        ethernet += struct.pack(">HH", TPID, flow.tci)
    ethernet += struct.pack(">H", IPV4)
    return with_fcs(ethernet + ip_header + tcp_header + bytes(payload))
