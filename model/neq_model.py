import json

import numpy as np

SYMBOLS = 48
LANES = 8
NEURONS = 6
INPUTS = 12
LATENCY = 12
TIME_MASK = 0xFFFF
WEIGHT_MIN = -8192
WEIGHT_MAX = 8191

# gray code of the reference symbol to its PAM4 level
LEVEL_OF_CODE = np.array([-24, -8, 24, 8], dtype=np.int64)

# cycles after the period's first word is sampled
STORE_CYCLE = 11
LOAD_CYCLE = 15
SWITCH_CYCLE = 20
CFG_HOLD_LAST = 20
ADAPT_WORD = 16

# line reset: outputs unknown until the synchronized reset has acted
RESET_UNKNOWN = 5

ID_VALUE = 0x4E455131

OP_WRITE_ROW = 1
OP_READ_ROW = 2
OP_SET_VALID = 3
OP_CLEAR_VALID = 4
OP_LOCK = 5
OP_CONFIG = 6
OP_READ_STATUS = 7
OP_CLEAR_STATUS = 8


class Coefficients:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        # the window keeps 6 current and 2 following samples at any tap count
        self.taps = int(data["COEF_TAPS"])
        if not 12 <= self.taps <= 24:
            raise ValueError("coefficients are for %d taps" % self.taps)
        self.h1_shift = int(data["H1_SHIFT"])
        self.h1_bias_shift = int(data["H1_BIAS_SHIFT"])
        self.h2_shift = int(data["H2_SHIFT"])
        self.h2_bias_shift = int(data["H2_BIAS_SHIFT"])
        self.h1_weight = np.array(data["H1_WEIGHT"], dtype=np.int64).reshape(12, self.taps)
        self.h1_bias = np.array(data["H1_BIAS"], dtype=np.int64).reshape(12)
        self.h2_weight = np.array(data["H2_WEIGHT"], dtype=np.int64).reshape(8, 12)
        self.h2_bias = np.array(data["H2_BIAS"], dtype=np.int64).reshape(8)
        self.out_default = np.array(data["OUT_DEFAULT"], dtype=np.int64).reshape(NEURONS, INPUTS)
        self.gear_early = int(data["GEAR_EARLY_DEFAULT"])
        self.gear_late = int(data["GEAR_LATE_DEFAULT"])
        self.gear_dd = int(data["GEAR_DD_DEFAULT"])
        self.late_start = int(data["LATE_START_DEFAULT"])

    def gear_register(self):
        return self.gear_early | self.gear_late << 4 | self.gear_dd << 8 | self.late_start << 16


class Config:
    def __init__(self, seed, gear):
        self.seed = seed & 0x7FFFFFFF
        self.gear_early = gear & 0xF
        self.gear_late = gear >> 4 & 0xF
        self.gear_dd = gear >> 8 & 0xF
        self.late_start = gear >> 16 & 0xFFF


# network

def windows(words, taps):
    past = taps - 8
    count = len(words)
    previous = np.vstack([np.zeros((1, SYMBOLS), dtype=np.int64), words[:-1]])
    following = np.vstack([words[1:], np.zeros((1, SYMBOLS), dtype=np.int64)])
    extended = np.hstack([previous, words, following[:, :2]])
    index = 6 * np.arange(LANES)[:, None] - past + np.arange(taps)[None, :] + SYMBOLS
    return extended[:, index].reshape(count, LANES, taps)


def hidden_layers(taps, coefficients):
    acc1 = np.einsum("nkt,ht->nkh", taps, coefficients.h1_weight)
    acc1 = acc1 + (coefficients.h1_bias << coefficients.h1_bias_shift)
    h1 = np.clip((acc1 + (1 << (coefficients.h1_shift - 1))) >> coefficients.h1_shift, 0, 15)
    acc2 = np.einsum("nkh,mh->nkm", h1, coefficients.h2_weight)
    acc2 = acc2 + (coefficients.h2_bias << coefficients.h2_bias_shift)
    return np.clip((acc2 + (1 << (coefficients.h2_shift - 1))) >> coefficients.h2_shift, 0, 15)


def output_inputs(taps, h2):
    past = taps.shape[-1] - 8
    count = len(taps)
    x = np.zeros((count, LANES, NEURONS, INPUTS), dtype=np.int64)
    x[:, :, :, 0:8] = h2[:, :, None, :]
    for j in range(NEURONS):
        x[:, :, j, 8:11] = taps[:, :, past + j - 1:past + j + 2]
    x[:, :, :, 11] = 8
    return x


def soft_symbols(weights, x):
    accumulator = np.einsum("kji,kji->kj", weights, x)
    return np.clip((accumulator + 128) >> 8, -32, 31)


def decide(y):
    return np.where(y < -16, -24, np.where(y < 0, -8, np.where(y < 16, 8, 24)))


def gear_shift(product, gear):
    if gear == 0:
        return product
    return (product + (1 << (gear - 1))) >> gear


# preamble reference

def prbs_bits(seed, count):
    state = seed & 0x7FFFFFFF
    bits = np.zeros(count, dtype=np.int64)
    for n in range(count):
        bit = (state >> 30 ^ state >> 27) & 1
        bits[n] = bit
        state = (state << 1 | bit) & 0x7FFFFFFF
    return bits


def reference_codes(seed, words):
    bits = prbs_bits(seed, 96 * words).reshape(words, SYMBOLS, 2)
    return bits[:, :, 0] * 2 + bits[:, :, 1]


# weight store rows

def pack_rows(lane_weights):
    rows = []
    for macro in range(2):
        values = lane_weights[3 * macro:3 * macro + 3].reshape(36)
        for row in range(4):
            word = 0
            for q in range(9):
                word |= (int(values[9 * row + q]) & 0x3FFF) << (14 * q)
            rows.append(word)
    return rows


def unpack_rows(rows):
    weights = np.zeros((NEURONS, INPUTS), dtype=np.int64)
    for macro in range(2):
        values = []
        for row in range(4):
            word = rows[4 * macro + row]
            for q in range(9):
                field = word >> (14 * q) & 0x3FFF
                values.append(field - 0x4000 if field & 0x2000 else field)
        weights[3 * macro:3 * macro + 3] = np.array(values).reshape(3, INPUTS)
    return weights


class Command:
    def __init__(self, opcode, first, last, lane=0, macro=0, onu=0, row=0, slice_=0,
                 wdata=0, seed=None, gear=None, maybe=False, auto=False):
        self.opcode = opcode
        self.first = first
        self.last = last
        self.lane = lane
        self.macro = macro
        self.onu = onu
        self.row = row
        self.slice = slice_
        self.wdata = wdata & ((1 << 126) - 1)
        self.seed = seed
        self.gear = gear
        self.maybe = maybe
        self.auto = auto
        self.result = None


class Period:
    def __init__(self, kind, first, onu=0, preamble=0, seed=0):
        self.kind = kind
        self.first = first
        self.onu = onu
        self.preamble = preamble
        self.seed = seed
        self.reference = None
        self.store_onu = None
        self.locked = False


class Entry:
    def __init__(self, onu, start, preamble, head_since):
        self.onu = onu
        self.start = start
        self.preamble = preamble
        self.head_since = head_since
        self.checked = False
        self.dropped = False
        self.start_word = None


class Record:
    """Line-clock inputs sampled at one edge."""

    def __init__(self, samples):
        self.samples = samples
        self.reset_n = 1
        self.hold = 0
        self.gap = 0
        self.early = 0
        self.map_valid = 0
        self.map_sync = 0
        self.map_onu = 0
        self.map_start = 0
        self.map_preamble = 0
        self.marker = 0


class Model:
    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.default_config = Config(0x7FFFFFFF, coefficients.gear_register())

    def run(self, records, commands, late_effects=False):
        coefficients = self.coefficients
        count = len(records)
        words = np.array([r.samples for r in records], dtype=np.int64)
        taps = windows(words, coefficients.taps)
        x_all = output_inputs(taps, hidden_layers(taps, coefficients))

        self.expect_valid = np.zeros(count, dtype=np.int64)
        self.expect_first = np.zeros(count, dtype=np.int64)
        self.expect_train = np.zeros(count, dtype=np.int64)
        self.expect_ready = np.zeros(count, dtype=np.int64)
        self.care_flags = np.ones(count, dtype=bool)
        self.care_ready = np.ones(count, dtype=bool)
        self.expect_symbols = np.zeros((count, SYMBOLS), dtype=np.int64)
        self.care_lanes = np.zeros((count, LANES), dtype=bool)
        self.transfers = []
        self.periods = []
        self.drops = []

        flags = [None] * count

        effects = {}
        for command in commands:
            cycle = command.last if late_effects else command.first
            effects.setdefault(cycle, []).append(command)

        sram = [[[None] * 256 for _ in range(2)] for _ in range(LANES)]
        weights = np.zeros((LANES, NEURONS, INPUTS), dtype=np.int64)
        known = np.zeros(LANES, dtype=bool)
        staging = None
        events = {}
        updates = {}
        hold_until = -1
        deferred = []

        in_reset = True
        synced = False
        configured = False
        config = self.default_config
        line_time = None
        queue = []
        period = None
        valid = [False] * 64
        lock = [False] * 64
        drop_count = 0
        sticky_drop = False
        sticky_short = False
        ready = False
        reset_start = None

        def status_word(onu):
            word = drop_count | sticky_drop << 16 | sticky_short << 17
            word |= valid[onu] << 18 | lock[onu] << 19 | configured << 20 | synced << 21
            return word

        def schedule(cycle, action):
            events.setdefault(cycle, []).append(action)

        def sram_access(command):
            lane_rows = sram[command.lane][command.macro]
            address = command.onu << 2 | command.row
            if command.opcode == OP_WRITE_ROW:
                if command.maybe:
                    old = lane_rows[address]
                    lane_rows[address] = ("either", old, command.wdata)
                else:
                    lane_rows[address] = command.wdata
            else:
                value = lane_rows[address]
                if isinstance(value, int):
                    command.result = value >> (32 * command.slice) & 0xFFFFFFFF
                elif value is None:
                    command.result = "unknown"
                else:
                    command.result = tuple(None if v is None else v >> (32 * command.slice) & 0xFFFFFFFF
                                           for v in value[1:])

        for cycle in range(count):
            record = records[cycle]

            # outputs sampled at this edge
            self.expect_ready[cycle] = int(ready)

            # line reset
            if record.reset_n == 0:
                if not in_reset or reset_start is None:
                    reset_start = cycle
                    for t in range(cycle, min(count, cycle + RESET_UNKNOWN)):
                        self.care_flags[t] = False
                        self.care_ready[t] = False
                    if period is not None and period.store_onu is not None:
                        offset = cycle - period.first
                        if STORE_CYCLE - 5 <= offset <= STORE_CYCLE + 4:
                            for lane in range(LANES):
                                for macro in range(2):
                                    for row in range(4):
                                        sram[lane][macro][period.store_onu << 2 | row] = None
                    events = {}
                in_reset = True
                synced = False
                configured = False
                config = self.default_config
                line_time = None
                queue = []
                period = None
                valid = [False] * 64
                lock = [False] * 64
                drop_count = 0
                sticky_drop = False
                sticky_short = False
                known[:] = False
                updates = {}
                hold_until = -1
                deferred = []
                ready = False
                flags[cycle] = None
                self._data_path(cycle, x_all, flags, weights, known, updates, events)
                continue

            if in_reset and not record.hold and not record.gap and cycle > 0 and records[cycle - 1].reset_n == 0:
                raise ValueError("record %d after a line reset must hold for map_ready" % cycle)
            if record.gap and not in_reset:
                raise ValueError("gap record %d outside a line reset" % cycle)
            if record.hold:
                # reset released; the bench holds this record until map_ready, then sends map_sync
                in_reset = False
                reset_start = None

            # command effects
            for command in effects.get(cycle, []):
                if in_reset and not command.auto:
                    raise ValueError("command %d takes effect in reset at %d" % (command.opcode, cycle))
                if command.opcode in (OP_WRITE_ROW, OP_READ_ROW):
                    if cycle <= hold_until and not command.maybe:
                        deferred.append(command)
                    else:
                        sram_access(command)
                elif command.opcode == OP_SET_VALID:
                    valid[command.onu] = True
                    lock[command.onu] = False
                elif command.opcode == OP_CLEAR_VALID:
                    valid[command.onu] = False
                elif command.opcode == OP_LOCK:
                    lock[command.onu] = True
                    valid[command.onu] = False
                    if period is not None and period.kind == "burst" and period.onu == command.onu:
                        period.locked = True
                elif command.opcode == OP_CONFIG:
                    config = Config(command.seed, command.gear)
                    configured = True
                elif command.opcode == OP_READ_STATUS:
                    command.result = status_word(command.onu)
                elif command.opcode == OP_CLEAR_STATUS:
                    drop_count = 0
                    sticky_drop = False
                    sticky_short = False
            if deferred and cycle > hold_until:
                for command in deferred:
                    sram_access(command)
                deferred = []

            if in_reset:
                # between two line resets the map port is offered traffic that the next reset clears
                if (record.map_sync or record.map_valid) and not record.gap:
                    raise ValueError("map traffic at %d while the line domain is in reset" % cycle)
                flags[cycle] = None
                self._data_path(cycle, x_all, flags, weights, known, updates, events)
                ready = False
                continue

            # word time
            if record.map_sync:
                line_time = 0
                # a cancel marker already checked at the head survives and falls due at once
                if queue and queue[0].checked and queue[0].dropped:
                    head = queue[0]
                    word = cycle + 1
                    if period is not None:
                        word = max(word, period.first + 16)
                    head.start_word = word
                    queue = [head]
                else:
                    queue = []
                synced = True
            elif line_time is not None:
                line_time = (line_time + 1) & TIME_MASK

            # head check
            if queue and not queue[0].checked and queue[0].head_since < cycle:
                head = queue[0]
                head.checked = True
                distance = (head.start - line_time) & TIME_MASK
                since = 16 if period is None else min(16, cycle - period.first)
                late = distance < 4 or distance >= 32768
                close = not late and distance + since < 16
                if late or close:
                    head.dropped = True
                    drop_count = min(drop_count + 1, 0xFFFF)
                    sticky_drop = True
                    word = cycle if distance >= 32768 else cycle + distance
                    if period is not None:
                        word = max(word, period.first + 16)
                    head.start_word = word
                    self.drops.append((cycle, head.onu, head.start, "late" if late else "close"))
                else:
                    head.start_word = cycle + distance

            # period start
            if queue and queue[0].checked and queue[0].start_word == cycle:
                head = queue.pop(0)
                if queue:
                    queue[0].head_since = cycle
                if head.dropped:
                    new = Period("cancel", cycle)
                elif head.preamble == 0:
                    new = Period("idle", cycle)
                else:
                    new = Period("burst", cycle, head.onu, head.preamble, config.seed)
                    if head.preamble < 16:
                        sticky_short = True
                    new.reference = reference_codes(config.seed, min(head.preamble, 4096))
                old = period
                store = (old is not None and old.kind == "burst" and new.kind != "cancel"
                         and not lock[old.onu] and not old.locked)
                new.store_onu = old.onu if store else None
                if new.kind == "burst":
                    new.locked = lock[new.onu]
                stored_same = store and old.onu == new.onu
                load = new.kind == "burst" and (valid[new.onu] or stored_same) and not lock[new.onu]
                defaults = new.kind == "burst" and not load
                if store:
                    valid[old.onu] = True
                    schedule(cycle + STORE_CYCLE, ("store", old.onu))
                if load:
                    schedule(cycle + LOAD_CYCLE, ("load", new.onu))
                    for r in range(4):
                        schedule(cycle + 16 + r, ("row", r))
                if defaults:
                    schedule(cycle + SWITCH_CYCLE, ("switch", "defaults"))
                hold_until = cycle + CFG_HOLD_LAST
                self.periods.append((cycle, new.kind, new.onu, new.preamble, new.seed, store, load, defaults))
                period = new

            # map transfer
            if record.map_valid and ready:
                queue.append(Entry(record.map_onu, record.map_start, record.map_preamble, cycle))
                self.transfers.append(cycle)

            # word flags
            if period is not None and period.kind == "burst":
                p = cycle - period.first
                gear = (config.gear_early if p < config.late_start
                        else config.gear_late if p < period.preamble else config.gear_dd)
                reference = period.reference[p] if p < period.preamble else None
                flags[cycle] = dict(valid=1, first=int(p == 0), train=int(p < period.preamble),
                                    adapt=p >= ADAPT_WORD, slot=p % 3, gear=gear, reference=reference)
            else:
                flags[cycle] = None

            ready = synced and configured and len(queue) < 4

            self._data_path(cycle, x_all, flags, weights, known, updates, events,
                            sram=sram, state=self)

        # outputs
        for cycle in range(count):
            out = cycle + LATENCY
            if out >= count:
                break
            word_flags = flags[cycle]
            if word_flags is not None and self._killed_by_reset(cycle, records):
                word_flags = None
            if word_flags is not None:
                self.expect_valid[out] = 1
                self.expect_first[out] = word_flags["first"]
                self.expect_train[out] = word_flags["train"]
                if "symbols" in word_flags:
                    self.expect_symbols[out] = word_flags["symbols"]
                    self.care_lanes[out] = word_flags["known"]
        return self

    def _killed_by_reset(self, cycle, records):
        last = min(len(records), cycle + LATENCY + 1)
        return any(records[t].reset_n == 0 for t in range(cycle + 1, last))

    def _data_path(self, cycle, x_all, flags, weights, known, updates, events, sram=None, state=None):
        # word read at L5 in this cycle
        word = cycle - 7
        if word >= 0 and flags[word] is not None:
            word_flags = flags[word]
            x = x_all[word]
            y = soft_symbols(weights, x)
            word_flags["symbols"] = y.reshape(SYMBOLS)
            word_flags["known"] = known.copy()
            if word_flags["adapt"]:
                slot = word_flags["slot"]
                pair = slice(2 * slot, 2 * slot + 2)
                if word_flags["reference"] is not None:
                    target = LEVEL_OF_CODE[word_flags["reference"].reshape(LANES, NEURONS)][:, pair]
                else:
                    target = decide(y[:, pair])
                error = target - y[:, pair]
                delta = gear_shift(error[:, :, None] * x[:, pair, :], word_flags["gear"])
                updates.setdefault(cycle + 4, []).append((pair, delta))

        # end of cycle writes
        for action in events.pop(cycle, []):
            kind, value = action
            if kind == "store":
                for lane in range(LANES):
                    rows = pack_rows(weights[lane]) if known[lane] else [None] * 8
                    for index in range(8):
                        macro, row = divmod(index, 4)
                        sram[lane][macro][value << 2 | row] = rows[index]
            elif kind == "load":
                state._staging = []
                for lane in range(LANES):
                    rows = [sram[lane][index // 4][value << 2 | index % 4] for index in range(8)]
                    if all(isinstance(r, int) for r in rows):
                        state._staging.append(unpack_rows(rows))
                    else:
                        state._staging.append(None)
            elif kind == "row":
                for lane in range(LANES):
                    if state._staging[lane] is None:
                        known[lane] = False
                        continue
                    for m in range(2):
                        for q in range(9):
                            k = 9 * value + q
                            weights[lane, 3 * m + k // 12, k % 12] = state._staging[lane][3 * m + k // 12, k % 12]
            elif kind == "switch":
                for lane in range(LANES):
                    if value == "defaults":
                        weights[lane] = self.coefficients.out_default
                        known[lane] = True
                    elif state._staging[lane] is None:
                        known[lane] = False
                    else:
                        weights[lane] = state._staging[lane]
                        known[lane] = True
        for pair, delta in updates.pop(cycle, []):
            weights[:, pair, :] = np.clip(weights[:, pair, :] + delta, WEIGHT_MIN, WEIGHT_MAX)
