#!/usr/bin/env python3
"""Frames, table writes and expected descriptors for the classifier testbench."""
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import expected  # noqa: E402
from expected import CLEAR, DROP, SEAL, TCP, UDP  # noqa: E402

SEALED_PORT = 4791
MODE_STALLS, MODE_BACK_TO_BACK, MODE_BACKPRESSURE, MODE_RESET, MODE_PAIRS = 0, 1, 2, 3, 4


def action(kind, group=0):
    return kind << 10 | group


def checksum(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return 0xFFFF - total


class Flow:
    def __init__(self, source, destination, protocol, source_port, destination_port):
        self.source = source
        self.destination = destination
        self.protocol = protocol
        self.source_port = source_port
        self.destination_port = destination_port


def build(rand, flow, vlan=False, ethertype=0x0800, inner_tag=False, version=4, ihl=5, total=None,
          flags=0, offset=0, payload=None, payload_length=8, udp_length=None, udp_checksum=None,
          checksum_good=True, security=None, pad_to=60, cut=None):
    """An Ethernet frame without FCS around one IPv4 datagram."""
    frame = bytes([0x02, 0, 0, 0, 0, 1, 0x02, 0, 0, 0, 0, 2])
    if vlan:
        frame += (0x8100).to_bytes(2, "big") + rand.getrandbits(12).to_bytes(2, "big")
    if inner_tag:
        frame += (0x8100).to_bytes(2, "big") + (5).to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")

    if payload is None:
        payload = bytes(rand.getrandbits(8) for _ in range(payload_length))
    if flow.protocol == UDP:
        body = (security or b"") + payload
        length = 8 + len(body) if udp_length is None else udp_length
        l4 = (flow.source_port.to_bytes(2, "big") + flow.destination_port.to_bytes(2, "big") +
              length.to_bytes(2, "big") +
              (rand.getrandbits(16) if udp_checksum is None else udp_checksum).to_bytes(2, "big") + body)
    elif flow.protocol == TCP:
        l4 = (flow.source_port.to_bytes(2, "big") + flow.destination_port.to_bytes(2, "big") +
              bytes(rand.getrandbits(8) for _ in range(8)) + bytes([0x50, 0x18]) +
              bytes(rand.getrandbits(8) for _ in range(6)) + payload)
    else:
        l4 = payload

    options = bytes(rand.getrandbits(8) for _ in range(4 * max(ihl - 5, 0)))
    datagram_length = 4 * ihl + len(l4) if total is None else total
    header = bytearray(bytes([version << 4 | ihl, 0]) + datagram_length.to_bytes(2, "big") +
                       rand.getrandbits(16).to_bytes(2, "big") +
                       (flags | offset).to_bytes(2, "big") + bytes([64, flow.protocol, 0, 0]) +
                       flow.source.to_bytes(4, "big") + flow.destination.to_bytes(4, "big") + options)
    value = checksum(bytes(header))
    if not checksum_good:
        value ^= 1 << rand.randrange(16)
    header[10:12] = value.to_bytes(2, "big")
    frame += bytes(header) + l4
    if len(frame) < pad_to:
        frame += bytes(pad_to - len(frame))
    if cut is not None:
        frame = frame[:cut]
    return frame


def security_header(rand, version=1, slot=0, group=0, replay=0, port=0, zero=0, slot_bits=0):
    return (bytes([version, slot << 7 | slot_bits]) + group.to_bytes(2, "big") + replay.to_bytes(2, "big") +
            port.to_bytes(2, "big") + zero.to_bytes(4, "big") +
            rand.getrandbits(48).to_bytes(6, "big") + rand.getrandbits(48).to_bytes(6, "big"))


class Side:
    def __init__(self, open_side, seed):
        self.open_side = open_side
        self.rand = random.Random(seed)
        self.table = {}
        self.lines = []
        self.config = expected.Config(open_side, SEALED_PORT)
        self.frame_count = 0

    def phase(self, name, mode, mask=0x1F, defaults=(0, 0, 0, 0)):
        self.config = expected.Config(self.open_side, SEALED_PORT, mask, defaults)
        self.lines.append("phase %s %d" % (name, mode))
        self.lines.append("config %04x %02x %s" % (SEALED_PORT, mask, " ".join("%03x" % d for d in defaults)))

    def write(self, row, key, valid, kind, group):
        self.table[row] = {"valid": valid, "key": key, "action": kind, "group": group}
        entry = valid << 12 | kind << 10 | group
        self.lines.append("write %03x %s %04x" % (row, key[::-1].hex(), entry))

    def read_back(self):
        for row, e in sorted(self.table.items()):
            entry = e["valid"] << 12 | e["action"] << 10 | e["group"]
            self.lines.append("read %03x %s %04x" % (row, e["key"][::-1].hex(), entry))

    def key_of(self, flow, destination_port=None):
        ports = flow.protocol in (UDP, TCP)
        return expected.lookup_key(flow.source, flow.destination, flow.protocol,
                                   flow.source_port if ports else 0,
                                   (flow.destination_port if destination_port is None else destination_port)
                                   if ports else 0, self.config.mask)

    def install(self, key, kind, group, second=False):
        """Puts a key in its first row, or in its second with another valid key in the first."""
        first, other = expected.rows(key)
        if second:
            decoy = bytes(self.rand.getrandbits(8) for _ in range(13))
            self.write(first, decoy, 1, CLEAR, 0)
            self.write(other, key, 1, kind, group)
        else:
            self.write(first, key, 1, kind, group)

    def frame(self, name, data, error=False):
        value, care, _ = expected.describe(data, self.config, self.table, error)
        self.lines.append("frame %d %d %s %s %s" % (len(data), int(error), "%045x" % value, "%045x" % care, name))
        padded = data + bytes(-len(data) % 8)
        for offset in range(0, len(padded), 8):
            self.lines.append("beat %s" % padded[offset:offset + 8][::-1].hex())
        self.frame_count += 1

    def run(self):
        self.lines.append("run")


def random_flow(rand, protocol=UDP, destination_port=None):
    return Flow(rand.getrandbits(32), rand.getrandbits(32), protocol, rand.randrange(1024, 65536),
                rand.randrange(1, 65536) if destination_port is None else destination_port)


def directed(side):
    rand = side.rand
    open_side = side.open_side
    side.phase("directed", MODE_STALLS, defaults=(action(DROP), action(DROP), action(DROP), action(DROP)))

    sealed_flow = random_flow(rand, UDP, SEALED_PORT)
    clear_flow = random_flow(rand)
    seal_flow = random_flow(rand)
    second_flow = random_flow(rand)
    tcp_flow = random_flow(rand, TCP)
    tcp_seal_flow = random_flow(rand, TCP)
    icmp_flow = Flow(rand.getrandbits(32), rand.getrandbits(32), 1, 0, 0)
    original_port = 7000
    side.install(side.key_of(clear_flow), CLEAR, 0)
    side.install(side.key_of(seal_flow), SEAL, 77)
    side.install(side.key_of(second_flow), SEAL, 513, second=True)
    side.install(side.key_of(tcp_flow), CLEAR, 0)
    side.install(side.key_of(tcp_seal_flow), SEAL, 5)
    side.install(side.key_of(icmp_flow), CLEAR, 0)
    side.install(side.key_of(sealed_flow, original_port), SEAL, 300)
    both_flow = random_flow(rand)
    key = side.key_of(both_flow)
    first, second = expected.rows(key)
    side.write(first, key, 1, SEAL, 11)
    side.write(second, key, 1, CLEAR, 0)
    dead_flow = random_flow(rand)
    side.write(expected.rows(side.key_of(dead_flow))[0], side.key_of(dead_flow), 0, SEAL, 9)
    drop_flow = random_flow(rand)
    side.install(side.key_of(drop_flow), DROP, 0)
    side.read_back()

    f = side.frame
    f("udp_clear_hit", build(rand, clear_flow))
    f("udp_seal_hit", build(rand, seal_flow, payload_length=100))
    f("udp_second_row", build(rand, second_flow))
    f("udp_both_rows_first_wins", build(rand, both_flow))
    f("udp_invalid_row_misses", build(rand, dead_flow))
    f("udp_rule_drop", build(rand, drop_flow))
    f("udp_miss", build(rand, random_flow(rand)))
    f("udp_vlan_seal_hit", build(rand, seal_flow, vlan=True))
    f("udp_vlan_second_row", build(rand, second_flow, vlan=True, payload_length=30))
    for ihl in range(5, 16):
        f("udp_ihl_%d" % ihl, build(rand, seal_flow, ihl=ihl, payload_length=rand.randrange(0, 40)))
        f("udp_vlan_ihl_%d" % ihl, build(rand, clear_flow, vlan=True, ihl=ihl))
    f("udp_empty_payload", build(rand, seal_flow, payload_length=0))
    f("udp_padding_2_bytes", build(rand, seal_flow, payload_length=2, pad_to=60))
    f("udp_padding_long", build(rand, seal_flow, payload_length=5, pad_to=200))
    f("tcp_clear_hit", build(rand, tcp_flow, payload_length=20))
    f("tcp_seal_hit_not_udp", build(rand, tcp_seal_flow, payload_length=20))
    f("tcp_vlan_options", build(rand, tcp_flow, vlan=True, ihl=9))
    f("icmp_zero_ports_hit", build(rand, icmp_flow, payload_length=30))
    f("other_protocol_miss", build(rand, Flow(1, 2, 47, 0, 0), payload_length=30))

    # fragments
    f("fragment_more", build(rand, seal_flow, flags=0x2000))
    f("fragment_offset", build(rand, seal_flow, offset=185))
    f("fragment_both", build(rand, seal_flow, flags=0x2000, offset=1))
    f("fragment_offset_max", build(rand, tcp_flow, offset=0x1FFF))
    f("fragment_short_l4", build(rand, seal_flow, flags=0x2000, total=24, pad_to=60))
    f("dont_fragment_flag", build(rand, seal_flow, flags=0x4000))
    f("fragment_vlan_options", build(rand, seal_flow, vlan=True, ihl=7, offset=3))

    # not IPv4
    f("arp", build(rand, clear_flow, ethertype=0x0806))
    f("ipv6", build(rand, clear_flow, ethertype=0x86DD, payload_length=60))
    f("double_tag", build(rand, clear_flow, vlan=True, inner_tag=True))
    f("vlan_arp", build(rand, clear_flow, vlan=True, ethertype=0x0806))
    f("ethertype_0801", build(rand, clear_flow, ethertype=0x0801))

    # malformed
    for length in (1, 7, 8, 12, 13):
        f("runt_%d" % length, build(rand, clear_flow, cut=length))
    for length in (14, 15, 16, 17):
        f("runt_vlan_%d" % length, build(rand, clear_flow, vlan=True, cut=length))
    f("runt_ethertype_only", build(rand, clear_flow, cut=14))
    for length in (20, 33):
        f("runt_ip_%d" % length, build(rand, clear_flow, pad_to=0, cut=length))
    f("runt_options_cut", build(rand, clear_flow, ihl=12, pad_to=0, cut=14 + 40))
    f("runt_ports_cut", build(rand, clear_flow, pad_to=0, total=28, cut=14 + 24))
    f("version_6", build(rand, clear_flow, version=6))
    f("ihl_4", build(rand, clear_flow, ihl=4))
    f("ihl_0", build(rand, clear_flow, ihl=0))
    f("total_below_header", build(rand, clear_flow, ihl=6, total=20))
    f("total_below_l4", build(rand, clear_flow, total=27))
    f("total_exactly_l4", build(rand, clear_flow, payload_length=0, total=28))
    f("tcp_total_below_l4", build(rand, tcp_flow, total=25))
    f("total_beyond_frame", build(rand, clear_flow, payload_length=50, total=20 + 8 + 51, pad_to=0))
    f("total_into_padding", build(rand, clear_flow, payload_length=10, total=20 + 8 + 11, udp_length=19, pad_to=60))
    f("total_fills_frame", build(rand, clear_flow, payload_length=50, total=20 + 8 + 50, pad_to=0))
    f("udp_length_long", build(rand, clear_flow, payload_length=30, udp_length=39))
    f("udp_length_short", build(rand, clear_flow, payload_length=30, udp_length=37))
    f("udp_length_padded_frame", build(rand, clear_flow, payload_length=10, udp_length=18, pad_to=80))
    f("tcp_no_udp_length_check", build(rand, tcp_flow, payload_length=12))
    f("malformed_vlan_version", build(rand, clear_flow, vlan=True, version=5))

    # checksums: dropped on the open side only
    f("checksum_bad_hit", build(rand, clear_flow, checksum_good=False))
    f("checksum_bad_fragment", build(rand, seal_flow, offset=8, checksum_good=False))
    f("checksum_bad_options", build(rand, seal_flow, ihl=15, checksum_good=False))
    f("checksum_bad_malformed", build(rand, clear_flow, udp_length=9, checksum_good=False))
    f("checksum_bad_nonip", build(rand, clear_flow, ethertype=0x0806, checksum_good=False))

    # frames to the sealed-transport port
    good = dict(version=1, slot=1, group=300, replay=4000, port=original_port)
    f("sealed_restored_hit", build(rand, sealed_flow, security=security_header(rand, **good),
                                   payload_length=40, udp_checksum=0))
    f("sealed_slot_0", build(rand, sealed_flow, security=security_header(rand, **dict(good, slot=0)),
                             payload_length=16, udp_checksum=0))
    f("sealed_vlan_options", build(rand, sealed_flow, vlan=True, ihl=8,
                                   security=security_header(rand, **good), payload_length=16, udp_checksum=0))
    f("sealed_restored_miss", build(rand, sealed_flow, security=security_header(rand, **dict(good, port=7001)),
                                    payload_length=16, udp_checksum=0))
    f("sealed_empty_payload", build(rand, sealed_flow, security=security_header(rand, **good),
                                    payload_length=16, udp_checksum=0))
    f("sealed_bad_version", build(rand, sealed_flow, security=security_header(rand, **dict(good, version=2)),
                                  payload_length=16, udp_checksum=0))
    f("sealed_slot_bits", build(rand, sealed_flow, security=security_header(rand, **good, slot_bits=0x40),
                                payload_length=16, udp_checksum=0))
    f("sealed_group_high", build(rand, sealed_flow, security=security_header(rand, **dict(good, group=1024 | 300)),
                                 payload_length=16, udp_checksum=0))
    f("sealed_replay_high", build(rand, sealed_flow,
                                  security=security_header(rand, **dict(good, replay=0x1000 | 4000)),
                                  payload_length=16, udp_checksum=0))
    f("sealed_zero_field", build(rand, sealed_flow, security=security_header(rand, **dict(good, zero=1 << 17)),
                                 payload_length=16, udp_checksum=0))
    f("sealed_udp_checksum", build(rand, sealed_flow, security=security_header(rand, **good),
                                   payload_length=16, udp_checksum=0x1234))
    f("sealed_short_udp", build(rand, sealed_flow, security=security_header(rand, **good),
                                payload_length=15, udp_checksum=0))
    f("sealed_header_only", build(rand, sealed_flow, payload=b"", security=security_header(rand, **good)[:20],
                                  udp_checksum=0))
    f("sealed_fragment", build(rand, sealed_flow, flags=0x2000, security=security_header(rand, **good),
                               payload_length=16, udp_checksum=0))
    f("sealed_checksum_bad", build(rand, sealed_flow, security=security_header(rand, **good),
                                   payload_length=16, udp_checksum=0, checksum_good=False))
    f("sealed_port_tcp", build(rand, Flow(sealed_flow.source, sealed_flow.destination, TCP,
                                          sealed_flow.source_port, SEALED_PORT), payload_length=40))
    f("sealed_port_as_source", build(rand, Flow(sealed_flow.source, sealed_flow.destination, UDP, SEALED_PORT,
                                                original_port), payload_length=40))

    side.kept_flows = [clear_flow, seal_flow, second_flow, tcp_seal_flow, both_flow, drop_flow]

    # frames that end in error still take their place in the result order
    f("error_frame", build(rand, seal_flow), error=True)
    f("after_error_frame", build(rand, seal_flow))
    side.run()

    # default actions other than drop
    group = rand.randrange(1024)
    defaults = (action(CLEAR), action(SEAL, 12), action(SEAL, 13), action(SEAL, group))
    side.phase("defaults", MODE_STALLS, defaults=defaults)
    f("default_nonip_clear", build(rand, clear_flow, ethertype=0x0806))
    f("default_nonip_clear_runt", build(rand, clear_flow, ethertype=0x86DD, cut=20))
    f("default_malformed_seal", build(rand, clear_flow, udp_length=12))
    f("default_malformed_runt_seal", build(rand, clear_flow, cut=10))
    f("default_fragment_seal", build(rand, seal_flow, offset=2))
    f("default_miss_seal_udp", build(rand, random_flow(rand)))
    f("default_miss_seal_tcp", build(rand, random_flow(rand, TCP)))
    f("default_miss_seal_icmp", build(rand, Flow(5, 6, 1, 0, 0)))
    f("default_malformed_checksum", build(rand, clear_flow, ihl=4, checksum_good=False))
    f("default_fragment_checksum", build(rand, seal_flow, offset=2, checksum_good=False))
    f("default_sealed_miss", build(rand, sealed_flow, security=security_header(rand, **dict(good, port=9)),
                                   payload_length=16, udp_checksum=0))
    f("default_hit_still_wins", build(rand, clear_flow))
    side.run()
    side.phase("defaults_clear", MODE_STALLS, defaults=(action(DROP), action(CLEAR), action(CLEAR), action(CLEAR)))
    f("malformed_clear_checksum_bad", build(rand, clear_flow, udp_length=12, checksum_good=False))
    f("malformed_clear_checksum_good", build(rand, clear_flow, udp_length=12))
    f("fragment_clear", build(rand, seal_flow, offset=2))
    f("miss_clear", build(rand, random_flow(rand)))
    f("miss_clear_checksum_bad", build(rand, random_flow(rand), checksum_good=False))
    side.run()

    # field masks: the key keeps only the selected fields
    for mask in (0x03, 0x10, 0x00):
        side.phase("mask_%02x" % mask, MODE_STALLS, mask=mask, defaults=(0, 0, 0, action(CLEAR)))
        flow = random_flow(rand)
        side.install(side.key_of(flow), SEAL, 100 + mask)
        tcp = Flow(flow.source, flow.destination, TCP, flow.source_port, flow.destination_port)
        sealed = Flow(flow.source, flow.destination, UDP, flow.source_port, SEALED_PORT)
        f("mask_same_flow", build(rand, flow))
        f("mask_other_ports", build(rand, Flow(flow.source, flow.destination, UDP, 1, flow.destination_port)))
        f("mask_other_destination_port", build(rand, Flow(flow.source, flow.destination, UDP, flow.source_port, 2)))
        f("mask_other_source", build(rand, Flow(flow.source ^ 1, flow.destination, UDP, flow.source_port,
                                                flow.destination_port)))
        f("mask_other_destination", build(rand, Flow(flow.source, flow.destination ^ 0x100, UDP,
                                                     flow.source_port, flow.destination_port)))
        f("mask_tcp", build(rand, tcp))
        f("mask_sealed", build(rand, sealed, security=security_header(rand, **dict(good, port=flow.destination_port)),
                               payload_length=16, udp_checksum=0))
        side.run()


def random_frames(side, count, mode, length=None):
    """Random mix of the shapes above over a small set of flows, some of them in the table."""
    rand = side.rand
    flows = [random_flow(rand, rand.choice([UDP, UDP, UDP, TCP])) for _ in range(12)]
    flows.append(random_flow(rand, UDP, SEALED_PORT))
    for flow in flows[:8]:
        side.install(side.key_of(flow, 7100 if flow.destination_port == SEALED_PORT else None),
                     rand.choice([CLEAR, SEAL, SEAL, DROP]), rand.randrange(1024), second=rand.random() < 0.3)
    sealed = side.key_of(flows[-1], 7100)
    side.install(sealed, SEAL, 42)
    for i in range(count):
        flow = rand.choice(flows)
        options = dict(vlan=rand.random() < 0.3, ihl=rand.choice([5, 5, 5, rand.randrange(5, 16)]))
        if flow.destination_port == SEALED_PORT and rand.random() < 0.8:
            options["security"] = security_header(rand, version=1, slot=rand.randrange(2), group=42,
                                                  replay=rand.randrange(4096),
                                                  port=7100 if rand.random() < 0.7 else 7101)
            options["udp_checksum"] = 0
        roll = rand.random()
        if roll < 0.05:
            options["flags"] = 0x2000
        elif roll < 0.08:
            options["ethertype"] = 0x86DD
        elif roll < 0.11:
            options["checksum_good"] = False
        elif roll < 0.13:
            options["udp_length"] = rand.randrange(0, 100)
        header = (18 if options["vlan"] else 14) + 4 * options["ihl"] + (20 if flow.protocol == TCP else 8) + \
            len(options.get("security", b""))
        if length is not None:
            options["payload_length"] = length - header
            options["pad_to"] = 0
        else:
            options["payload_length"] = rand.choice([0, 1, 7, rand.randrange(0, 300)])
        side.frame("random_%d" % i, build(rand, flow, **options))
    side.run()


def early_short(rand, kind, length):
    """A short frame whose parse ends early: ARP or IPv6 (kind 0), the same behind an 802.1Q tag (1), or
    IPv4 of version 6 with IHL 15 (2). Where an IPv4 header would start, kinds 0 and 1 carry 0x45 to 0x4F,
    which the checksum logic reads as an IHL."""
    frame = bytearray(rand.getrandbits(8) for _ in range(length))
    frame[0:12] = bytes([2, 3, 4, 5, 6, 7, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17])
    l3 = 18 if kind == 1 else 14
    if kind == 1:
        frame[12:16] = bytes([0x81, 0x00, 0x00, 0x64])
    if kind == 2:
        frame[l3 - 2:l3 + 1] = bytes([0x08, 0x00, 0x6F])
    else:
        frame[l3 - 2:l3] = rand.choice([0x0806, 0x86DD]).to_bytes(2, "big")
        frame[l3] = rand.randrange(0x45, 0x50)
    return bytes(frame)


# a fixed 39-byte ARP frame, whose byte 14 (0x45) the checksum logic reads as IHL 5
FIRST_SHORT = bytes([2, 3, 4, 5, 6, 7, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x08, 0x06]) + bytes.fromhex(
    "45 4b 00 19 97 26 00 00 ee 01 99 42 cb 0f d9 8c ea 64 0d 2f 2c ce 10 08 0d")


def short_then_ipv4(side, count):
    """Pairs of a short frame and a good IPv4/UDP frame that misses, every tenth second frame a fragment."""
    rand = side.rand
    side.phase("short_then_ipv4", MODE_PAIRS, defaults=(action(DROP), action(DROP), action(SEAL, 3), action(CLEAR)))
    plain = (36, 37, 38, 39, 44, 45, 46, 47)
    tagged = (38, 39, 43, 44, 45, 46, 47)
    version_6 = (60, 68, 76)
    for pair in range(count):
        kind = pair % 3
        if pair == 0:
            short = FIRST_SHORT
        else:
            short = early_short(rand, kind, rand.choice((plain, tagged, version_6)[kind]))
        flow = random_flow(rand, UDP, rand.randrange(1, SEALED_PORT))
        fragment = pair % 10 == 9
        good = build(rand, flow, payload_length=rand.randrange(20, 80), flags=0x2000 if fragment else 0, pad_to=0)
        side.frame("pair_%d_short_%d" % (pair, len(short)), short)
        side.frame("pair_%d_%s_%d" % (pair, "fragment" if fragment else "udp", len(good)), good)
    side.run()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--open-side", type=int, choices=[0, 1], required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    side = Side(bool(args.open_side), args.seed * 2 + args.open_side)
    directed(side)
    side.phase("random_stalls", MODE_STALLS, defaults=(0, action(CLEAR), action(SEAL, 3), action(SEAL, 4)))
    random_frames(side, 300, MODE_STALLS)
    side.phase("back_to_back_256", MODE_BACK_TO_BACK, defaults=(0, 0, action(CLEAR), action(SEAL, 8)))
    random_frames(side, 80, MODE_BACK_TO_BACK, length=256)
    side.phase("result_backpressure", MODE_BACKPRESSURE, defaults=(0, 0, 0, action(CLEAR)))
    random_frames(side, 60, MODE_BACKPRESSURE)

    # a reset half way through a stream, then the rows written before it must still hit
    side.phase("reset_mid_traffic", MODE_RESET, defaults=(0, 0, 0, action(CLEAR)))
    random_frames(side, 40, MODE_RESET)
    side.phase("after_reset", MODE_STALLS, defaults=(0, 0, 0, 0))
    for i, flow in enumerate(side.kept_flows):
        side.frame("kept_row_%d" % i, build(side.rand, flow, payload_length=20 + i))
    side.run()
    short_then_ipv4(side, 60)
    side.lines.append("end")

    temporary = args.output + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(side.lines) + "\n")
    os.replace(temporary, args.output)
    print("make_cases.py: %d frames in %s" % (side.frame_count, args.output))


if __name__ == "__main__":
    main()
