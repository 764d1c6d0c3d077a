"""Writes the testbench cases under tests/cases/ from the reference model.

Each case is a list of 64-bit records read with $readmemh. A record starts
with a word whose top octet gives its kind:

  0x01 packet   w0 {kind, flags, gap[15:0], spacing[6:0], tuser[24:0]}
                w1 {actual length[15:0], output length[15:0], feedback[31:0]}
                w2 {outcome, feedback present, compressed length, header length, events[15:0], 16'b0}
                then the input octets, then the rebuilt header octets (8 a word, octet 0 in [7:0])
  0x02 context  w0 {kind, ..., ID[13:0]}, then the four line words
  0x03 final    w0 {kind, ..., ID[13:0]}, then four line words and four mask words
  0x04 command  w0 {kind, opcode, argument[15:0], argument[31:0]}
  0xFF end

The gap is the number of idle cycles before the first beat, and the spacing
the number before each later beat. Outcome 0 is no output, 1 an output packet,
2 an output packet flagged with a length error, for which only the header and
the flag are checked.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rohc_ref as ref  # noqa: E402

# RECORD KINDS
REC_PACKET = 0x01
REC_CONTEXT = 0x02
REC_FINAL = 0x03
REC_COMMAND = 0x04
REC_END = 0xFF

# PACKET FLAGS
FLAG_MEASURE = 0x01
FLAG_LENGTH_ERROR = 0x02
FLAG_CRC_INJECTED = 0x04

# COMMANDS (mirrored in the testbench)
CMD_SYNC = 0x01          # wait until every expected output and record has arrived
CMD_DELAY = 0x02         # a32 core cycles
CMD_M_HOLD = 0x03        # m_axis_tready low for a32 cycles
CMD_FB_HOLD = 0x04       # fb_ready low for a32 cycles, 0 releases
CMD_DRAM_HOLD = 0x05     # a16 1 holds, 0 releases read data of ID a32
CMD_DRAM_LATENCY = 0x06  # a16 minimum, a32 maximum response latency
CMD_DRAM_ERROR = 0x07    # a16 1 read SLVERR, 2 write SLVERR, 3 SLVERR on every R beat, 4 read DECERR, 0 none, ID a32
CMD_FLUSH = 0x08         # write back every dirty line, then final records follow
CMD_CTRL = 0x09          # CTRL register value a32
CMD_SOURCE = 0x0A        # a16 percent of input cycles left idle
CMD_SINK = 0x0B          # a16 m_axis_tready percent, a32 fb_ready percent
CMD_COUNTERS = 0x0C      # a32 mask of event counters compared with the model
CMD_RESET = 0x0D         # a16 resets (1 core, 2 fabric, 4 power-on), a32 trigger
CMD_BASE = 0x0E          # CONTEXT_BASE a32; a16 1 writes it with the ingress closed and the block idle
CMD_BIST = 0x0F          # a16 1 pass from idle, 2 refused now, 3 refused with records queued,
                         # 4 second start a32 cycles after the first, 5 start and flush in one write,
                         # 6 flush a32 cycles after the start
CMD_LOSSY_FEEDBACK = 0x10  # a16 1 lets records be lost to a full queue
CMD_AXI_ERRORS = 0x11    # at least a32 AXI error events since the last counter check; a16 1: exactly one
                         # for each burst answered with an error, and at least a32 such bursts
CMD_MARK = 0x12          # a32 printed as a section number
CMD_INTERLEAVE = 0x13    # a16 1 lets read data of different IDs interleave
CMD_NO_MISSES = 0x14     # no miss since the last counter check
CMD_MIN_WAITING = 0x15   # at least a32 packets taken whole and not yet output
CMD_MAX_PENDING = 0x16   # at most a32 outputs still expected
CMD_MISS_PAIR = 0x17     # a16 0 notes the hit and miss counters, 1 checks the pair since, a32 1 if its first misses
CMD_EXACT_LATENCY = 0x18  # a16 1: every measured packet takes exactly a32 cycles, 0 ends the check
CMD_IDLE_PROBE = 0x19    # a16 1 holds the next packet's last beat, 2 closes the ingress, reads STATUS, sends the beat at a32
CMD_DRAM_STEADY = 0x1A   # a16 1: every ready high, no gaps, B a32 cycles after the last W beat; 0 random again
CMD_REOPEN = 0x1B        # after a core reset software writes CONTEXT_BASE and CTRL again as they were,
                         # a32 cycles after the registers answer
CMD_TEST_MODE = 0x1C     # a16 1 raises test_mode with scan_en low; 0 lowers it and needs at least
                         # a32[15:0] AR and a32[31:16] AW bursts in between

# RESET TRIGGERS (a32[31:24]); a32[15:0] is the point, a32[23:16] extra cycles of length
TRIGGER_CYCLES = 0
TRIGGER_FILL = 1
TRIGGER_WRITE_BACK = 2
TRIGGER_INPUT_BEAT = 3
TRIGGER_OUTPUT_BEAT = 4

CHECKED_EVENTS = ((1 << ref.EV_IN_PACKET) | (1 << ref.EV_IN_BAD_TYPE) | (1 << ref.EV_IN_LENGTH_ERROR) |
                  (1 << ref.EV_DECODED) | (1 << ref.EV_CRC_FAIL) | (1 << ref.EV_DROPPED) |
                  (1 << ref.EV_OUT_PACKET) | (1 << ref.EV_FEEDBACK))


def words_of(octets):
    out = []
    for index in range(0, len(octets), 8):
        chunk = octets[index:index + 8]
        out.append(int.from_bytes(bytes(chunk).ljust(8, b"\0"), "little"))
    return out


def set_of(ctx_id):
    return ctx_id & 0xFF


def id_in_set(tag, cache_set):
    return ((tag & 0x3F) << 8) | (cache_set & 0xFF)


class Case:
    def __init__(self, name, seed, base=0x8C400000, omode=0):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.decompressor = ref.Decompressor(omode)
        self.compressor = ref.Compressor(self.rng)
        self.ctx = {}
        self.flows = {}
        self.poisoned = set()
        self.packets = 0
        self.outputs = 0
        self.records = 0
        self.cmd(CMD_BASE, 0, base)
        self.cmd(CMD_CTRL, 0, omode << 1)

    # RECORDS
    def cmd(self, opcode, a16=0, a32=0):
        self.words.append((REC_COMMAND << 56) | (opcode << 48) | ((a16 & 0xFFFF) << 32) | (a32 & 0xFFFFFFFF))

    def set_omode(self, omode):
        self.decompressor.cfg_omode = omode
        self.cmd(CMD_CTRL, 0, omode << 1)

    def context_record(self, ctx_id, ctx):
        self.words.append((REC_CONTEXT << 56) | ctx_id)
        self.words += ctx.words()

    def new_flow(self, ctx_id, profile=None, rnd=None, csum=None, state=ref.ST_FC, omode=0, reserved=None,
                 nc_garbage=False):
        flow = ref.random_flow(self.rng, profile, rnd, csum)
        if reserved is None:
            reserved = self.rng.getrandbits(30) if self.rng.random() < 0.3 else 0
        if state == ref.ST_NC:
            if nc_garbage:
                ctx = flow.as_context(ref.ST_NC, omode, reserved)
            else:
                ctx = ref.Context(reserved=reserved, omode=omode)
        else:
            ctx = flow.as_context(state, omode, reserved)
        self.flows[ctx_id] = flow
        self.ctx[ctx_id] = ctx
        self.context_record(ctx_id, ctx)
        return flow

    def payload(self, length=None):
        if length is None:
            pick = self.rng.random()
            if pick < 0.7:
                length = self.rng.randint(0, 40)
            elif pick < 0.95:
                length = self.rng.randint(41, 200)
            else:
                length = self.rng.randint(201, 1400)
        return bytes(self.rng.getrandbits(8) for _ in range(length))

    def packet(self, ctx_id, payload=None, kind="auto", crc_fail=False, gap=0, measure=False, length_delta=0,
               sn_jump=1, ts_step=None, prefer=None, raw=None, out_length=None, ttl_change=False, uo_only=False,
               cache_events=0, spacing=0):
        flow = self.flows.get(ctx_id)
        ctx = self.ctx[ctx_id]
        # A fill that ends in an AXI error leaves a line of zeros, and packets that are
        # dropped on it change nothing, so a poisoned flow only ever gets UO packets.
        model_ctx = ref.Context() if ctx_id in self.poisoned else ctx
        decoder = self.decompressor
        if payload is None:
            payload = self.payload()
        if raw is not None:
            header = raw
        elif kind == "IR0":
            header = ref.ir_packet(flow, dynamic=False)
        else:
            if uo_only and ts_step is None:
                ts_step = self.rng.choice((0, 1, 2, 4, 8))
            ref.advance_flow(self.rng, flow, sn_jump=sn_jump, ts_step=ts_step, steady=uo_only)
            if ttl_change:
                flow.ip_ttl = (flow.ip_ttl + 1) & 0xFF
            if kind == "IR":
                header = ref.ir_packet(flow, dynamic=True)
            elif kind == "IRDYN":
                header = ref.ir_packet(flow, irdyn=True)
            else:
                if out_length is not None:
                    header_octets = 40 if flow.profile == 1 else 28
                    payload = self.payload(out_length - header_octets)
                name, header = self.compressor.encode(ctx, ctx_id, flow, payload, decoder, prefer)
        if crc_fail:
            header = ref.corrupt_crc(self.rng, header, decoder, model_ctx, ctx_id, payload)
        if ctx_id in self.poisoned or uo_only:
            assert ref.classify(header[0]) in (ref.PT_UO0, ref.PT_UO1, ref.PT_UOR2)
        data = header + payload
        declared = len(data) + length_delta
        assert 1 <= declared <= ref.MAX_LENGTH, declared
        trial = model_ctx.copy() if ctx_id in self.poisoned else model_ctx
        result = decoder.decode(trial, ctx_id, data, declared, len(data))
        flags = 0
        if measure:
            flags |= FLAG_MEASURE
        if length_delta:
            flags |= FLAG_LENGTH_ERROR
        if crc_fail:
            flags |= FLAG_CRC_INJECTED
        outcome = 0
        out_length_total = 0
        header_octets = 0
        if result.output is not None:
            outcome = 2 if length_delta else 1
            header_octets = result.header_length
            out_length_total = header_octets + declared - result.comp_length
            self.outputs += 1
        feedback = result.feedback if result.feedback is not None else 0
        if result.feedback is not None:
            self.records += 1
        tuser = ((declared & 0x7FF) << 14) | ctx_id
        self.words.append((REC_PACKET << 56) | (flags << 48) | ((gap & 0xFFFF) << 32) | ((spacing & 0x7F) << 25) |
                          tuser)
        self.words.append((len(data) << 48) | (out_length_total << 32) | feedback)
        events = (result.events | cache_events) & 0xFFFF
        self.words.append((outcome << 56) | ((1 if result.feedback is not None else 0) << 48) |
                          (result.comp_length << 40) | (header_octets << 32) | (events << 16))
        self.words += words_of(data)
        if outcome:
            self.words += words_of(result.output[:header_octets])
        self.packets += 1
        return result

    def final(self, ids=None):
        self.cmd(CMD_FLUSH)
        for ctx_id in sorted(ids if ids is not None else self.ctx):
            ctx = self.ctx[ctx_id]
            self.words.append((REC_FINAL << 56) | ctx_id)
            self.words += ctx.words()
            self.words += ctx.compare_mask()

    def reset(self, resets, trigger=TRIGGER_CYCLES, point=0, extra=0):
        """Core and power-on resets lose every cached context. Only the power-on reset clears CTRL."""
        self.cmd(CMD_RESET, resets, (trigger << 24) | ((extra & 0xFF) << 16) | (point & 0xFFFF))
        if resets & 5:
            self.ctx = {}
            self.flows = {}
        if resets & 4:
            self.decompressor.cfg_omode = 0

    def write(self, directory):
        self.words.append(REC_END << 56)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py\n")
            for word in self.words:
                handle.write("%016x\n" % word)
        return path, len(self.words)


# CASES
def distinct_ids(rng, count, avoid=()):
    chosen = set(avoid)
    out = []
    while len(out) < count:
        ctx_id = rng.randrange(ref.CTX_IDS)
        if ctx_id not in chosen:
            chosen.add(ctx_id)
            out.append(ctx_id)
    return out


def case_throughput():
    case = Case("throughput", 101)
    case.cmd(CMD_SOURCE, 0)
    flows = []
    for index in range(32):
        ctx_id = id_in_set(index % 4, 7 * index + 3)
        profile = 1 if index % 4 else 2
        case.new_flow(ctx_id, profile=profile, rnd=1 if index % 8 == 5 else 0, csum=1 if index % 8 == 5 else 0)
        flows.append(ctx_id)
    for ctx_id in flows:
        case.packet(ctx_id, out_length=64)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    for round_index in range(20):
        for ctx_id in flows:
            case.packet(ctx_id, out_length=64, measure=True, uo_only=True)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_NO_MISSES)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.final()
    return case


# Cycles from the header beat to the first output beat of a UO hit without
# contention: the beat is in the output register at edge 10.
HIT_LATENCY = 10


def case_latency():
    case = Case("latency", 102, base=0x00020000)
    case.cmd(CMD_SOURCE, 0)
    flows = []
    for index in range(12):
        ctx_id = id_in_set(5, 20 * index + 1)
        case.new_flow(ctx_id, profile=1 if index % 3 else 2, rnd=index % 2, csum=1 if index % 4 == 1 else 0)
        flows.append(ctx_id)
    for ctx_id in flows:
        case.packet(ctx_id)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.cmd(CMD_MARK, 0, 1)
    case.cmd(CMD_EXACT_LATENCY, 1, HIT_LATENCY)
    for ctx_id in flows * 2:
        case.packet(ctx_id, payload=case.payload(case.rng.randint(0, 30)), gap=48, measure=True, uo_only=True)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 2)
    for ctx_id in flows:
        for burst in range(4):
            case.packet(ctx_id, payload=case.payload(case.rng.randint(0, 7)), gap=40 if burst == 0 else 7,
                        measure=True, uo_only=True)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 3)
    for ctx_id in flows[:6]:
        case.packet(ctx_id, payload=case.payload(case.rng.randint(900, 1400)), gap=80, measure=True, uo_only=True)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 4)
    for ctx_id in flows[6:]:
        case.packet(ctx_id, payload=case.payload(case.rng.randint(0, 7)), gap=60, measure=True, uo_only=True,
                    prefer=("UOR-2", "UOR-2-ID", "UOR-2-TS", "UO-1", "UO-1-ID", "UO-1-TS"))
    case.cmd(CMD_SYNC)

    # Pairs of flows whose lines are already dirty, the second header beat taken
    # 7 to 13 cycles after the first. At 10 cycles the second lookup falls on
    # the first packet's edge 11, where only a clean line takes the tag macro.
    case.cmd(CMD_MARK, 0, 5)
    for index, gap in enumerate(range(6, 12)):
        case.packet(flows[index], payload=case.payload(case.rng.randint(0, 2)), gap=60, measure=True, uo_only=True)
        case.packet(flows[index + 6], payload=case.payload(case.rng.randint(0, 2)), gap=gap, measure=True,
                    uo_only=True)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_EXACT_LATENCY, 0)
    case.cmd(CMD_NO_MISSES)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.final()
    return case


class CacheSim:
    """Two-way LRU cache of the context lines, used to aim at a miss rate."""

    def __init__(self):
        self.ways = {}

    def resident(self, ctx_id):
        return ctx_id in self.ways.get(set_of(ctx_id), [])

    def access(self, ctx_id):
        lines = self.ways.setdefault(set_of(ctx_id), [])
        hit = ctx_id in lines
        if hit:
            lines.remove(ctx_id)
        lines.append(ctx_id)
        if len(lines) > 2:
            lines.pop(0)
        return hit


def case_workload():
    case = Case("workload", 103, base=0x40000000, omode=1)
    case.cmd(CMD_SOURCE, 0)
    case.cmd(CMD_DRAM_LATENCY, 8, 40)
    rng = case.rng
    pool = distinct_ids(rng, 1100)
    for ctx_id in pool:
        state = ref.ST_FC if rng.random() < 0.9 else ref.ST_NC
        case.new_flow(ctx_id, state=state, omode=1 if rng.random() < 0.5 else 0)
    cache = CacheSim()
    misses = 0
    total = 3000
    for index in range(total):
        want_miss = misses < 0.2 * (index + 1)
        resident = [ctx_id for lines in cache.ways.values() for ctx_id in lines]
        if want_miss or not resident:
            ctx_id = rng.choice(pool)
            while cache.resident(ctx_id):
                ctx_id = rng.choice(pool)
        else:
            ctx_id = rng.choice(resident)
        if not cache.access(ctx_id):
            misses += 1
        ctx = case.ctx[ctx_id]
        pick = rng.random()
        if ctx.state == ref.ST_NC:
            case.packet(ctx_id, kind="IR")
        elif pick < 0.02:
            case.packet(ctx_id, crc_fail=True)
        elif pick < 0.03:
            case.packet(ctx_id, kind="IRDYN", ttl_change=True)
        elif pick < 0.035:
            case.packet(ctx_id, kind="IR")
        else:
            case.packet(ctx_id, sn_jump=1 if rng.random() < 0.9 else rng.randint(2, 12))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.final()
    case.cmd(CMD_BIST, 1)
    return case


def case_misses():
    case = Case("misses", 104, base=0x00100000, omode=1)
    rng = case.rng
    case.cmd(CMD_SOURCE, 20)
    case.cmd(CMD_DRAM_LATENCY, 10, 60)
    case.cmd(CMD_INTERLEAVE, 1)

    # R1 victim updates while the fill is held
    case.cmd(CMD_MARK, 0, 1)
    s = 0x21
    v, w, x = id_in_set(1, s), id_in_set(2, s), id_in_set(3, s)
    for ctx_id in (v, w, x):
        case.new_flow(ctx_id, omode=1)
    case.packet(v)
    case.packet(w)
    case.cmd(CMD_SYNC)
    case.packet(v)
    case.packet(w)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_DRAM_HOLD, 1, x)
    case.packet(x)
    case.cmd(CMD_DELAY, 0, 20)
    case.packet(v)
    case.packet(v)
    case.packet(w)
    case.cmd(CMD_DELAY, 0, 200)
    case.cmd(CMD_DRAM_HOLD, 0, x)
    case.cmd(CMD_SYNC)
    for _ in range(3):
        for ctx_id in (x, v, w):
            case.packet(ctx_id)
    case.cmd(CMD_SYNC)

    # R1 three flows thrash one set under held back-pressure
    case.cmd(CMD_MARK, 0, 2)
    s = 0x42
    thrash = [id_in_set(tag, s) for tag in (4, 5, 6)]
    for ctx_id in thrash:
        case.new_flow(ctx_id, omode=1)
    case.cmd(CMD_M_HOLD, 0, 800)
    for _ in range(6):
        for ctx_id in thrash:
            case.packet(ctx_id, payload=case.payload(rng.randint(0, 60)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_M_HOLD, 0, 300)
    for _ in range(4):
        for ctx_id in (thrash[2], thrash[0], thrash[1]):
            case.packet(ctx_id, payload=case.payload(rng.randint(0, 20)))
    case.cmd(CMD_SYNC)

    # R2 hits on a set while its other way fills
    case.cmd(CMD_MARK, 0, 3)
    s = 0x63
    hot = id_in_set(7, s)
    case.new_flow(hot)
    case.packet(hot)
    case.cmd(CMD_SYNC)
    cold = [id_in_set(8 + index, s) for index in range(8)]
    for ctx_id in cold:
        case.new_flow(ctx_id)
    case.cmd(CMD_SOURCE, 0)
    for ctx_id in cold:
        case.packet(hot, payload=case.payload(rng.randint(0, 7)))
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)))
        for _ in range(24):
            case.packet(hot, payload=case.payload(rng.randint(0, 7)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_SOURCE, 20)

    # R3 two flows interleaved with misses of others
    case.cmd(CMD_MARK, 0, 4)
    a, b = id_in_set(1, 0x70), id_in_set(1, 0x71)
    case.new_flow(a)
    case.new_flow(b)
    case.packet(a)
    case.packet(b)
    case.cmd(CMD_SYNC)
    others = distinct_ids(rng, 24, avoid=case.ctx.keys())
    for ctx_id in others:
        case.new_flow(ctx_id)
    case.cmd(CMD_SOURCE, 0)
    case.cmd(CMD_DRAM_LATENCY, 4, 24)
    for index, ctx_id in enumerate(others):
        case.packet(a, payload=case.payload(rng.randint(0, 7)), gap=3)
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)), gap=3)
        case.packet(b, payload=case.payload(rng.randint(0, 7)), gap=3)
        case.packet(a, payload=case.payload(rng.randint(0, 7)), gap=3)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_SOURCE, 20)

    # R4 a second packet arrives in each cycle around the fill
    case.cmd(CMD_MARK, 0, 5)
    s = 0x84
    trio = [id_in_set(tag, s) for tag in (9, 10, 11)]
    for ctx_id in trio:
        case.new_flow(ctx_id)
    case.cmd(CMD_DRAM_LATENCY, 20, 20)
    case.cmd(CMD_SOURCE, 0)
    # Three IDs take turns in two ways, so the first packet of each pair misses and the second
    # one joins its entry while the fill or the replay is still open.
    for delay in range(0, 48):
        ctx_id = trio[delay % 3]
        case.cmd(CMD_MISS_PAIR, 0)
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)))
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)), gap=delay)
        case.cmd(CMD_SYNC)
        case.cmd(CMD_MISS_PAIR, 1, 1)
    case.cmd(CMD_DRAM_LATENCY, 10, 60)
    case.cmd(CMD_SOURCE, 20)

    # R5 replays of two-cell packets and of IR headers
    case.cmd(CMD_MARK, 0, 6)
    replay = distinct_ids(rng, 24, avoid=case.ctx.keys())
    for index, ctx_id in enumerate(replay):
        case.new_flow(ctx_id, state=ref.ST_NC if index % 3 == 0 else ref.ST_FC, csum=0 if index % 2 else None)
    for round_index in range(3):
        for index, ctx_id in enumerate(replay):
            if round_index == 0 and index % 3 == 0:
                case.packet(ctx_id, kind="IR", payload=case.payload(rng.randint(0, 3)))
            else:
                size = rng.randint(37, 39)
                flow = case.flows[ctx_id]
                case.packet(ctx_id, payload=case.payload(size - 1 - 2 * flow.ip_rnd - 2 * flow.udp_csum_on))
    case.cmd(CMD_SYNC)

    # four IDs in one set, each waiting on the other's victim
    case.cmd(CMD_MARK, 0, 7)
    s = 0x95
    fa, fb_, fc, fd = (id_in_set(tag, s) for tag in (12, 13, 14, 15))
    for ctx_id in (fa, fb_, fc, fd):
        case.new_flow(ctx_id, omode=1)
    case.packet(fa)
    case.packet(fd)
    case.cmd(CMD_SYNC)
    case.packet(fa)
    case.cmd(CMD_SYNC)
    case.packet(fd)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_DRAM_HOLD, 1, fb_)
    case.cmd(CMD_DRAM_HOLD, 1, fc)
    case.packet(fb_)
    case.cmd(CMD_DELAY, 0, 30)
    case.packet(fc)
    case.cmd(CMD_DELAY, 0, 30)
    case.packet(fa)
    case.packet(fd)
    case.cmd(CMD_DELAY, 0, 150)
    case.cmd(CMD_DRAM_HOLD, 0, fb_)
    case.cmd(CMD_DRAM_HOLD, 0, fc)
    case.cmd(CMD_SYNC)
    for ctx_id in (fa, fb_, fc, fd, fd, fc, fb_, fa):
        case.packet(ctx_id)
    case.cmd(CMD_SYNC)

    # IR that misses keeps what it does not carry
    case.cmd(CMD_MARK, 0, 8)
    irs = distinct_ids(rng, 12, avoid=case.ctx.keys())
    for index, ctx_id in enumerate(irs):
        case.new_flow(ctx_id, csum=0, omode=index % 2, profile=1 + index % 2)
    for index, ctx_id in enumerate(irs):
        if index % 3 == 0:
            case.packet(ctx_id, kind="IR0")
        elif index % 3 == 1:
            case.packet(ctx_id, kind="IR", crc_fail=True)
        else:
            case.packet(ctx_id, kind="IR")
        for _ in range(3):
            case.packet(ctx_id)
    case.cmd(CMD_SYNC)
    case.set_omode(0)
    for index, ctx_id in enumerate(irs):
        case.packet(ctx_id, kind="IR0" if index % 2 else "IR")
        case.packet(ctx_id)
    case.cmd(CMD_SYNC)

    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # LRU replacement, one packet at a time in a few sets
    case.cmd(CMD_MARK, 0, 9)
    lru_sets = (0x20, 0x5B, 0xB6)
    for cache_set in lru_sets:
        trio = [id_in_set(tag, cache_set) for tag in (40, 41, 42)]
        assert not any(ctx_id in case.ctx for ctx_id in trio)
        for ctx_id in trio:
            case.new_flow(ctx_id)
    cache = CacheSim()
    for cache_set in lru_sets:
        x, y, z = (id_in_set(tag, cache_set) for tag in (40, 41, 42))
        # Two new IDs fill both ways, whatever the set held, so the model starts from them.
        for ctx_id in (x, y, x, z, x, y, z, z, y, x, y):
            hit = cache.access(ctx_id)
            events = (1 << ref.EV_HIT) if hit else (1 << ref.EV_MISS) | (1 << ref.EV_FILL)
            case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)), cache_events=events)
            case.cmd(CMD_SYNC)
            case.cmd(CMD_DELAY, 0, 20)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS | (1 << ref.EV_HIT) | (1 << ref.EV_MISS) | (1 << ref.EV_FILL))

    # a second packet in each cycle around the end of the first one's miss
    case.cmd(CMD_MARK, 0, 10)
    trio = [id_in_set(tag, 0xC4) for tag in (20, 21, 22)]
    assert not any(ctx_id in case.ctx for ctx_id in trio)
    for ctx_id in trio:
        case.new_flow(ctx_id)
    case.cmd(CMD_DRAM_LATENCY, 20, 20)
    case.cmd(CMD_SOURCE, 0)
    for delay in range(40, 100):
        ctx_id = trio[delay % 3]
        case.cmd(CMD_MISS_PAIR, 0)
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)))
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)), gap=delay)
        case.cmd(CMD_SYNC)
        case.cmd(CMD_MISS_PAIR, 1, 1)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    phase_replay_before_cell(case)
    case.final()
    return case


# UO formats by profile and RND, each with the TS step and M bit that it can carry
UO_FORMATS = {
    (1, 0): (("UO-0", False, False), ("UO-1-ID", False, False), ("UO-1-TS", True, True),
             ("UOR-2-ID", False, True), ("UOR-2-TS", True, True)),
    (1, 1): (("UO-0", False, False), ("UO-1", True, True), ("UOR-2", True, True)),
    (2, 0): (("UO-0", False, False), ("UO-1", False, False), ("UOR-2", False, False)),
    (2, 1): (("UO-0", False, False), ("UOR-2", False, False)),
}


def send_format(case, ctx_id, name, sn_jump=1, payload=None):
    """Moves the flow on by sn_jump, which may be zero or negative, and sends it in the named UO format."""
    flow = case.flows[ctx_id]
    ctx = case.ctx[ctx_id]
    carries_ts, carries_m = next((ts, m) for format_name, ts, m in UO_FORMATS[(flow.profile, flow.ip_rnd)]
                                 if format_name == name)
    ts_step = case.rng.choice((1, 2, 8, 20)) if carries_ts else 0
    ref.advance_flow(case.rng, flow, sn_jump=sn_jump, ts_step=ts_step, steady=True)
    if flow.profile == 1:
        flow.rtp_marker = case.rng.getrandbits(1) if carries_m else 0
    if payload is None:
        payload = case.payload(case.rng.randint(0, 24))
    formats = dict(case.compressor.valid_formats(ctx, ctx_id, flow, payload, case.decompressor))
    assert name in formats, (ctx_id, name, sn_jump, sorted(formats))
    result = case.packet(ctx_id, raw=formats[name], payload=payload)
    assert result.output is not None
    return result


def set_line(case, ctx_id, **fields):
    """Changes the flow and the context record just written for it."""
    flow = case.flows[ctx_id]
    ctx = case.ctx[ctx_id]
    for name, value in fields.items():
        setattr(flow, name, value)
        setattr(ctx, name, value)
    assert case.words[-5] == (REC_CONTEXT << 56) | ctx_id
    case.words[-4:] = ctx.words()


def case_crc_feedback():
    case = Case("crc_feedback", 105, base=0x7FF00000, omode=1)
    rng = case.rng
    case.cmd(CMD_SOURCE, 10)
    case.cmd(CMD_SINK, 70, 60)

    # A profile 0x0001 line with P, M, PT and TS set gets an IR of profile 0x0002, then an IR of
    # profile 0x0001, both without the dynamic chain. The second IR must rebuild P, M, PT and TS
    # as zero. Lines 2 and 3 get the middle IR with the dynamic chain, and lines 4 and 5 take
    # their RTP fields from an IR with the dynamic chain first.
    case.cmd(CMD_MARK, 0, 1)
    switched = distinct_ids(rng, 6)
    for index, ctx_id in enumerate(switched):
        case.new_flow(ctx_id, profile=1, rnd=index % 2, csum=0, omode=index % 2)
        set_line(case, ctx_id, rtp_pad=1, rtp_marker=1, rtp_pt=0x06, ts=0x66E5382D + index)
    for index, ctx_id in enumerate(switched):
        flow = case.flows[ctx_id]
        if index >= 4:
            flow.rtp_pt = 0x60 + index
            flow.ts = rng.getrandbits(32) | 1
            case.packet(ctx_id, raw=ref.ir_packet(flow, dynamic=True), payload=case.payload(4))
        other = flow.copy()
        other.profile = 2
        case.packet(ctx_id, raw=ref.ir_packet(other, dynamic=index in (2, 3)), payload=case.payload(6))
        result = case.packet(ctx_id, raw=ref.ir_packet(flow, dynamic=False), payload=case.payload(8))
        assert result.output[28:30] == b"\x80\x00" and result.output[32:36] == bytes(4), result.output.hex()
        flow.rtp_pad = flow.rtp_marker = flow.rtp_pt = flow.ts = 0
    for ctx_id in switched:
        for name in ("UO-0", "UOR-2-TS" if case.flows[ctx_id].ip_rnd == 0 else "UOR-2"):
            send_format(case, ctx_id, name)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # SN at the edges of the interpretation interval, p = 1 for profile 0x0001 and -1 for
    # 0x0002. Some lines start at SN 0xFFFF so that the interval wraps.
    case.cmd(CMD_MARK, 0, 2)
    edges = distinct_ids(rng, 8, avoid=switched)
    for index, ctx_id in enumerate(edges):
        case.new_flow(ctx_id, profile=1 if index < 6 else 2, rnd=index % 2, csum=(index // 2) % 2,
                      omode=(index // 3) % 2)
        if index % 3 == 0:
            set_line(case, ctx_id, sn=0xFFFF)
    for ctx_id in edges:
        flow = case.flows[ctx_id]
        if flow.profile == 1:
            short = "UO-1" if flow.ip_rnd else "UO-1-ID"
            long = "UOR-2" if flow.ip_rnd else "UOR-2-ID"
            plan = (("UO-0", 1), ("UO-0", 0), ("UO-0", -1), ("UO-0", 1), ("UO-0", 14), (short, -1), (short, 0),
                    (long, -1), (long, 0), (long, 62), (long, -1), ("UO-0", 1))
        else:
            short = "UO-0" if flow.ip_rnd else "UO-1"
            plan = (("UO-0", 1), ("UO-0", 16), (short, 1), (short, 16 if flow.ip_rnd else 32), ("UOR-2", 32),
                    ("UOR-2", 1), ("UO-0", 16))
        for name, jump in plan:
            send_format(case, ctx_id, name, sn_jump=jump)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # every UO format of both profiles, with and without RND and the UDP checksum
    case.cmd(CMD_MARK, 0, 3)
    formats = distinct_ids(rng, 16, avoid=switched + edges)
    for index, ctx_id in enumerate(formats):
        case.new_flow(ctx_id, profile=1 + (index >> 2) % 2, rnd=(index >> 1) % 2, csum=index % 2,
                      omode=index >> 3)
    for round_index in range(3):
        for ctx_id in formats:
            flow = case.flows[ctx_id]
            for name, _, _ in UO_FORMATS[(flow.profile, flow.ip_rnd)]:
                send_format(case, ctx_id, name, sn_jump=rng.choice((1, 1, 2, 3)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    ids = distinct_ids(rng, 48, avoid=switched + edges + formats)
    for index, ctx_id in enumerate(ids):
        state = (ref.ST_NC, ref.ST_SC, ref.ST_FC, ref.ST_FC)[index % 4]
        case.new_flow(ctx_id, state=state, omode=index % 2, nc_garbage=index % 8 == 0)

    # failures and recovery in every state, both modes
    case.cmd(CMD_MARK, 0, 4)
    for step in range(14):
        if step == 7:
            case.cmd(CMD_SYNC)
            case.set_omode(0)
        for ctx_id in ids:
            ctx = case.ctx[ctx_id]
            pick = rng.random()
            if ctx.state == ref.ST_NC:
                if pick < 0.3:
                    case.packet(ctx_id, prefer=("UO-0",))
                elif pick < 0.4:
                    case.packet(ctx_id, kind="IR", crc_fail=True)
                elif pick < 0.5 and ctx.udp_csum_on == 0:
                    case.packet(ctx_id, kind="IR0")
                elif pick < 0.6:
                    case.packet(ctx_id, kind="IRDYN")
                else:
                    case.packet(ctx_id, kind="IR")
            elif ctx.state == ref.ST_SC:
                if pick < 0.3:
                    case.packet(ctx_id, prefer=("UO-0", "UO-1", "UO-1-ID", "UO-1-TS"))
                elif pick < 0.4:
                    case.packet(ctx_id, kind="IRDYN", crc_fail=True)
                elif pick < 0.5:
                    case.packet(ctx_id, crc_fail=True, prefer=("UOR-2", "UOR-2-ID", "UOR-2-TS"))
                elif pick < 0.6:
                    case.packet(ctx_id, kind="IRDYN")
                else:
                    case.packet(ctx_id, prefer=("UOR-2", "UOR-2-ID", "UOR-2-TS"))
            else:
                if pick < 0.25:
                    case.packet(ctx_id, crc_fail=True)
                elif pick < 0.3:
                    case.packet(ctx_id, kind="IR", crc_fail=True)
                elif pick < 0.35:
                    case.packet(ctx_id, kind="IRDYN", ttl_change=True)
                else:
                    case.packet(ctx_id, sn_jump=rng.choice((1, 1, 2, 5)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.set_omode(1)

    # back-pressure held on both outputs
    case.cmd(CMD_MARK, 0, 5)
    case.cmd(CMD_SINK, 100, 100)
    case.cmd(CMD_FB_HOLD, 0, 3000)
    case.cmd(CMD_M_HOLD, 0, 1200)
    for _ in range(4):
        for ctx_id in ids:
            ctx = case.ctx[ctx_id]
            if ctx.state == ref.ST_FC:
                case.packet(ctx_id, crc_fail=rng.random() < 0.3)
            else:
                case.packet(ctx_id, kind="IR")
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # more records than the queue holds, with fb_ready held low
    case.cmd(CMD_MARK, 0, 6)
    case.cmd(CMD_LOSSY_FEEDBACK, 1)
    case.cmd(CMD_FB_HOLD, 0, 6000)
    flood = distinct_ids(rng, 40, avoid=switched + edges + formats + ids)
    for ctx_id in flood:
        case.new_flow(ctx_id, state=ref.ST_NC, omode=1, profile=2)
    for _ in range(9):
        for ctx_id in flood:
            case.packet(ctx_id, kind="IR", payload=case.payload(0))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_LOSSY_FEEDBACK, 0)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS & ~(1 << ref.EV_FEEDBACK))
    case.final()
    return case


def case_errors():
    case = Case("errors", 106, base=0x00400000)
    rng = case.rng
    case.cmd(CMD_SOURCE, 15)
    case.cmd(CMD_DRAM_LATENCY, 5, 50)
    ids = distinct_ids(rng, 30)
    for ctx_id in ids:
        case.new_flow(ctx_id)

    # fills and write-backs that end in SLVERR
    case.cmd(CMD_MARK, 0, 1)
    lost = distinct_ids(rng, 6, avoid=ids)
    for ctx_id in lost:
        case.new_flow(ctx_id, state=ref.ST_FC)
        case.poisoned.add(ctx_id)
        case.cmd(CMD_DRAM_ERROR, 1, ctx_id)
    # The outcome of a write-back that ends in SLVERR is not specified beyond the
    # data reaching DRAM, so those flows get no packet after their first one.
    write_errors = distinct_ids(rng, 5, avoid=ids + lost)
    for ctx_id in write_errors:
        case.new_flow(ctx_id)
        case.cmd(CMD_DRAM_ERROR, 2, ctx_id)
        case.packet(ctx_id)
    for _ in range(4):
        for ctx_id in ids:
            case.packet(ctx_id)
        for ctx_id in lost:
            case.packet(ctx_id, ts_step=0)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_FLUSH)
    case.cmd(CMD_AXI_ERRORS, 0, len(lost) + 1)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    for ctx_id in write_errors:
        case.cmd(CMD_DRAM_ERROR, 0, ctx_id)

    # declared length against tlast
    case.cmd(CMD_MARK, 0, 2)
    for ctx_id in ids:
        for delta in (rng.choice((-1, -3, -8, -9)), 0, rng.choice((1, 2, 8, 13)), 0):
            payload = case.payload(rng.randint(12, 90))
            case.packet(ctx_id, payload=payload, length_delta=delta)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # bad types, short declared lengths, formats outside the subset
    case.cmd(CMD_MARK, 0, 3)
    for index, ctx_id in enumerate(ids):
        ctx = case.ctx[ctx_id]
        bad = rng.choice((0xE0, 0xE7, 0xF0, 0xF7, 0xF9, 0xFA, 0xFB, 0xFE, 0xFF))
        case.packet(ctx_id, raw=bytes([bad]) + bytes(rng.getrandbits(8) for _ in range(6)))
        case.packet(ctx_id)
        if ctx.ip_rnd or ctx.udp_csum_on:
            case.packet(ctx_id, raw=bytes([0x00]), payload=b"")
        if ctx.rtp and not ctx.ip_rnd:
            case.packet(ctx_id, raw=bytes([0x80 | rng.getrandbits(5), 0x80 | rng.getrandbits(7)]) +
                        bytes(4), payload=case.payload(8))
        if not ctx.rtp and ctx.ip_rnd:
            case.packet(ctx_id, raw=bytes([0x80 | rng.getrandbits(6), rng.getrandbits(8), 1, 2, 3, 4]),
                        payload=case.payload(8))
        if index % 5 == 0:
            flow = case.flows[ctx_id]
            header = bytearray(ref.ir_packet(flow))
            header[1] = 0x03
            header[2] = 0
            header[2] = ref.crc8(header)
            case.packet(ctx_id, raw=bytes(header), payload=case.payload(4))
        case.packet(ctx_id)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # IPv4 checksums whose first fold carries out of 16 bits
    case.cmd(CMD_MARK, 0, 4)
    corners = distinct_ids(rng, 8, avoid=list(case.ctx))
    for ctx_id in corners:
        flow = case.new_flow(ctx_id, rnd=0)
        ctx = case.ctx[ctx_id]
        while True:
            flow.ip_src = rng.getrandbits(32)
            ctx.ip_src = flow.ip_src
            sums = [raw_ipv4_sum(flow, length, step) for length in (10, 11) for step in range(1, 9)]
            if any((total & 0xFFFF) + (total >> 16) > 0xFFFF for total in sums):
                break
        case.words[-4:] = ctx.words()
        for step in range(8):
            case.packet(ctx_id, payload=case.payload(rng.choice((10, 11))), ts_step=0, uo_only=True)
    case.cmd(CMD_SYNC)
    phase_two_errors_one_cycle(case)
    phase_lost_line_hits(case)
    case.final([ctx_id for ctx_id in case.ctx])
    return case


def raw_ipv4_sum(flow, payload_length, step):
    """Sum of the IPv4 header words, checksum left out, of a packet step SNs ahead."""
    ahead = flow.copy()
    ahead.sn = (ahead.sn + step) & 0xFFFF
    ahead.ip_id = (ahead.ip_id + step) & 0xFFFF
    header = ahead.header(payload_length)
    return sum((header[index] << 8) | header[index + 1] for index in range(0, 20, 2) if index != 10)


def folds_twice(total):
    """An IPv4 header sum with bit 18 set whose first end-around fold carries."""
    return (total >> 18) & 1 == 1 and (total & 0xFFFF) + (total >> 16) >= 0x10000


def traffic(case, ids, count, **kwargs):
    for _ in range(count):
        ctx_id = case.rng.choice(ids)
        ctx = case.ctx[ctx_id]
        if ctx.state == ref.ST_NC:
            case.packet(ctx_id, kind="IR", **kwargs)
        else:
            case.packet(ctx_id, **kwargs)


def fresh_phase(case, ids, omode=0):
    for ctx_id in ids:
        case.new_flow(ctx_id, omode=omode, state=ref.ST_FC if case.rng.random() < 0.8 else ref.ST_NC)


def case_resets_traffic():
    case = Case("resets_traffic", 107, base=0)
    rng = case.rng
    case.cmd(CMD_SOURCE, 10)
    case.cmd(CMD_DRAM_LATENCY, 5, 40)
    ids = distinct_ids(rng, 40)
    fresh_phase(case, ids)
    traffic(case, ids, 60)
    case.cmd(CMD_SYNC)

    # each reset alone in mid-traffic, at its minimum length
    case.cmd(CMD_MARK, 0, 1)
    traffic(case, ids, 80)
    case.reset(1, TRIGGER_CYCLES, 150)
    fresh_phase(case, ids)
    traffic(case, ids, 60)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    case.cmd(CMD_MARK, 0, 2)
    traffic(case, ids, 80)
    case.reset(2, TRIGGER_CYCLES, 120)
    traffic(case, ids, 60)
    case.cmd(CMD_SYNC)

    case.cmd(CMD_MARK, 0, 3)
    traffic(case, ids, 80)
    case.reset(4, TRIGGER_CYCLES, 140)
    fresh_phase(case, ids)
    traffic(case, ids, 60)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # both together, and all three, from traffic under back-pressure
    case.cmd(CMD_MARK, 0, 4)
    case.cmd(CMD_SINK, 60, 50)
    traffic(case, ids, 80)
    case.reset(3, TRIGGER_CYCLES, 170)
    fresh_phase(case, ids)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 5)
    traffic(case, ids, 80)
    case.reset(7, TRIGGER_CYCLES, 90, extra=3)
    fresh_phase(case, ids)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_SINK, 100, 100)

    # a core reset inside a long input packet, which the source then finishes
    case.cmd(CMD_MARK, 0, 6)
    traffic(case, ids, 10)
    case.cmd(CMD_SYNC)
    target = ids[0]
    case.packet(target, payload=case.payload(150))
    case.reset(1, TRIGGER_INPUT_BEAT, 8)
    fresh_phase(case, ids)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # a core reset inside a long output packet
    case.cmd(CMD_MARK, 0, 7)
    case.packet(ids[1] if case.ctx[ids[1]].state != ref.ST_NC else ids[2], kind="IR",
                payload=case.payload(600))
    case.reset(1, TRIGGER_OUTPUT_BEAT, 5)
    fresh_phase(case, ids)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # a power-on reset with fills and write-backs open
    case.cmd(CMD_MARK, 0, 8)
    case.cmd(CMD_DRAM_LATENCY, 60, 120)
    many = distinct_ids(rng, 30, avoid=ids)
    fresh_phase(case, many)
    traffic(case, many, 50)
    case.reset(4, TRIGGER_CYCLES, 60)
    case.cmd(CMD_DRAM_LATENCY, 5, 40)
    fresh_phase(case, ids)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    phase_reset_reopen(case)
    case.final()
    return case


def case_resets_axi():
    case = Case("resets_axi", 108, base=0)
    rng = case.rng
    case.cmd(CMD_SOURCE, 0)
    case.cmd(CMD_DRAM_LATENCY, 4, 20)
    s = 0x3C
    trio = [id_in_set(tag, s) for tag in (1, 2, 3)]
    others = distinct_ids(rng, 10, avoid=trio)
    fresh_phase(case, trio + others)
    # The second pass holds the open burst for 384 cycles, past the tag clear after the reset.
    plan = [(trigger, point, 0) for trigger, points in ((TRIGGER_FILL, range(6)), (TRIGGER_WRITE_BACK, range(7)))
            for point in points]
    plan += [(TRIGGER_FILL, point, 12) for point in (1, 3)] + [(TRIGGER_WRITE_BACK, point, 12) for point in (1, 3, 6)]
    for trigger, point, hold in plan:
        case.cmd(CMD_MARK, 0, (hold << 16) | (trigger << 8) | point)
        for ctx_id in trio:
            if case.ctx[ctx_id].state == ref.ST_NC:
                case.packet(ctx_id, kind="IR")
        case.cmd(CMD_SYNC)
        for _ in range(2):
            for ctx_id in trio:
                case.packet(ctx_id)
        case.cmd(CMD_SYNC)
        for _ in range(6):
            for ctx_id in trio:
                case.packet(ctx_id)
        case.reset(1, trigger, (hold << 8) | point)
        fresh_phase(case, trio + others)
        for _ in range(2):
            for ctx_id in trio + others:
                if case.ctx[ctx_id].state == ref.ST_NC:
                    case.packet(ctx_id, kind="IR")
                else:
                    case.packet(ctx_id)
        case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.final()
    return case


def case_bist():
    case = Case("bist", 109, base=0x00200000, omode=1)
    rng = case.rng
    case.cmd(CMD_SOURCE, 10)
    ids = distinct_ids(rng, 20)
    for ctx_id in ids:
        case.new_flow(ctx_id, omode=1)
    traffic(case, ids, 30)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_BIST, 1)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)
    for ctx_id in ids[:6]:
        case.packet(ctx_id, payload=case.payload(8))
    case.cmd(CMD_BIST, 2)
    traffic(case, ids, 40)
    case.cmd(CMD_SYNC)

    # records queued behind a held fb_ready when BIST is asked for
    case.cmd(CMD_MARK, 0, 1)
    case.cmd(CMD_FB_HOLD, 0, 60000)
    for ctx_id in ids[:12]:
        case.packet(ctx_id, kind="IRDYN")
    case.cmd(CMD_BIST, 3)
    case.cmd(CMD_SYNC)
    traffic(case, ids, 30)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # over a hundred descriptors in use behind a held m_axis_tready, with runs of one flow
    case.cmd(CMD_MARK, 0, 2)
    case.cmd(CMD_SOURCE, 0)
    case.cmd(CMD_M_HOLD, 0, 4000)
    for _ in range(30):
        for ctx_id in ids[:4]:
            for _ in range(rng.randint(1, 3)):
                case.packet(ctx_id, payload=case.payload(rng.randint(0, 6)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # IPv4 header words that sum beyond 2^18 before the fold
    case.cmd(CMD_MARK, 0, 3)
    wide = distinct_ids(rng, 4, avoid=list(case.ctx))
    for ctx_id in wide:
        flow = case.new_flow(ctx_id, rnd=0, omode=1)
        ctx = case.ctx[ctx_id]
        while True:
            flow.ip_src = rng.getrandbits(32) | 0xFFC0FFC0
            flow.ip_dst = rng.getrandbits(32) | 0xFFC0FFC0
            flow.ip_id = rng.getrandbits(16) | 0xF000
            flow.ip_tos = 0xFF
            ctx.ip_src = flow.ip_src
            ctx.ip_dst = flow.ip_dst
            ctx.ip_id = flow.ip_id
            ctx.ip_tos = flow.ip_tos
            sums = [raw_ipv4_sum(flow, length, step) for length in (10, 11) for step in range(1, 9)]
            if all(0x40000 <= total < 0x70000 for total in sums):
                break
        # The low word of the destination is then set so that several of these sums carry out of
        # the first end-around fold, which takes the second fold with bit 18 of the sum set.
        lengths = [rng.choice((10, 11)) for _ in range(8)]
        flow.ip_dst &= 0xFFFF0000
        base = [raw_ipv4_sum(flow, length, step + 1) for step, length in enumerate(lengths)]
        best = max(range(0x10000), key=lambda low: sum(1 for total in base if folds_twice(total + low)))
        flow.ip_dst |= best
        ctx.ip_dst = flow.ip_dst
        case.words[-4:] = ctx.words()
        for length in lengths:
            case.packet(ctx_id, payload=case.payload(length), ts_step=0, uo_only=True)
    case.cmd(CMD_SYNC)

    # several packets waiting on a fill that ends in SLVERR
    case.cmd(CMD_MARK, 0, 4)
    failed = distinct_ids(rng, 2, avoid=list(case.ctx))
    for ctx_id in failed:
        case.new_flow(ctx_id, state=ref.ST_FC, omode=1)
        case.poisoned.add(ctx_id)
        case.cmd(CMD_DRAM_ERROR, 1, ctx_id)
        case.cmd(CMD_DRAM_HOLD, 1, ctx_id)
    for ctx_id in failed:
        for _ in range(4):
            case.packet(ctx_id, ts_step=0)
    case.cmd(CMD_DELAY, 0, 200)
    for ctx_id in failed:
        case.cmd(CMD_DRAM_HOLD, 0, ctx_id)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # packets of one flow right behind its IR, which wait while the IR is decoded
    case.cmd(CMD_MARK, 0, 5)
    case.cmd(CMD_SOURCE, 0)
    close = distinct_ids(rng, 6, avoid=list(case.ctx))
    for ctx_id in close:
        case.new_flow(ctx_id, omode=1)
        case.packet(ctx_id)
    case.cmd(CMD_SYNC)
    for _ in range(3):
        for ctx_id in close:
            case.packet(ctx_id, kind="IR", sn_jump=rng.randint(40, 300), ttl_change=True,
                        payload=case.payload(rng.randint(0, 8)))
            for _ in range(rng.randint(1, 3)):
                case.packet(ctx_id, payload=case.payload(rng.randint(0, 8)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # a few flows back to back with IR and IR-DYN packets among them, so that jobs queue
    case.cmd(CMD_MARK, 0, 6)
    for _ in range(240):
        ctx_id = rng.choice(close[:3])
        pick = rng.random()
        if pick < 0.08:
            case.packet(ctx_id, kind="IR", payload=case.payload(rng.randint(0, 4)))
        elif pick < 0.16:
            case.packet(ctx_id, kind="IRDYN", payload=case.payload(rng.randint(0, 4)))
        else:
            case.packet(ctx_id, payload=case.payload(rng.randint(0, 4)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # every descriptor in use by packets that wait on one held fill
    case.cmd(CMD_MARK, 0, 7)
    deep = distinct_ids(rng, 1, avoid=list(case.ctx))[0]
    case.new_flow(deep, omode=1)
    case.cmd(CMD_DRAM_HOLD, 1, deep)
    for _ in range(300):
        case.packet(deep, payload=case.payload(rng.randint(0, 4)))
    case.cmd(CMD_DELAY, 0, 3000)
    case.cmd(CMD_MIN_WAITING, 0, 256)
    case.cmd(CMD_DRAM_HOLD, 0, deep)
    case.cmd(CMD_SYNC)

    # one descriptor left beside a held fill, so packets of a cached flow still pass
    case.cmd(CMD_MARK, 0, 8)
    deep, hot = distinct_ids(rng, 2, avoid=list(case.ctx))
    while set_of(hot) == set_of(deep):
        hot = distinct_ids(rng, 1, avoid=list(case.ctx) + [deep])[0]
    case.new_flow(deep, omode=1)
    case.new_flow(hot, omode=1)
    case.packet(hot)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_DRAM_HOLD, 1, deep)
    for _ in range(255):
        case.packet(deep, payload=case.payload(rng.randint(0, 4)))
    for _ in range(3):
        case.packet(hot, payload=case.payload(rng.randint(0, 4)))
    case.cmd(CMD_DELAY, 0, 3000)
    case.cmd(CMD_MAX_PENDING, 0, 255)
    case.cmd(CMD_DRAM_HOLD, 0, deep)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # STATUS read as an IR enters with the ingress closing behind it and no line dirty. The
    # read starts 12 cycles after a fabric edge and the last beat 0 to 23 cycles after it, so
    # one of them samples STATUS in the cycle that the lookup enters the cache.
    case.cmd(CMD_MARK, 0, 9)
    probe = distinct_ids(rng, 1, avoid=list(case.ctx))[0]
    case.new_flow(probe, omode=1)
    for offset in range(24):
        case.cmd(CMD_FLUSH)
        case.cmd(CMD_IDLE_PROBE, 1)
        case.packet(probe, kind="IR", payload=case.payload(rng.randint(0, 8)))
        case.cmd(CMD_IDLE_PROBE, 2, offset)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    phase_second_bist_start(case)
    phase_test_mode(case)
    case.final()
    phase_flush_in_bist(case)
    return case


def case_random(seed, name="random", spacing=0):
    case = Case(name, seed, base=0x12340000 & ~0x1F, omode=1)
    rng = case.rng
    case.cmd(CMD_SOURCE, 30)
    case.cmd(CMD_SINK, 80, 70)
    case.cmd(CMD_DRAM_LATENCY, 1, 80)
    case.cmd(CMD_INTERLEAVE, 1)
    pool = [id_in_set(rng.randrange(64), rng.randrange(16)) for _ in range(200)]
    pool = sorted(set(pool))
    for ctx_id in pool:
        case.new_flow(ctx_id, state=rng.choice((ref.ST_NC, ref.ST_SC, ref.ST_FC, ref.ST_FC)),
                      omode=rng.getrandbits(1))
    for index in range(900):
        if index == 450:
            case.cmd(CMD_SYNC)
            case.set_omode(0)
        ctx_id = rng.choice(pool)
        ctx = case.ctx[ctx_id]
        pick = rng.random()
        if ctx.state == ref.ST_NC:
            case.packet(ctx_id, kind="IR" if pick < 0.8 else "IRDYN")
        elif pick < 0.08:
            case.packet(ctx_id, crc_fail=True)
        elif pick < 0.12:
            case.packet(ctx_id, kind="IRDYN")
        elif pick < 0.14:
            case.packet(ctx_id, kind="IR", crc_fail=rng.random() < 0.3)
        elif pick < 0.16 and ctx.udp_csum_on == 0 and ctx.state != ref.ST_NC:
            case.packet(ctx_id, kind="IR0")
        else:
            case.packet(ctx_id, sn_jump=rng.choice((1, 1, 1, 3, 17)))
        if rng.random() < 0.01:
            case.cmd(CMD_M_HOLD, 0, rng.randint(50, 400))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    phase_release_queue(case, spacing)
    case.final()
    return case


# PHASES ADDED TO THE CASES
def free_sets(case, count, avoid=()):
    used = {set_of(ctx_id) for ctx_id in list(case.ctx) + list(case.poisoned) + list(avoid)}
    sets = [cache_set for cache_set in range(256) if cache_set not in used]
    assert len(sets) >= count, len(sets)
    return sets[:count]


def job_mix_payload(case):
    if case.rng.random() < 0.05:
        return case.payload(case.rng.randint(200, 2000))
    return case.payload(case.rng.randint(0, 16))


def phase_release_queue(case, spacing=0):
    """One flow of profile 0x0001 sent back to back with IR and IR-DYN packets among its UO
    packets, with the output ready in half the cycles, then 24 flows in runs of one flow, and
    the 24 flows again with the output always ready. A lookup that waits for an earlier update
    of its line lets a third job reach the decoder after hold rises."""
    rng = case.rng
    case.cmd(CMD_SYNC)
    case.cmd(CMD_SOURCE, 0)
    phase_release_queue_directed(case, spacing)
    single = distinct_ids(rng, 1, avoid=list(case.ctx))
    many = distinct_ids(rng, 24, avoid=list(case.ctx) + single)
    for ctx_id in single + many:
        case.new_flow(ctx_id, profile=1, state=ref.ST_FC)
    for mark, ids, count, ready in ((1, single, 1500, 50), (2, many, 2000, 50), (3, many, 1500, 100)):
        case.cmd(CMD_SINK, ready, 100)
        case.cmd(CMD_MARK, 0, mark)
        sent = 0
        while sent < count:
            ctx_id = rng.choice(ids)
            for _ in range(rng.randint(8, 24)):
                pick = rng.random()
                kind = "IR" if pick < 0.2 else "IRDYN" if pick < 0.4 else "auto"
                case.packet(ctx_id, kind=kind, payload=job_mix_payload(case))
                sent += 1
        case.cmd(CMD_SYNC)
        case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)


def phase_release_queue_directed(case, spacing=0):
    """Both queues of the decoder filled at fixed cycles, with the input never idle. Flows F, G
    and H of profile 0x0001 are cached on empty sets and the block is left idle. With
    m_axis_tready held low, F gets an IR-DYN and four UO packets. The first UO waits in the
    data stage for the IR-DYN's update while hold is high, and the second UO waits there for
    the first one's update, so three lookups are open when hold is computed with two release
    entries free. With the output always ready, F then gets an IR-DYN and a UO, and a second
    IR-DYN of F is followed by UO packets of G and H. These two do not wait for its update,
    so all three jobs wait in the job queue while the IR-DYN is parsed. Idle input cycles
    before each packet (spacing) take the section off those cycles."""
    saved = case.rng
    # Own generator, so that the sections after this one stay as they were.
    case.rng = case.compressor.rng = random.Random(121)
    case.cmd(CMD_MARK, 0, 0)
    case.cmd(CMD_SINK, 100, 100)
    flows = [id_in_set(41, cache_set) for cache_set in free_sets(case, 3)]
    for ctx_id in flows:
        case.new_flow(ctx_id, profile=1, rnd=0, csum=0, state=ref.ST_FC)
        case.packet(ctx_id, payload=case.payload(4), uo_only=True)

    def send(ctx_id, kind):
        if kind == "UO":
            case.packet(ctx_id, payload=case.payload(4), prefer=("UO-0",), uo_only=True, ts_step=0, gap=spacing)
        else:
            case.packet(ctx_id, kind=kind, payload=case.payload(4), gap=spacing)

    # release queue
    first, second, third = flows
    case.cmd(CMD_SYNC)
    case.cmd(CMD_DELAY, 0, 200)
    case.cmd(CMD_M_HOLD, 0, 80)
    for kind in ("IRDYN", "UO", "UO", "UO", "UO"):
        send(first, kind)

    # job queue
    case.cmd(CMD_SYNC)
    case.cmd(CMD_DELAY, 0, 200)
    for ctx_id, kind in ((first, "IRDYN"), (first, "UO"), (first, "IRDYN"), (second, "UO"), (third, "UO")):
        send(ctx_id, kind)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.rng = case.compressor.rng = saved


def phase_lost_line_hits(case):
    """Flows A and W share a set, both dirty and W used last. Y misses on that set, evicts A and
    its fill ends in an error on some beats, R beats coming 1 to 3 cycles after the AR. A UO packet
    of W follows 17 to 49 cycles behind Y's, across Y's replay, and must hit on W's own line."""
    rng = case.rng
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 6)
    case.cmd(CMD_SOURCE, 0)
    case.cmd(CMD_DRAM_LATENCY, 1, 3)
    # A's B response comes late, so Y's entry stays open after its replay.
    case.cmd(CMD_DRAM_STEADY, 1, 40)
    gaps = list(range(16, 49))
    sets = free_sets(case, len(gaps) + 1)
    for index, gap in enumerate(gaps):
        a, w, y = (id_in_set(tag, sets[index]) for tag in (50, 51, 52))
        other = id_in_set(index, sets[-1])
        for ctx_id in (a, w, y, other):
            case.new_flow(ctx_id, state=ref.ST_FC)
        case.poisoned.add(y)
        case.cmd(CMD_DRAM_ERROR, (1, 4, 3)[index % 3], y)
        case.packet(a, payload=case.payload(rng.randint(0, 8)))
        case.cmd(CMD_SYNC)
        case.packet(w, payload=case.payload(rng.randint(0, 8)))
        case.cmd(CMD_SYNC)
        case.packet(y, payload=case.payload(rng.randint(0, 4)), ts_step=0)
        case.packet(w, payload=case.payload(rng.randint(0, 4)), gap=gap)
        # A replay of another entry follows, then an IR of W, which decodes whatever W's line
        # holds, so that a lost packet of W shows as the wrong output and not only as a missing one.
        case.packet(other, payload=case.payload(rng.randint(0, 4)), gap=4)
        case.packet(w, kind="IR", payload=case.payload(rng.randint(0, 4)), gap=40)
        case.cmd(CMD_SYNC)
    case.cmd(CMD_DRAM_STEADY, 0)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)


def phase_two_errors_one_cycle(case):
    """A fill with SLVERR on every beat and the write-back of its victim with SLVERR on B, the B
    swept across the cycles around the fill's last beat. Each burst counts once in event 7."""
    rng = case.rng
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 5)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.cmd(CMD_SOURCE, 0)
    trials = [(read, write) for read in (3, 4, 5) for write in range(0, 18)]
    sets = free_sets(case, len(trials))
    for (read, write), cache_set in zip(trials, sets):
        a, b, y = (id_in_set(tag, cache_set) for tag in (54, 55, 56))
        for ctx_id in (a, b, y):
            case.new_flow(ctx_id, state=ref.ST_FC)
        case.cmd(CMD_DRAM_LATENCY, read, read)
        case.cmd(CMD_DRAM_STEADY, 1, write)
        case.packet(a, payload=case.payload(rng.randint(0, 8)))
        case.cmd(CMD_SYNC)
        case.packet(b, payload=case.payload(rng.randint(0, 8)))
        case.cmd(CMD_SYNC)
        case.poisoned.add(y)
        case.cmd(CMD_DRAM_ERROR, 2, a)
        case.cmd(CMD_DRAM_ERROR, 3, y)
        case.packet(y, payload=case.payload(rng.randint(0, 4)), ts_step=0)
        case.cmd(CMD_SYNC)
        case.cmd(CMD_AXI_ERRORS, 1, 2)
        case.cmd(CMD_DRAM_ERROR, 0, a)
    case.cmd(CMD_DRAM_STEADY, 0)
    case.cmd(CMD_DRAM_LATENCY, 5, 50)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)


def phase_replay_before_cell(case):
    """Flow F (profile 0x0002, O-mode, UDP checksum on) misses with a UOR-2 P1. P2, a UO-0 of 61
    octets in 8 beats with idle cycles between its beats, follows at every distance around P1's
    replay, so that it joins the entry's list before its first cell is written."""
    rng = case.rng
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 0x0B)
    cache_set = free_sets(case, 1)[0]
    trio = [id_in_set(tag, cache_set) for tag in (30, 31, 32)]
    for ctx_id in trio:
        case.new_flow(ctx_id, profile=2, rnd=0, csum=1, state=ref.ST_FC, omode=1)
    case.cmd(CMD_SOURCE, 0)
    case.cmd(CMD_DRAM_LATENCY, 20, 20)
    case.cmd(CMD_DRAM_STEADY, 1, 8)
    index = 0
    for spacing in (2, 3):
        for delay in range(0, 64):
            ctx_id = trio[index % 3]
            index += 1
            case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)), prefer=("UOR-2",), uo_only=True)
            result = case.packet(ctx_id, payload=case.payload(58), prefer=("UO-0",), uo_only=True, gap=delay,
                                 spacing=spacing)
            assert result.comp_length == 3 and result.output is not None
            case.cmd(CMD_SYNC)
    case.cmd(CMD_DRAM_STEADY, 0)
    case.cmd(CMD_DRAM_LATENCY, 10, 60)
    case.cmd(CMD_SOURCE, 20)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)


def phase_reset_reopen(case):
    """The context table at 0x4C500000 and 24 flows with misses, then core resets of 8 to 18
    cycles in mid-traffic. Software writes CONTEXT_BASE and CTRL again 3 to 16 us after the
    registers answer, while the forward link goes on offering packets."""
    case.cmd(CMD_SYNC)
    old = list(case.ctx)
    case.final()
    case.ctx = {}
    case.flows = {}
    case.cmd(CMD_MARK, 0, 9)
    case.cmd(CMD_BASE, 1, 0x4C500000)
    case.cmd(CMD_SOURCE, 10)
    case.cmd(CMD_DRAM_LATENCY, 5, 40)
    sets = free_sets(case, 8, avoid=old)
    ids = [id_in_set(tag, cache_set) for cache_set in sets for tag in (60, 61, 62)]
    fresh_phase(case, ids)
    traffic(case, ids, 60)
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    for microseconds, extra in ((3, 0), (7, 4), (11, 7), (16, 10)):
        case.cmd(CMD_REOPEN, 0, microseconds * 120)
        traffic(case, ids, 80)
        case.reset(1, TRIGGER_CYCLES, 120, extra=extra)
        fresh_phase(case, ids)
        traffic(case, ids, 80)
        case.cmd(CMD_SYNC)
        case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)
    case.cmd(CMD_REOPEN, 0, 0)


def phase_second_bist_start(case):
    """A second BIST start sampled by the core near the last cycle of a test, at each
    distance from the first start around it."""
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 0x0A)
    for distance in range(10240, 10256):
        case.cmd(CMD_BIST, 4, distance)


# Solid and checkerboard backgrounds read as a tag byte {valid, dirty, tag[5:0]}.
BACKGROUND_TAGS = (0x3F, 0x2A, 0x15, 0x00)
RESERVED_MASK = ((1 << 30) - 1) << 226
FLUSH_EARLY = 1000
FLUSH_NEAR_END = 10000


def ir_ignores_old_context(case, ctx_id):
    """An IR with the dynamic chain decodes alike over any line the background leaves."""
    flow = case.flows[ctx_id].copy()
    ref.advance_flow(random.Random(ctx_id), flow)
    data = ref.ir_packet(flow, dynamic=True) + bytes(4)
    outcomes = []
    for line in (case.ctx[ctx_id].pack(), (1 << 256) - 1, 0, int("aa" * 32, 16), int("55" * 32, 16)):
        ctx = ref.Context.unpack(line)
        result = case.decompressor.decode(ctx, ctx_id, data, len(data))
        outcomes.append((result.output, result.feedback, result.events, ctx.pack() & ~RESERVED_MASK))
    return all(outcome == outcomes[0] for outcome in outcomes)


def phase_flush_in_bist(case):
    """A flush written in the same write as a start from idle, early in a test and near its end.
    Each may write test background over lines of the table, so the flows that had contexts before
    are re-established with IR packets, and flows whose contexts software writes after the test
    must find no line of the background left in the cache. Their tags are those that the
    backgrounds form, so that background lines would hit, and the all-ones tag is spread over
    every eighth set because the walk may reach only part of the sets while the background
    reads as dirty."""
    rng = case.rng
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 0x0D)
    used = set(case.ctx) | case.poisoned
    spread = [id_in_set(0x3F, cache_set) for cache_set in range(256)]
    old = [ctx_id for ctx_id in spread[0::8] if ctx_id not in used]
    fresh = [ctx_id for ctx_id in spread[4::8] if ctx_id not in used]
    others = [id_in_set(tag, cache_set) for tag in BACKGROUND_TAGS[1:] for cache_set in rng.sample(range(256), 4)]
    others = [ctx_id for ctx_id in others if ctx_id not in used]
    old += others[0::2]
    fresh += others[1::2]
    for ctx_id in old:
        case.new_flow(ctx_id, omode=1)
        assert ir_ignores_old_context(case, ctx_id)
    for ctx_id in old:
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 8)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_BIST, 5)
    case.cmd(CMD_BIST, 6, FLUSH_EARLY)
    case.cmd(CMD_BIST, 6, FLUSH_NEAR_END)

    for ctx_id in fresh:
        case.new_flow(ctx_id, omode=1)
    for ctx_id in old:
        case.packet(ctx_id, kind="IR", payload=case.payload(rng.randint(0, 8)))
    mix = [ctx_id for ctx_id in old + fresh for _ in range(2)]
    rng.shuffle(mix)
    for ctx_id in mix:
        case.packet(ctx_id, payload=case.payload(rng.randint(0, 8)))
    case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS)

    # The reserved bits of a re-established flow keep whatever the background left.
    case.cmd(CMD_FLUSH)
    for ctx_id in sorted(old + fresh):
        ctx = case.ctx[ctx_id]
        mask = ctx.compare_mask()
        if ctx_id in old:
            mask = [word & ~(RESERVED_MASK >> (64 * k)) for k, word in enumerate(mask)]
        case.words.append((REC_FINAL << 56) | ctx_id)
        case.words += ctx.words()
        case.words += mask


def phase_test_mode(case):
    """Test mode with scan_en low, the capture configuration of scan, in which the reset ports
    bypass their synchronizers and the block runs as usual. Three flows on each of four empty
    sets miss in turn, so fills and the write-backs of the lines they evict pass the AXI port,
    and the flush writes back the rest before test mode ends."""
    rng = case.rng
    case.cmd(CMD_SYNC)
    case.cmd(CMD_MARK, 0, 0x0C)
    sets = free_sets(case, 4)
    for cache_set in sets:
        for tag in (36, 37, 38):
            case.new_flow(id_in_set(tag, cache_set), omode=1)
    case.cmd(CMD_TEST_MODE, 1)
    cache = CacheSim()
    misses = 0
    for cache_set in sets:
        x, y, z = (id_in_set(tag, cache_set) for tag in (36, 37, 38))
        for ctx_id in (x, y, z, x, x, y, z):
            hit = cache.access(ctx_id)
            misses += 0 if hit else 1
            events = (1 << ref.EV_HIT) if hit else (1 << ref.EV_MISS) | (1 << ref.EV_FILL)
            case.packet(ctx_id, payload=case.payload(rng.randint(0, 7)), cache_events=events)
            case.cmd(CMD_SYNC)
    case.cmd(CMD_COUNTERS, 0, CHECKED_EVENTS | (1 << ref.EV_HIT) | (1 << ref.EV_MISS) | (1 << ref.EV_FILL))
    # Every packet writes its line, so each fill is written back once, by eviction or by the flush.
    case.cmd(CMD_FLUSH)
    case.cmd(CMD_TEST_MODE, 0, (misses << 16) | misses)


CASES = {
    "throughput": case_throughput,
    "latency": case_latency,
    "workload": case_workload,
    "misses": case_misses,
    "crc_feedback": case_crc_feedback,
    "errors": case_errors,
    "resets_traffic": case_resets_traffic,
    "resets_axi": case_resets_axi,
    "bist": case_bist,
    "random": lambda: case_random(110),
    # section 0 off its cycles, for make queuecover-fails
    "random_spaced": lambda: case_random(110, "random_spaced", spacing=8),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    ref.check_known_answers()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        case = CASES[name]()
        path, count = case.write(args.out)
        print("%-16s %6d packets %6d outputs %5d records %7d words" %
              (name, case.packets, case.outputs, case.records, count))


if __name__ == "__main__":
    main()
