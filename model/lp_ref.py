import zlib
from itertools import combinations
from dataclasses import dataclass, field

# SIZES
NUM_VC = 4
MAX_VC = 6
SLOTS = 4
FRAME_WORDS = 5
SEQ_MOD = 128
COUNT_MOD = 128
WINDOW = 64
TXQ_DEPTH = 8
VCQ_DEPTH = 128
VCQ_RESERVED = 4
BAD_CRC_LIMIT = 16
TRAIN_MARK = 0xA5C

WORD_MASK = (1 << 128) - 1
PAYLOAD_MASK = (1 << 128) - 1


# FLIT AND SIDEBAND
def make_sideband(head, tail, vc, route, poison=0, spare=0):
    return (head & 1) | (tail & 1) << 1 | (vc & 7) << 2 | (route & 3) << 5 | (poison & 1) << 7 | (spare & 0xFF) << 8


def make_flit(payload, head, tail, vc, route, poison=0, spare=0):
    return (make_sideband(head, tail, vc, route, poison, spare) << 128) | (payload & PAYLOAD_MASK)


def flit_payload(flit):
    return flit & PAYLOAD_MASK


def flit_sideband(flit):
    return flit >> 128


def flit_head(flit):
    return flit_sideband(flit) & 1


def flit_tail(flit):
    return flit_sideband(flit) >> 1 & 1


def flit_vc(flit):
    return flit_sideband(flit) >> 2 & 7


def flit_route(flit):
    return flit_sideband(flit) >> 5 & 3


def flit_poison(flit):
    return flit_sideband(flit) >> 7 & 1


# CONTROL WORD
@dataclass
class Control:
    sidebands: list = field(default_factory=lambda: [0] * SLOTS)
    slot_valid: int = 0
    seq: int = 0
    ack: int = 0
    nack: int = 0
    credit_vc: int = 0
    credit_count: int = 0
    crc: int = 0


def pack_control(control):
    word = control.crc & 0xFFFFFFFF
    for s in range(SLOTS):
        word |= (control.sidebands[s] & 0xFFFF) << (32 + 16 * s)
    word |= (control.slot_valid & 0xF) << 96
    word |= (control.seq & 0x7F) << 100
    word |= (control.ack & 0x7F) << 107
    word |= (control.nack & 1) << 114
    word |= (control.credit_vc & 7) << 115
    word |= (control.credit_count & 0x7F) << 118
    return word


def unpack_control(word):
    return Control(
        sidebands=[word >> (32 + 16 * s) & 0xFFFF for s in range(SLOTS)],
        slot_valid=word >> 96 & 0xF,
        seq=word >> 100 & 0x7F,
        ack=word >> 107 & 0x7F,
        nack=word >> 114 & 1,
        credit_vc=word >> 115 & 7,
        credit_count=word >> 118 & 0x7F,
        crc=word & 0xFFFFFFFF,
    )


# CRC
def frame_crc(data_words, control_word):
    message = b"".join((w & WORD_MASK).to_bytes(16, "little") for w in data_words)
    message += (control_word >> 32 & ((1 << 96) - 1)).to_bytes(12, "little")
    return zlib.crc32(message) & 0xFFFFFFFF


def build_frame(slots, seq=0, ack=0, nack=0, credit_vc=0, credit_count=0):
    """Return the five link words of a frame. Slots hold a flit or None."""
    data_words = []
    control = Control(seq=seq, ack=ack, nack=nack, credit_vc=credit_vc, credit_count=credit_count)
    for s, flit in enumerate(slots):
        if flit is None:
            data_words.append(0)
        else:
            data_words.append(flit_payload(flit))
            control.sidebands[s] = flit_sideband(flit)
            control.slot_valid |= 1 << s
    if control.slot_valid == 0:
        control.seq = 0
    word = pack_control(control)
    control.crc = frame_crc(data_words, word)
    return data_words + [word | control.crc]


def check_frame(words):
    """Return (crc good, control fields, flits of the valid slots in slot order)."""
    control = unpack_control(words[4])
    good = frame_crc(words[:4], words[4]) == control.crc
    flits = []
    for s in range(SLOTS):
        if control.slot_valid >> s & 1:
            flits.append(control.sidebands[s] << 128 | words[s])
    return good, control, flits


# TRAINING
@dataclass
class Training:
    core_reset: int = 0
    rx_aligned: int = 0
    reset_seen: int = 0
    expected: int = 0
    accepted: list = field(default_factory=lambda: [0] * MAX_VC)
    freed: list = field(default_factory=lambda: [0] * MAX_VC)


def pack_training(block):
    payload = (block.core_reset & 1) | (block.rx_aligned & 1) << 1 | (block.reset_seen & 1) << 2
    payload |= (block.expected & 0x7F) << 8
    for v in range(MAX_VC):
        payload |= (block.accepted[v] & 0x7F) << (16 + 8 * v)
        payload |= (block.freed[v] & 0x7F) << (64 + 8 * v)
    return payload


def unpack_training(payload):
    return Training(
        core_reset=payload & 1,
        rx_aligned=payload >> 1 & 1,
        reset_seen=payload >> 2 & 1,
        expected=payload >> 8 & 0x7F,
        accepted=[payload >> (16 + 8 * v) & 0x7F for v in range(MAX_VC)],
        freed=[payload >> (64 + 8 * v) & 0x7F for v in range(MAX_VC)],
    )


def lane_field(lane, odd):
    """Bits [17:16] of a training word on a lane: its number in an even block, the complement in an odd one."""
    return 3 - lane if odd else lane


def training_words(payload, odd=False):
    words = []
    for index in range(4):
        word = 0
        for lane in range(4):
            chunk = payload >> (64 * index + 16 * lane) & 0xFFFF
            word |= (TRAIN_MARK << 20 | index << 18 | lane_field(lane, odd) << 16 | chunk) << (32 * lane)
        words.append(word)
    return words


def training_stream(payloads):
    """Return the words of one training: blocks alternate even and odd, the first one even."""
    words = []
    for number, payload in enumerate(payloads):
        words += training_words(payload, odd=number % 2 == 1)
    return words


def is_training_word(word):
    """All four lanes carry the marker with one index."""
    lanes = [word >> (32 * lane) & 0xFFFFFFFF for lane in range(4)]
    marked = all(lane_word >> 20 == TRAIN_MARK for lane_word in lanes)
    return marked and len({lane_word >> 18 & 3 for lane_word in lanes}) == 1


def training_payload(words):
    """Return the block payload of four training words, or None if they do not form a block. The lane
    fields of a block are all even or all odd."""
    payload = 0
    parities = set()
    for index, word in enumerate(words):
        for lane in range(4):
            lane_word = word >> (32 * lane) & 0xFFFFFFFF
            if lane_word >> 20 != TRAIN_MARK or lane_word >> 18 & 3 != index:
                return None
            field = lane_word >> 16 & 3
            if field not in (lane_field(lane, False), lane_field(lane, True)):
                return None
            parities.add(field != lane)
            payload |= (lane_word & 0xFFFF) << (64 * index + 16 * lane)
    return payload if len(parities) == 1 else None


def parse_link_words(words):
    """Split the words that reach the link side into ("block", payload) and ("frame", five words) in
    arrival order. The stream starts in training. There every training word counts, and the first word
    that is not one is slot 0 of a frame. In data mode a training word counts only in the place of the
    control word, where it drops the frame. A block counts only when it arrived whole from index 0."""
    events = []
    data_mode = False
    frame = []
    block = []
    for word in words:
        if is_training_word(word) and (not data_mode or len(frame) == 4):
            data_mode = False
            frame = []
            index = word >> 18 & 3
            block = block + [word] if index == len(block) else ([word] if index == 0 else [])
            if len(block) == 4:
                payload = training_payload(block)
                if payload is not None:
                    events.append(("block", payload))
                block = []
            continue
        data_mode = True
        block = []
        frame.append(word)
        if len(frame) == 5:
            events.append(("frame", frame))
            frame = []
    return events


# SECDED
# Data bits 0 to 55 take the weight-3 columns in lexicographic order of their row triples, 56 to 63
# the column 0xF4 rotated left by 0 to 7 and 64 to 71 the column 0xF2 rotated the same way. Every row
# then covers 31 data bits.
def _rotate(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


SECDED_COLUMNS = [sum(1 << r for r in rows) for rows in combinations(range(8), 3)]
SECDED_COLUMNS += [_rotate(0xF4, i) for i in range(8)] + [_rotate(0xF2, i) for i in range(8)]
SECDED_ROWS = [sum(1 << j for j, column in enumerate(SECDED_COLUMNS) if column >> r & 1) for r in range(8)]
_SYNDROME_BIT = {column: j for j, column in enumerate(SECDED_COLUMNS)}


def _parity(value):
    return bin(value).count("1") & 1


def secded_encode(data):
    return sum(_parity(data & SECDED_ROWS[r]) << r for r in range(8))


def secded_decode(data, check):
    """Return (corrected data, corrected, detected). Uncorrectable words pass through unchanged."""
    syndrome = secded_encode(data) ^ check
    if syndrome == 0:
        return data, 0, 0
    if syndrome in _SYNDROME_BIT:
        return data ^ (1 << _SYNDROME_BIT[syndrome]), 1, 0
    if bin(syndrome).count("1") == 1:
        return data, 1, 0
    return data, 0, 1


def encode_flit(flit):
    """Return the 160-bit stored word {check1, check0, flit}."""
    low = flit & ((1 << 72) - 1)
    high = flit >> 72
    return secded_encode(high) << 152 | secded_encode(low) << 144 | flit


def decode_stored(stored):
    """Return (flit, corrected, detected) of a 160-bit stored word. A detected error sets poison."""
    flit = stored & ((1 << 144) - 1)
    low, corrected_low, detected_low = secded_decode(flit & ((1 << 72) - 1), stored >> 144 & 0xFF)
    high, corrected_high, detected_high = secded_decode(flit >> 72, stored >> 152 & 0xFF)
    flit = high << 72 | low
    detected = detected_low | detected_high
    if detected:
        flit |= 1 << 135
    return flit, corrected_low | corrected_high, detected


# LINK END
class LinkEnd:
    """Frame-level rules of one link end in data mode: sender, receiver and their credits."""

    def __init__(self, num_vc=NUM_VC, window=WINDOW, depth=VCQ_DEPTH, reserved=VCQ_RESERVED):
        self.num_vc = num_vc
        self.window = window
        self.depth = depth
        self.reserved = reserved
        self.tx_queue = [[] for _ in range(num_vc)]
        self.next_seq = 0
        self.acked = 0
        self.retry = {}
        self.replay = []
        self.sent = [0] * num_vc
        self.far_freed = [0] * num_vc
        self.reported = [0] * num_vc
        self.credit_pointer = 0
        self.expected = 0
        self.nack_outstanding = False
        self.nack_request = False
        self.accepted = [0] * num_vc
        self.freed = [0] * num_vc
        self.queue = [[] for _ in range(num_vc)]
        self.crc_errors = 0
        self.seq_errors = 0
        self.replays = 0

    # sender
    def outstanding(self, v):
        return (self.sent[v] - self.far_freed[v]) % COUNT_MOD

    def credit_ok(self, v):
        shared = sum(max(0, self.outstanding(u) - self.reserved) for u in range(self.num_vc))
        return self.outstanding(v) < self.reserved or shared < self.depth - self.num_vc * self.reserved

    def window_open(self):
        return (self.next_seq - self.acked) % SEQ_MOD < self.window

    def take_flit(self, slot):
        for i in range(self.num_vc):
            v = (slot + i) % self.num_vc
            if self.tx_queue[v] and self.credit_ok(v):
                self.sent[v] = (self.sent[v] + 1) % COUNT_MOD
                return self.tx_queue[v].pop(0)
        return None

    def credit_field(self):
        changed = [v for v in range(self.num_vc) if self.freed[v] != self.reported[v]]
        for i in range(self.num_vc):
            v = (self.credit_pointer + i) % self.num_vc
            if not changed or v in changed:
                break
        self.credit_pointer = (v + 1) % self.num_vc
        self.reported[v] = self.freed[v]
        return v, self.freed[v]

    def next_frame(self):
        """Return the five words of the next frame this end sends."""
        credit_vc, credit_count = self.credit_field()
        nack = int(self.nack_request)
        self.nack_request = False
        if self.replay:
            seq = self.replay.pop(0)
            slots = self.retry[seq]
        else:
            slots = [None] * SLOTS
            if self.window_open():
                slots = [self.take_flit(s) for s in range(SLOTS)]
            seq = self.next_seq
            if any(flit is not None for flit in slots):
                self.retry[seq] = slots
                self.next_seq = (self.next_seq + 1) % SEQ_MOD
        return build_frame(slots, seq, self.expected, nack, credit_vc, credit_count)

    def start_replay(self, start):
        self.replays += 1
        self.replay = []
        seq = start
        while seq != self.next_seq:
            self.replay.append(seq)
            seq = (seq + 1) % SEQ_MOD

    def timer_expired(self):
        if self.acked != self.next_seq:
            self.start_replay(self.acked)

    # receiver
    def receive_frame(self, words):
        """Apply one received frame and return the flits delivered to the VC queue."""
        good, control, flits = check_frame(words)
        if not good:
            self.crc_errors += 1
            self.request_nack()
            return []

        if (control.ack - self.acked) % SEQ_MOD <= (self.next_seq - self.acked) % SEQ_MOD:
            while self.acked != control.ack:
                self.retry.pop(self.acked, None)
                self.acked = (self.acked + 1) % SEQ_MOD
            self.replay = [seq for seq in self.replay if seq in self.retry]
            if control.nack and control.ack != self.next_seq:
                self.start_replay(control.ack)
        if control.credit_vc < self.num_vc:
            self.far_freed[control.credit_vc] = control.credit_count

        if control.slot_valid == 0:
            return []
        if control.seq != self.expected:
            self.seq_errors += 1
            self.request_nack()
            return []
        for flit in flits:
            v = flit_vc(flit)
            assert sum(len(q) for q in self.queue) < self.depth, "VC queue overflow"
            self.queue[v].append(flit)
            self.accepted[v] = (self.accepted[v] + 1) % COUNT_MOD
        self.expected = (self.expected + 1) % SEQ_MOD
        self.nack_outstanding = False
        return flits

    def request_nack(self):
        if not self.nack_outstanding:
            self.nack_outstanding = True
            self.nack_request = True

    def free(self, v):
        flit = self.queue[v].pop(0)
        self.freed[v] = (self.freed[v] + 1) % COUNT_MOD
        return flit


def run_link(seed, flits=400, error_rate=0.05, drop_rate=0.02, timeout=40):
    """Run two ends over a channel that corrupts and drops frames, A sending and B freeing at
    random, and return the faults found."""
    import random
    rng = random.Random(seed)
    a, b = LinkEnd(), LinkEnd()
    offered = []
    for n in range(flits):
        v = rng.randrange(NUM_VC)
        offered.append(make_flit(rng.getrandbits(128), 1, 1, v, rng.randrange(4), spare=n & 0xFF))
    pending = list(offered)
    delivered = [[] for _ in range(NUM_VC)]
    idle_a = idle_b = 0
    faults = []
    for cycle in range(flits * 20):
        while pending and len(a.tx_queue[flit_vc(pending[0])]) < TXQ_DEPTH:
            flit = pending.pop(0)
            a.tx_queue[flit_vc(flit)].append(flit)

        for sender, receiver in ((a, b), (b, a)):
            words = sender.next_frame()
            if rng.random() < drop_rate:
                continue
            if rng.random() < error_rate:
                words[rng.randrange(FRAME_WORDS)] ^= 1 << rng.randrange(128)
            for flit in receiver.receive_frame(words):
                if receiver is b:
                    delivered[flit_vc(flit)].append(flit)

        for v in range(NUM_VC):
            if b.queue[v] and rng.random() < 0.6:
                b.free(v)
        idle_a = 0 if a.acked == a.next_seq else idle_a + 1
        if idle_a >= timeout:
            a.timer_expired()
            idle_a = 0
        if not pending and all(not q for q in a.tx_queue) and a.acked == a.next_seq \
                and all(not q for q in b.queue) and a.sent == a.far_freed:
            break

    expected = [[f for f in offered if flit_vc(f) == v] for v in range(NUM_VC)]
    if delivered != expected:
        faults.append("delivered flits differ from those offered")
    if a.sent != a.far_freed:
        faults.append("credits not all returned")
    if a.acked != a.next_seq:
        faults.append("window not empty at the end")
    return faults


def check_training(seed):
    """Send a training, frames whose flits look like training words and a second training, each of two
    blocks and followed by an idle frame, and return the faults found in what the link side takes."""
    import random
    rng = random.Random(seed)
    faults = []
    payloads = [rng.getrandbits(224) for _ in range(4)]
    for odd in (False, True):
        if training_payload(training_words(payloads[0], odd)) != payloads[0]:
            faults.append("block of parity %d does not decode" % odd)
    stream = training_stream(payloads[:2])
    fields = [[word >> (32 * lane + 16) & 3 for lane in range(4)] for word in stream]
    if fields[0] != [0, 1, 2, 3] or any(a == b for a, b in zip(fields[0], fields[4])):
        faults.append("a training does not start with an even block followed by an odd one")
    frames = training_stream(payloads[:2]) + build_frame([None] * SLOTS)
    sent_flits = []
    for _ in range(rng.randrange(1, 4)):
        slots = []
        for slot in range(SLOTS):
            index = rng.randrange(4)
            odd = rng.randrange(2)
            payload = 0
            for lane in range(4):
                lane_word = TRAIN_MARK << 20 | index << 18 | lane_field(lane, odd) << 16 | rng.getrandbits(16)
                payload |= lane_word << (32 * lane)
            flit = make_flit(payload, 1, 1, rng.randrange(NUM_VC), 0)
            slots.append(flit)
            sent_flits.append(flit)
        frames += build_frame(slots)
    events = parse_link_words(frames + training_stream(payloads[2:]) + build_frame([None] * SLOTS))
    taken_flits = []
    for kind, value in events:
        if kind == "frame":
            good, _, flits = check_frame(value)
            if not good:
                faults.append("frame taken with a bad CRC")
            taken_flits += flits
    if taken_flits != sent_flits:
        faults.append("flits that look like training words were not taken as data")
    if [value for kind, value in events if kind == "block"] != payloads[:2] + payloads[3:]:
        faults.append("blocks other than both of the first training and the second of the next were parsed")
    if [kind for kind, _ in events][-1:] != ["frame"]:
        faults.append("the idle frame after the training was not taken")
    return faults


if __name__ == "__main__":
    import sys
    failed = 0
    for seed in range(20):
        faults = run_link(seed) + check_training(seed)
        if faults:
            failed += 1
            print("seed %d: %s" % (seed, "; ".join(faults)))
    print("%d passed, %d failed" % (20 - failed, failed))
    sys.exit(1 if failed else 0)
