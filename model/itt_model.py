"""ITT reference model at the ports."""

SLOTS = 432
LANES = 9
ENTRIES = 2048
TRAJECTORY_BASE = 0x4000
ADDRESS_MASK = 0xFFFC
REPEAT_WINDOW = 6
INVALID_SAMPLE = 0x8000
ID_VALUE = 0x49545401

# Buffer and map of the long-record derivative
LONG_ENTRIES = 8192
LONG_TRAJECTORY_BASE = 0x10000
LONG_ADDRESS_MASK = 0x3FFFC
LONG_ID_VALUE = 0x49545454

CLEARING, LOADING, RUNNING = 0, 1, 2
RECORDING, COUNTING, STOPPING, STOPPED = 0, 1, 2, 3


def saturate(value, low, high):
    return max(low, min(high, value))


def corrected(amplitude, gain, gain_width=14):
    g = gain >> (16 - gain_width)
    c = (amplitude * g + (1 << (gain_width - 2))) >> (gain_width - 1)
    return min(65535, c)


def quantities(buttons, gains, gain_width=14):
    a, b, c, d = (corrected(buttons[j], gains[j], gain_width) for j in range(4))
    return [a + b + c + d, (a + d) - (b + c), (a + b) - (c + d)]


def lane_step(x, state, k):
    d = x * 64 - state
    residual = saturate((d + 32) >> 6, -32768, 32767)
    return residual, state + (d >> k)


def quotient(difference, total):
    if total == 0:
        return 0
    magnitude = min(32767, abs(difference) * 32768 // total)
    return (-magnitude if difference < 0 else magnitude) & 0xFFFF


def unpack_buttons(word):
    return [[(word >> (64 * b + 16 * j)) & 0xFFFF for j in range(4)] for b in range(3)]


def pack_residuals(residuals):
    word = 0
    for lane, value in enumerate(residuals):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def background_word(lane, state):
    if lane % 3 == 0:
        return state & 0xFFFFFF
    return state & 0xFFFFFFFF


class Itt:
    """Core domain of the block, one call of step() per core cycle."""

    def __init__(self, gain_width=14, long_record=False):
        self.gain_width = gain_width
        self.entry_count = LONG_ENTRIES if long_record else ENTRIES
        self.trajectory_base = LONG_TRAJECTORY_BASE if long_record else TRAJECTORY_BASE
        self.address_mask = LONG_ADDRESS_MASK if long_record else ADDRESS_MASK
        self.id_value = LONG_ID_VALUE if long_record else ID_VALUE
        self.state = [[0] * LANES for _ in range(SLOTS)]
        self.flag = [False] * SLOTS
        self.entries = {}
        self.reset()

    # core reset
    def reset(self):
        self.gains = [0x8000] * 12
        self.k = 8
        self.freeze = False
        self.post_turns = 0
        self.select = [(0, False)] * 8
        self.overrun = False
        self.store = CLEARING
        self.load_count = 0
        self.slot = None
        self.history = []
        self.turn = 0
        self.record = RECORDING
        self.trigger_turn = 0
        self.trigger_freeze = False
        self.pipeline = [(False, 0)] * 7

    # register writes
    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        address &= self.address_mask
        if address == 0x0004:
            old = self.read(0x0004)[1]
            value = (old & ~mask) | (data & mask)
            if mask & 0xFF:
                self.freeze = bool(value & 1)
                if value & 2 and self.record != RECORDING:
                    self.record = RECORDING
                    self.trigger_freeze = False
                if value & 4:
                    self.store = CLEARING
            if mask & 0xFF00:
                self.k = saturate((value >> 8) & 0xF, 4, 10)
            return "OKAY"
        if address == 0x0008:
            if mask & 0xFF00 and data & 0x100:
                self.overrun = False
            return "OKAY"
        if address == 0x000C:
            self.post_turns = ((self.post_turns & ~mask) | (data & mask)) & 0xFFFF
            return "OKAY"
        if address in (0x0000, 0x0010, 0x0014):
            return "OKAY"
        if 0x0020 <= address < 0x0040:
            index = (address - 0x20) >> 2
            old = self.read(address)[1]
            value = (old & ~mask) | (data & mask)
            self.select[index] = (value & 0x7FF, bool(value >> 31 & 1))
            return "OKAY"
        if 0x0100 <= address < 0x0130:
            index = (address - 0x100) >> 2
            self.gains[index] = ((self.gains[index] & ~mask) | (data & mask)) & 0xFFFF
            return "OKAY"
        return "SLVERR"

    # register reads
    def read(self, address):
        address &= self.address_mask
        if address == 0x0000:
            return "OKAY", self.id_value
        if address == 0x0004:
            return "OKAY", int(self.freeze) | self.k << 8
        if address == 0x0008:
            value = int(self.record != STOPPED)
            value |= int(self.freeze or self.trigger_freeze) << 1
            value |= int(self.record != RECORDING) << 2
            value |= int(self.store != RUNNING) << 3
            value |= int(self.overrun) << 8
            return "OKAY", value
        if address == 0x000C:
            return "OKAY", self.post_turns
        if address == 0x0010:
            return "OKAY", self.turn & 0xFFFFFFFF
        if address == 0x0014:
            return "OKAY", self.trigger_turn & 0xFFFFFFFF
        if 0x0020 <= address < 0x0040:
            bucket, enable = self.select[(address - 0x20) >> 2]
            return "OKAY", bucket | int(enable) << 31
        if 0x0100 <= address < 0x0130:
            return "OKAY", self.gains[(address - 0x100) >> 2]
        if self.trajectory_base <= address < self.trajectory_base + 8 * self.entry_count:
            entry = self.entries.get((address - self.trajectory_base) >> 3)
            if entry is None:
                return "OKAY", None
            if address & 4:
                return "OKAY", entry >> 32 & 0xFFFF
            return "OKAY", entry & 0xFFFFFFFF
        if 0x8000 <= address < 0x10000:
            slot = (address - 0x8000) >> 6
            lane = (address >> 2) & 0xF
            if slot < SLOTS and lane < LANES:
                return "OKAY", background_word(lane, self.state[slot][lane])
        return "SLVERR", 0

    def finish_entries(self):
        if self.record == STOPPING:
            self.record = STOPPED

    # one word, returns the output of the cycle (valid, packed residuals)
    def step(self, word, valid, turn_marker, trigger):
        if turn_marker:
            slot = 0
        elif self.slot is None:
            slot = 0
        else:
            slot = (self.slot + 1) % SLOTS
        self.slot = slot
        repeat = slot in self.history
        self.history = (self.history + [slot])[-REPEAT_WINDOW:]

        if turn_marker:
            self.turn += 1
            if self.store != RUNNING:
                self.store = LOADING
                self.load_count = 0
            if self.record == COUNTING and self.turn > self.trigger_turn + self.post_turns:
                self.record = STOPPING

        accepted = trigger and self.record == RECORDING
        if accepted:
            self.record = COUNTING
            self.trigger_turn = self.turn
            self.trigger_freeze = True
        frozen = self.freeze or self.trigger_freeze
        captured = self.record in (RECORDING, COUNTING)

        buckets = unpack_buttons(word)
        values = []
        for b in range(3):
            values += quantities(buckets[b], self.gains[4 * b:4 * b + 4], self.gain_width)

        residual_valid = False
        residuals = [0] * LANES
        if self.store == CLEARING or (self.store == LOADING and not valid):
            self.state[slot] = [0] * LANES
            self.flag[slot] = False
        elif self.store == LOADING:
            self.state[slot] = [v * 64 for v in values]
            self.flag[slot] = True
        elif valid and not repeat:
            if self.flag[slot]:
                residual_valid = True
                updated = []
                for lane in range(LANES):
                    residual, state = lane_step(values[lane], self.state[slot][lane], self.k)
                    residuals[lane] = residual
                    updated.append(state)
                if not frozen:
                    self.state[slot] = updated
            elif not frozen:
                self.state[slot] = [v * 64 for v in values]
                self.flag[slot] = True

        if self.store == LOADING:
            self.load_count += 1
            if self.load_count == SLOTS:
                self.store = RUNNING

        if captured:
            for index, (bucket, enable) in enumerate(self.select):
                if enable and bucket < 3 * SLOTS and bucket // 3 == slot:
                    b = bucket % 3
                    entry_index = 8 * (self.turn % (self.entry_count // 8)) + index
                    if residual_valid:
                        s, x, y = values[3 * b:3 * b + 3]
                        entry = quotient(x, s) | quotient(y, s) << 16 | (residuals[3 * b] & 0xFFFF) << 32
                    else:
                        entry = INVALID_SAMPLE | INVALID_SAMPLE << 16 | INVALID_SAMPLE << 32
                    self.entries[entry_index] = entry

        self.pipeline.append((residual_valid, pack_residuals(residuals) if residual_valid else 0))
        return self.pipeline.pop(0)
