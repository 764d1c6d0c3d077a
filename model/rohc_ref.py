"""Reference model of the aswan_rohcd decompressor and a matching compressor.

The decompressor follows the packet formats, decoding rules, states, feedback
and header rebuild of the microarchitecture note. The compressor produces
packet streams for it: it keeps the true uncompressed header of each flow and,
for every packet, picks among the formats that the decompressor would decode
back to that header.
"""

import dataclasses
import random

# PACKET TYPES (aswan_pkg)
PT_UO0 = 0
PT_UO1 = 1
PT_UOR2 = 2
PT_IR = 3
PT_IRDYN = 4
PT_BAD = 7

# DECOMPRESSOR STATES
ST_NC = 0
ST_SC = 1
ST_FC = 2

# FEEDBACK
FB_ACK = 0
FB_NACK = 1
FB_STATIC_NACK = 2
FB_MODE_U = 1
FB_MODE_O = 2

# EVENTS (EV_* numbers of aswan_pkg)
EV_IN_PACKET = 0
EV_IN_BAD_TYPE = 1
EV_IN_LENGTH_ERROR = 2
EV_HIT = 3
EV_MISS = 4
EV_FILL = 5
EV_WRITE_BACK = 6
EV_AXI_ERROR = 7
EV_DECODED = 8
EV_CRC_FAIL = 9
EV_DROPPED = 10
EV_OUT_PACKET = 11
EV_FEEDBACK = 12
EV_FEEDBACK_LOST = 13

CTX_IDS = 1 << 14
MAX_LENGTH = (1 << 11) - 1


# CRC
def crc_bits(data, width, xor_value):
    crc = (1 << width) - 1
    for octet in data:
        for bit in range(8):
            feedback = (crc ^ (octet >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= xor_value
    return crc


def crc3(data):
    return crc_bits(data, 3, 0x6)


def crc7(data):
    return crc_bits(data, 7, 0x79)


def crc8(data):
    return crc_bits(data, 8, 0xE0)


# CRC-STATIC and CRC-DYNAMIC octets, numbered within each header
IPV4_STATIC = (0, 1, 6, 7, 8, 9, 12, 13, 14, 15, 16, 17, 18, 19)
IPV4_DYNAMIC = (2, 3, 4, 5, 10, 11)
UDP_STATIC = (0, 1, 2, 3)
UDP_DYNAMIC = (4, 5, 6, 7)
RTP_STATIC = (0, 8, 9, 10, 11)
RTP_DYNAMIC = (1, 2, 3, 4, 5, 6, 7)


def uo_crc_input(header):
    """The uncompressed header in the order that the CRC-3 and CRC-7 of UO packets take it."""
    ip = header[0:20]
    udp = header[20:28]
    rtp = header[28:40]
    static = [ip[index] for index in IPV4_STATIC] + [udp[index] for index in UDP_STATIC]
    dynamic = [ip[index] for index in IPV4_DYNAMIC] + [udp[index] for index in UDP_DYNAMIC]
    if rtp:
        static += [rtp[index] for index in RTP_STATIC]
        dynamic += [rtp[index] for index in RTP_DYNAMIC]
    return bytes(static + dynamic)


def uo_crc3(header):
    return crc3(uo_crc_input(header))


def uo_crc7(header):
    return crc7(uo_crc_input(header))


# W-LSB
def wlsb_decode(reference, received, k, shift, width):
    if k == 0:
        return reference
    low = (reference - shift) % (1 << width)
    value = low + ((received - low) % (1 << k))
    return value % (1 << width)


def wlsb_fits(reference, value, k, shift, width):
    return wlsb_decode(reference, value % (1 << k) if k else 0, k, shift, width) == value


def ts_shift(k):
    return (1 << (k - 2)) - 1 if k >= 2 else 0


def sn_shift(rtp, k):
    if not rtp:
        return -1
    return 1 if k <= 4 else (1 << (k - 5)) - 1


# CONTEXT LINE (context_t, most significant field first)
CONTEXT_FIELDS = [
    ("reserved", 30), ("state", 2), ("rtp", 1), ("omode", 1),
    ("ip_src", 32), ("ip_dst", 32), ("ip_tos", 8), ("ip_ttl", 8),
    ("ip_id", 16), ("ip_df", 1), ("ip_rnd", 1), ("ip_nbo", 1),
    ("udp_src", 16), ("udp_dst", 16), ("udp_csum_on", 1),
    ("rtp_ssrc", 32), ("rtp_pad", 1), ("rtp_ext", 1), ("rtp_marker", 1),
    ("rtp_pt", 7), ("sn", 16), ("ts", 32),
]

# Fields that profile 0x0002 never reads. An IR of that profile writes zero
# into them, but the line leaves them undefined, so the final check masks them.
RTP_ONLY_FIELDS = ("rtp_ssrc", "rtp_pad", "rtp_ext", "rtp_marker", "rtp_pt", "ts")


@dataclasses.dataclass
class Context:
    reserved: int = 0
    state: int = ST_NC
    rtp: int = 0
    omode: int = 0
    ip_src: int = 0
    ip_dst: int = 0
    ip_tos: int = 0
    ip_ttl: int = 0
    ip_id: int = 0
    ip_df: int = 0
    ip_rnd: int = 0
    ip_nbo: int = 0
    udp_src: int = 0
    udp_dst: int = 0
    udp_csum_on: int = 0
    rtp_ssrc: int = 0
    rtp_pad: int = 0
    rtp_ext: int = 0
    rtp_marker: int = 0
    rtp_pt: int = 0
    sn: int = 0
    ts: int = 0

    def copy(self):
        return dataclasses.replace(self)

    def pack(self):
        value = 0
        for name, width in CONTEXT_FIELDS:
            value = (value << width) | (getattr(self, name) & ((1 << width) - 1))
        return value

    @classmethod
    def unpack(cls, value):
        fields = {}
        position = 256
        for name, width in CONTEXT_FIELDS:
            position -= width
            fields[name] = (value >> position) & ((1 << width) - 1)
        return cls(**fields)

    def words(self):
        value = self.pack()
        return [(value >> (64 * k)) & ((1 << 64) - 1) for k in range(4)]

    def compare_mask(self):
        """Bits of the line that a final DRAM check compares."""
        mask = (1 << 256) - 1
        if not self.rtp:
            position = 256
            for name, width in CONTEXT_FIELDS:
                position -= width
                if name in RTP_ONLY_FIELDS:
                    mask &= ~(((1 << width) - 1) << position)
        return [(mask >> (64 * k)) & ((1 << 64) - 1) for k in range(4)]


# HEADER REBUILD
def ipv4_checksum(header):
    total = 0
    for index in range(0, 20, 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def build_header(ctx, sn, ts, ip_id, marker, udp_checksum, payload_length):
    rtp_length = 12 if ctx.rtp else 0
    udp_length = 8 + rtp_length + payload_length
    total_length = 20 + udp_length
    ip = bytearray(20)
    ip[0] = 0x45
    ip[1] = ctx.ip_tos
    ip[2:4] = (total_length & 0xFFFF).to_bytes(2, "big")
    ip[4:6] = ip_id.to_bytes(2, "big")
    ip[6] = 0x40 if ctx.ip_df else 0x00
    ip[7] = 0
    ip[8] = ctx.ip_ttl
    ip[9] = 17
    ip[12:16] = ctx.ip_src.to_bytes(4, "big")
    ip[16:20] = ctx.ip_dst.to_bytes(4, "big")
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    udp = bytearray(8)
    udp[0:2] = ctx.udp_src.to_bytes(2, "big")
    udp[2:4] = ctx.udp_dst.to_bytes(2, "big")
    udp[4:6] = (udp_length & 0xFFFF).to_bytes(2, "big")
    udp[6:8] = (udp_checksum if ctx.udp_csum_on else 0).to_bytes(2, "big")
    header = bytes(ip) + bytes(udp)
    if ctx.rtp:
        rtp = bytearray(12)
        rtp[0] = 0x80 | (ctx.rtp_pad << 5)
        rtp[1] = (marker << 7) | ctx.rtp_pt
        rtp[2:4] = sn.to_bytes(2, "big")
        rtp[4:8] = ts.to_bytes(4, "big")
        rtp[8:12] = ctx.rtp_ssrc.to_bytes(4, "big")
        header += bytes(rtp)
    return header


# DECOMPRESSOR
@dataclasses.dataclass
class Result:
    ptype: int
    output: bytes = None           # rebuilt header and payload, None for no output
    header_length: int = 0         # rebuilt header octets in output
    comp_length: int = 0           # compressed header octets
    feedback: int = None           # 32-bit record, None for none
    events: int = 0
    crc_failed: bool = False
    dropped: bool = False


def classify(first):
    if first in (0xFC, 0xFD):
        return PT_IR
    if first == 0xF8:
        return PT_IRDYN
    if first < 0x80:
        return PT_UO0
    if first < 0xC0:
        return PT_UO1
    if first < 0xE0:
        return PT_UOR2
    return PT_BAD


def feedback_record(acktype, sn, ctx_id):
    return (acktype << 30) | (FB_MODE_O << 28) | ((sn & 0xFFF) << 16) | (ctx_id & 0x3FFF)


def ir_lengths(profile, dynamic):
    static = 10 + 4 + (4 if profile == 1 else 0)
    dyn = 6 + (2 + 9 if profile == 1 else 4)
    return 3 + static + (dyn if dynamic else 0), 3 + dyn


class Decompressor:
    """Decodes one packet against a context; `ctx` is updated in place."""

    def __init__(self, cfg_omode=0):
        self.cfg_omode = cfg_omode

    def decode(self, ctx, ctx_id, data, declared_length, actual_length=None):
        if actual_length is None:
            actual_length = declared_length
        ptype = classify(data[0])
        result = Result(ptype=ptype)
        result.events |= 1 << EV_IN_PACKET
        if actual_length != declared_length:
            result.events |= 1 << EV_IN_LENGTH_ERROR
        if ptype == PT_BAD:
            # Dropped by the ingress: it never reaches the decoder, so no decoder event.
            result.events |= 1 << EV_IN_BAD_TYPE
            result.dropped = True
            return result
        # A packet that ends before its declared length is padded with zero octets.
        if len(data) < declared_length:
            data = bytes(data) + bytes(declared_length - len(data))
        if ptype in (PT_IR, PT_IRDYN):
            self._decode_ir(ctx, ctx_id, data, declared_length, result)
        else:
            self._decode_uo(ctx, ctx_id, data, declared_length, result)
        if result.output is not None:
            result.events |= 1 << EV_OUT_PACKET
        if result.feedback is not None:
            result.events |= 1 << EV_FEEDBACK
        if result.crc_failed:
            result.events |= 1 << EV_CRC_FAIL
        if result.dropped:
            result.events |= 1 << EV_DROPPED
        if result.output is not None:
            result.events |= 1 << EV_DECODED
        return result

    def _drop(self, ctx, ctx_id, result):
        result.dropped = True
        if ctx.omode and ctx.state in (ST_NC, ST_SC):
            result.feedback = feedback_record(FB_STATIC_NACK, ctx.sn, ctx_id)

    def _decode_ir(self, ctx, ctx_id, data, declared_length, result):
        irdyn = result.ptype == PT_IRDYN
        dynamic = irdyn or data[0] == 0xFD
        if len(data) < 3:
            self._drop(ctx, ctx_id, result)
            return
        profile = data[1]
        if profile not in (1, 2):
            self._drop(ctx, ctx_id, result)
            return
        ir_length, irdyn_length = ir_lengths(profile, dynamic)
        length = irdyn_length if irdyn else ir_length
        result.comp_length = length
        if declared_length < length or len(data) < length:
            self._drop(ctx, ctx_id, result)
            return
        if irdyn and ctx.state == ST_NC:
            self._drop(ctx, ctx_id, result)
            return
        header = bytearray(data[:length])
        header[2] = 0
        if crc8(header) != data[2]:
            result.crc_failed = True
            if ctx.omode:
                result.feedback = feedback_record(FB_STATIC_NACK, ctx.sn, ctx_id)
            return
        position = 3
        new = ctx.copy()
        if not irdyn:
            if data[position] >> 4 != 4 or data[position + 1] != 17:
                self._drop(ctx, ctx_id, result)
                return
            new.ip_src = int.from_bytes(data[position + 2:position + 6], "big")
            new.ip_dst = int.from_bytes(data[position + 6:position + 10], "big")
            position += 10
            new.udp_src = int.from_bytes(data[position:position + 2], "big")
            new.udp_dst = int.from_bytes(data[position + 2:position + 4], "big")
            position += 4
            if profile == 1:
                new.rtp_ssrc = int.from_bytes(data[position:position + 4], "big")
                position += 4
            new.rtp = 1 if profile == 1 else 0
            if profile == 2:
                for name in RTP_ONLY_FIELDS:
                    setattr(new, name, 0)
            if dynamic:
                new.omode = self.cfg_omode
        elif (1 if profile == 1 else 0) != ctx.rtp:
            self._drop(ctx, ctx_id, result)
            return
        udp_checksum = 0
        if dynamic:
            flags = data[position + 4]
            if not flags & 0x20 or data[position + 5] != 0:
                self._drop(ctx, ctx_id, result)
                return
            new.ip_tos = data[position]
            new.ip_ttl = data[position + 1]
            new.ip_id = int.from_bytes(data[position + 2:position + 4], "big")
            new.ip_df = flags >> 7
            new.ip_rnd = (flags >> 6) & 1
            new.ip_nbo = (flags >> 5) & 1
            position += 6
            udp_checksum = int.from_bytes(data[position:position + 2], "big")
            new.udp_csum_on = 1 if udp_checksum else 0
            position += 2
            if profile == 2:
                new.sn = int.from_bytes(data[position:position + 2], "big")
                position += 2
            else:
                if data[position] not in (0x80, 0xA0) or data[position + 8] != 0:
                    self._drop(ctx, ctx_id, result)
                    return
                new.rtp_pad = (data[position] >> 5) & 1
                new.rtp_ext = 0
                new.rtp_marker = data[position + 1] >> 7
                new.rtp_pt = data[position + 1] & 0x7F
                new.sn = int.from_bytes(data[position + 2:position + 4], "big")
                new.ts = int.from_bytes(data[position + 4:position + 8], "big")
                position += 9
            new.state = ST_FC
        elif ctx.state == ST_NC:
            new.state = ST_SC
        payload = declared_length - length
        header_out = build_header(new, new.sn, new.ts, new.ip_id, new.rtp_marker,
                                  udp_checksum, payload)
        for field in dataclasses.fields(Context):
            setattr(ctx, field.name, getattr(new, field.name))
        result.output = header_out + bytes(data[length:declared_length])
        result.header_length = len(header_out)
        if ctx.omode:
            result.feedback = feedback_record(FB_ACK, ctx.sn, ctx_id)

    @staticmethod
    def parse_uo(ctx, data):
        """Returns the fields of a UO packet, or None when it is outside the subset."""
        first = data[0]
        ptype = classify(first)
        fields = {"k_sn": 0, "sn": 0, "k_ts": 0, "ts": 0, "k_ipid": 0, "ipid": 0, "m": 0}
        if len(data) < 1:
            return None
        if ptype == PT_UO0:
            fields.update(sn=(first >> 3) & 0xF, k_sn=4, crc=first & 7, base=1)
        elif ctx.rtp and ptype == PT_UO1:
            if len(data) < 2:
                return None
            second = data[1]
            fields.update(sn=(second >> 3) & 0xF, k_sn=4, crc=second & 7, base=2)
            if ctx.ip_rnd:
                fields.update(ts=first & 0x3F, k_ts=6, m=second >> 7)
            elif not first & 0x20:
                if second >> 7:
                    return None
                fields.update(ipid=first & 0x1F, k_ipid=5)
            else:
                fields.update(ts=first & 0x1F, k_ts=5, m=second >> 7)
        elif ctx.rtp and ptype == PT_UOR2:
            if len(data) < 3:
                return None
            second = data[1]
            third = data[2]
            if third >> 7:
                return None
            fields.update(sn=second & 0x3F, k_sn=6, m=(second >> 6) & 1, crc=third & 0x7F, base=3)
            if ctx.ip_rnd:
                fields.update(ts=((first & 0x1F) << 1) | (second >> 7), k_ts=6)
            elif second >> 7:
                fields.update(ts=first & 0x1F, k_ts=5)
            else:
                fields.update(ipid=first & 0x1F, k_ipid=5)
        elif ptype == PT_UO1:
            if ctx.ip_rnd or len(data) < 2:
                return None
            second = data[1]
            fields.update(ipid=first & 0x3F, k_ipid=6, sn=second >> 3, k_sn=5, crc=second & 7, base=2)
        else:
            if len(data) < 2:
                return None
            second = data[1]
            if second >> 7:
                return None
            fields.update(sn=first & 0x1F, k_sn=5, crc=second & 0x7F, base=2)
        fields["length"] = fields["base"] + (2 if ctx.ip_rnd else 0) + (2 if ctx.udp_csum_on else 0)
        return fields

    def _decode_uo(self, ctx, ctx_id, data, declared_length, result):
        if ctx.state == ST_NC:
            self._drop(ctx, ctx_id, result)
            return
        if ctx.state == ST_SC and result.ptype != PT_UOR2:
            self._drop(ctx, ctx_id, result)
            return
        fields = self.parse_uo(ctx, data)
        if fields is None:
            self._drop(ctx, ctx_id, result)
            return
        length = fields["length"]
        result.comp_length = length
        if declared_length < length or len(data) < length:
            self._drop(ctx, ctx_id, result)
            return
        position = fields["base"]
        sn = wlsb_decode(ctx.sn, fields["sn"], fields["k_sn"], sn_shift(ctx.rtp, fields["k_sn"]), 16)
        ts = ctx.ts
        if ctx.rtp:
            ts = wlsb_decode(ctx.ts, fields["ts"], fields["k_ts"], ts_shift(fields["k_ts"]), 32)
        if ctx.ip_rnd:
            ip_id = int.from_bytes(data[position:position + 2], "big")
            position += 2
        else:
            offset_reference = (ctx.ip_id - ctx.sn) % 0x10000
            offset = wlsb_decode(offset_reference, fields["ipid"], fields["k_ipid"], 0, 16)
            ip_id = (sn + offset) % 0x10000
        udp_checksum = 0
        if ctx.udp_csum_on:
            udp_checksum = int.from_bytes(data[position:position + 2], "big")
            position += 2
        marker = fields["m"] if ctx.rtp else ctx.rtp_marker
        payload = declared_length - length
        header = build_header(ctx, sn, ts, ip_id, marker, udp_checksum, payload)
        expected_crc = uo_crc7(header) if result.ptype == PT_UOR2 else uo_crc3(header)
        if expected_crc != fields["crc"]:
            result.crc_failed = True
            if ctx.state == ST_FC and ctx.omode:
                result.feedback = feedback_record(FB_NACK, ctx.sn, ctx_id)
            ctx.state = ST_SC
            return
        was_sc = ctx.state == ST_SC
        ctx.sn = sn
        ctx.ip_id = ip_id
        if ctx.rtp:
            ctx.ts = ts
            ctx.rtp_marker = marker
        if result.ptype == PT_UOR2:
            ctx.state = ST_FC
        result.output = header + bytes(data[length:declared_length])
        result.header_length = len(header)
        if ctx.omode and was_sc:
            result.feedback = feedback_record(FB_ACK, sn, ctx_id)


# COMPRESSOR
@dataclasses.dataclass
class FlowHeader:
    """The uncompressed header fields that a flow's next packet carries."""
    profile: int = 1
    ip_src: int = 0
    ip_dst: int = 0
    ip_tos: int = 0
    ip_ttl: int = 64
    ip_id: int = 0
    ip_df: int = 1
    ip_rnd: int = 0
    udp_src: int = 0
    udp_dst: int = 0
    udp_csum_on: int = 0
    udp_checksum: int = 0
    rtp_ssrc: int = 0
    rtp_pad: int = 0
    rtp_marker: int = 0
    rtp_pt: int = 0
    sn: int = 0
    ts: int = 0

    def copy(self):
        return dataclasses.replace(self)

    def as_context(self, state, omode, reserved=0):
        return Context(
            reserved=reserved, state=state, rtp=1 if self.profile == 1 else 0, omode=omode,
            ip_src=self.ip_src, ip_dst=self.ip_dst, ip_tos=self.ip_tos, ip_ttl=self.ip_ttl,
            ip_id=self.ip_id, ip_df=self.ip_df, ip_rnd=self.ip_rnd, ip_nbo=1,
            udp_src=self.udp_src, udp_dst=self.udp_dst, udp_csum_on=self.udp_csum_on,
            rtp_ssrc=self.rtp_ssrc if self.profile == 1 else 0,
            rtp_pad=self.rtp_pad if self.profile == 1 else 0,
            rtp_marker=self.rtp_marker if self.profile == 1 else 0,
            rtp_pt=self.rtp_pt if self.profile == 1 else 0,
            sn=self.sn, ts=self.ts if self.profile == 1 else 0)

    def header(self, payload_length):
        ctx = self.as_context(ST_FC, 0)
        return build_header(ctx, self.sn, self.ts, self.ip_id, self.rtp_marker,
                            self.udp_checksum, payload_length)


def random_flow(rng, profile=None, rnd=None, csum=None):
    flow = FlowHeader()
    flow.profile = profile if profile is not None else rng.choice((1, 2))
    flow.ip_src = rng.getrandbits(32)
    flow.ip_dst = rng.getrandbits(32)
    flow.ip_tos = rng.getrandbits(8)
    flow.ip_ttl = rng.randint(1, 255)
    flow.ip_df = rng.getrandbits(1)
    flow.ip_rnd = rnd if rnd is not None else (1 if rng.random() < 0.3 else 0)
    flow.udp_src = rng.getrandbits(16)
    flow.udp_dst = rng.getrandbits(16)
    flow.udp_csum_on = csum if csum is not None else (1 if rng.random() < 0.3 else 0)
    flow.udp_checksum = rng.randint(1, 0xFFFF) if flow.udp_csum_on else 0
    flow.rtp_ssrc = rng.getrandbits(32)
    flow.rtp_pad = rng.getrandbits(1) if flow.profile == 1 else 0
    flow.rtp_pt = rng.getrandbits(7) if flow.profile == 1 else 0
    flow.sn = rng.getrandbits(16)
    flow.ts = rng.getrandbits(32) if flow.profile == 1 else 0
    flow.ip_id = rng.getrandbits(16)
    return flow


def advance_flow(rng, flow, sn_jump=1, ts_step=None, steady=False):
    """Moves the flow to its next packet; a steady flow keeps its IP-ID offset."""
    flow.sn = (flow.sn + sn_jump) & 0xFFFF
    if flow.profile == 1:
        if ts_step is None:
            ts_step = rng.choice((0, 0, 1, 3, 8, 16, 20, 24, 40))
        flow.ts = (flow.ts + ts_step) & 0xFFFFFFFF
        flow.rtp_marker = 1 if rng.random() < 0.15 else 0
    if flow.ip_rnd:
        flow.ip_id = rng.getrandbits(16)
    else:
        step = sn_jump + (rng.choice((0, 0, 0, 1, 2, 5, 20)) if rng.random() < 0.2 and not steady else 0)
        flow.ip_id = (flow.ip_id + step) & 0xFFFF
    if flow.udp_csum_on:
        flow.udp_checksum = rng.randint(1, 0xFFFF)


def _tail(flow):
    tail = b""
    if flow.ip_rnd:
        tail += flow.ip_id.to_bytes(2, "big")
    if flow.udp_csum_on:
        tail += flow.udp_checksum.to_bytes(2, "big")
    return tail


def uo_candidates(ctx, flow, payload_length):
    """Every UO encoding of the flow's header for the context's profile and IP-ID mode."""
    header = flow.header(payload_length)
    crc3_value = uo_crc3(header)
    crc7_value = uo_crc7(header)
    offset = (flow.ip_id - flow.sn) % 0x10000
    sn = flow.sn
    ts = flow.ts
    m = flow.rtp_marker
    tail = _tail(flow)
    out = []
    out.append(("UO-0", bytes([((sn & 0xF) << 3) | crc3_value]) + tail))
    if ctx.rtp:
        if ctx.ip_rnd:
            out.append(("UO-1", bytes([0x80 | (ts & 0x3F), (m << 7) | ((sn & 0xF) << 3) | crc3_value]) + tail))
            out.append(("UOR-2", bytes([0xC0 | ((ts >> 1) & 0x1F), ((ts & 1) << 7) | (m << 6) | (sn & 0x3F),
                                        crc7_value]) + tail))
        else:
            out.append(("UO-1-ID", bytes([0x80 | (offset & 0x1F), ((sn & 0xF) << 3) | crc3_value]) + tail))
            out.append(("UO-1-TS", bytes([0xA0 | (ts & 0x1F), (m << 7) | ((sn & 0xF) << 3) | crc3_value]) + tail))
            out.append(("UOR-2-ID", bytes([0xC0 | (offset & 0x1F), (m << 6) | (sn & 0x3F), crc7_value]) + tail))
            out.append(("UOR-2-TS", bytes([0xC0 | (ts & 0x1F), 0x80 | (m << 6) | (sn & 0x3F), crc7_value]) + tail))
    else:
        if not ctx.ip_rnd:
            out.append(("UO-1", bytes([0x80 | (offset & 0x3F), ((sn & 0x1F) << 3) | crc3_value]) + tail))
        out.append(("UOR-2", bytes([0xC0 | (sn & 0x1F), crc7_value]) + tail))
    return out


def ir_packet(flow, dynamic=True, irdyn=False):
    profile = flow.profile
    out = bytearray()
    out.append(0xF8 if irdyn else (0xFD if dynamic else 0xFC))
    out.append(profile)
    out.append(0)
    if not irdyn:
        out += bytes([0x40, 17]) + flow.ip_src.to_bytes(4, "big") + flow.ip_dst.to_bytes(4, "big")
        out += flow.udp_src.to_bytes(2, "big") + flow.udp_dst.to_bytes(2, "big")
        if profile == 1:
            out += flow.rtp_ssrc.to_bytes(4, "big")
    if dynamic or irdyn:
        flags = (flow.ip_df << 7) | (flow.ip_rnd << 6) | 0x20
        out += bytes([flow.ip_tos, flow.ip_ttl]) + flow.ip_id.to_bytes(2, "big") + bytes([flags, 0])
        out += (flow.udp_checksum if flow.udp_csum_on else 0).to_bytes(2, "big")
        if profile == 2:
            out += flow.sn.to_bytes(2, "big")
        else:
            out += bytes([0x80 | (flow.rtp_pad << 5), (flow.rtp_marker << 7) | flow.rtp_pt])
            out += flow.sn.to_bytes(2, "big") + flow.ts.to_bytes(4, "big") + bytes([0])
    out[2] = crc8(out)
    return bytes(out)


class Compressor:
    """Chooses, for each packet of a flow, a format that decodes correctly."""

    def __init__(self, rng):
        self.rng = rng

    def valid_formats(self, ctx, ctx_id, flow, payload, decompressor):
        valid = []
        expected = flow.header(len(payload))
        for name, header in uo_candidates(ctx, flow, len(payload)):
            data = header + payload
            trial = ctx.copy()
            result = decompressor.decode(trial, ctx_id, data, len(data))
            if result.output is not None and result.output[:len(expected)] == expected:
                valid.append((name, header))
        return valid

    def encode(self, ctx, ctx_id, flow, payload, decompressor, prefer=None):
        """Returns (format name, compressed header) for the flow's current header."""
        valid = self.valid_formats(ctx, ctx_id, flow, payload, decompressor)
        if prefer:
            chosen = [item for item in valid if item[0] in prefer]
            if chosen:
                return self.rng.choice(chosen)
        if valid:
            return self.rng.choice(valid)
        if ctx.state in (ST_SC, ST_FC) and ctx.rtp == (1 if flow.profile == 1 else 0) and \
                self._static_matches(ctx, flow):
            return ("IR-DYN", ir_packet(flow, irdyn=True))
        return ("IR", ir_packet(flow, dynamic=True))

    @staticmethod
    def _static_matches(ctx, flow):
        same = ctx.ip_src == flow.ip_src and ctx.ip_dst == flow.ip_dst and \
            ctx.udp_src == flow.udp_src and ctx.udp_dst == flow.udp_dst
        if flow.profile == 1:
            same = same and ctx.rtp_ssrc == flow.rtp_ssrc
        return same


def corrupt_crc(rng, header, decompressor, ctx, ctx_id, payload):
    """Returns a copy of a UO or IR header whose CRC check fails."""
    ptype = classify(header[0])
    for _ in range(64):
        data = bytearray(header)
        if ptype in (PT_IR, PT_IRDYN):
            data[2] ^= 1 << rng.randrange(8)
        elif ptype == PT_UOR2:
            crc_octet = 1 if not ctx.rtp else 2
            data[crc_octet] ^= 1 << rng.randrange(7)
        elif ptype == PT_UO0:
            data[0] ^= 1 << rng.randrange(7)
        else:
            data[1] ^= 1 << rng.randrange(3 if not ctx.rtp or rng.random() < 0.5 else 7)
        if classify(data[0]) != ptype:
            continue
        trial = ctx.copy()
        full = bytes(data) + payload
        result = decompressor.decode(trial, ctx_id, full, len(full))
        if result.crc_failed:
            return bytes(data)
    raise RuntimeError("no failing corruption found")


# KNOWN ANSWERS
def crc_by_division(octets, exponents):
    """Plain shift-left division by the polynomial given by its exponents, each
    octet fed least significant bit first and the remainder read reversed."""
    width = max(exponents)
    divisor = sum(1 << exponent for exponent in exponents if exponent < width)
    remainder = (1 << width) - 1
    for octet in octets:
        for bit in range(8):
            top = (remainder >> (width - 1)) & 1
            remainder = (remainder << 1) & ((1 << width) - 1)
            if top ^ ((octet >> bit) & 1):
                remainder ^= divisor
    return int(format(remainder, "0%db" % width)[::-1], 2)


CRC3_EXPONENTS = (0, 1, 3)
CRC7_EXPONENTS = (0, 1, 2, 3, 6, 7)
CRC8_EXPONENTS = (0, 1, 2, 8)

# Two rebuilt headers, written out octet by octet, and the CRC-3 and CRC-7 of
# each over its CRC-STATIC octets and then its CRC-DYNAMIC octets.
KNOWN_HEADERS = (
    (Context(rtp=1, ip_src=0xC0A80001, ip_dst=0x0A000002, ip_tos=0x10, ip_ttl=64, ip_id=0x1234, ip_df=1,
             udp_src=0x1F90, udp_dst=0x1388, udp_csum_on=1, rtp_ssrc=0x11223344, rtp_pad=1, rtp_pt=0x60),
     dict(sn=0x0102, ts=0xA0B0C0D0, ip_id=0x1234, marker=1, udp_checksum=0xBEEF, payload_length=20),
     "4510003c 12344000 40115dc2 c0a80001 0a000002 1f901388 0028beef a0e00102 a0b0c0d0 11223344",
     0x7, 0x64),
    (Context(rtp=0, ip_src=0xC0A80001, ip_dst=0x0A000002, ip_tos=0x10, ip_ttl=64, ip_id=0x1234, ip_df=1,
             udp_src=0x1F90, udp_dst=0x1388),
     dict(sn=0x0102, ts=0, ip_id=0x1234, marker=0, udp_checksum=0, payload_length=5),
     "45100021 12344000 40115ddd c0a80001 0a000002 1f901388 000d0000",
     0x1, 0x40),
)


def check_known_answers():
    # catalogue check values of CRC-3/ROHC, CRC-7/ROHC and CRC-8/ROHC
    assert crc_by_division(b"123456789", CRC3_EXPONENTS) == crc3(b"123456789") == 0x6
    assert crc_by_division(b"123456789", CRC7_EXPONENTS) == crc7(b"123456789") == 0x53
    assert crc_by_division(b"123456789", CRC8_EXPONENTS) == crc8(b"123456789") == 0xD0
    for ctx, fields, octets, crc3_value, crc7_value in KNOWN_HEADERS:
        header = build_header(ctx, **fields)
        assert header == bytes.fromhex(octets), header.hex()
        ordered = (header[0:2] + header[6:10] + header[12:20] + header[20:24] + header[28:29] + header[36:40] +
                   header[2:6] + header[10:12] + header[24:28] + header[29:36])
        assert crc_by_division(ordered, CRC3_EXPONENTS) == uo_crc3(header) == crc3_value
        assert crc_by_division(ordered, CRC7_EXPONENTS) == uo_crc7(header) == crc7_value
        assert crc3(header) != crc3_value and crc7(header) != crc7_value

    # SN interpretation intervals, as offsets from the context SN
    for rtp, k, first, last in ((1, 4, -1, 14), (1, 6, -1, 62), (0, 4, 1, 16), (0, 5, 1, 32)):
        for reference in (0x0000, 0x8000, 0xFFFF):
            offsets = set()
            for bits in range(1 << k):
                offset = (wlsb_decode(reference, bits, k, sn_shift(rtp, k), 16) - reference) % 0x10000
                offsets.add(offset - 0x10000 if offset >= 0x8000 else offset)
            assert offsets == set(range(first, last + 1)), (rtp, k, reference)


def self_test():
    rng = random.Random(1)
    check_known_answers()
    decompressor = Decompressor(cfg_omode=1)
    compressor = Compressor(rng)
    for profile in (1, 2):
        for rnd in (0, 1):
            for csum in (0, 1):
                flow = random_flow(rng, profile, rnd, csum)
                ctx = Context()
                for step in range(300):
                    payload = bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 40)))
                    name, header = compressor.encode(ctx, 5, flow, payload, decompressor)
                    data = header + payload
                    result = decompressor.decode(ctx, 5, data, len(data))
                    assert result.output is not None, (name, step)
                    assert result.output == flow.header(len(payload)) + payload, (name, step)
                    advance_flow(rng, flow, sn_jump=rng.choice((1, 1, 1, 2, 9)))
    print("rohc_ref self test passed")


if __name__ == "__main__":
    self_test()
