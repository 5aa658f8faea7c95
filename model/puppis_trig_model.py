# ============================================================================
# puppis_trig_model.py  Cycle-exact reference model of Puppis-TRIG
# ============================================================================

LANES = 8
RING_ROWS = 512
EQUALIZED_BITS = 10
STATE_BITS = 20
BROADCAST_BITS = 11
DRAIN_CYCLES = 8
PIPELINE_DEPTH = 8
MINIMUM_POST_ROWS = 3
ARMED_BIT = 7


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def saturate(value, bits):
    largest = (1 << (bits - 1)) - 1
    return max(-largest - 1, min(largest, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def equalize(total, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return saturate((total + rounding) >> shift, EQUALIZED_BITS)


def clamp_time_constant(stored):
    return max(3, min(10, stored))


def compare_lanes(samples, high, low, upper, lower, hysteresis):
    highs = []
    lows = []
    for sample in samples:
        if sample > upper:
            high = 1
        elif sample < upper - hysteresis:
            high = 0
        if sample < lower:
            low = 1
        elif sample > lower + hysteresis:
            low = 0
        highs.append(high)
        lows.append(low)
    return highs, lows


def first_crossing(highs, lows, high_before, low_before, mode):
    previous_high = high_before
    previous_low = low_before
    for lane in range(len(highs)):
        rising = highs[lane] and not previous_high
        falling = lows[lane] and not previous_low
        if rising and mode & 1:
            return 1, 1, lane
        if falling and mode & 2:
            return 1, 0, lane
        previous_high = highs[lane]
        previous_low = lows[lane]
    return 0, 0, 0


def pack_states(highs, lows):
    word = 0
    for lane in range(LANES):
        word |= highs[lane] << lane
        word |= lows[lane] << (LANES + lane)
    return word


# ----------------------------------------------------------------------------
# Coefficient set
# ----------------------------------------------------------------------------

class CoefficientSet:

    def __init__(self, taps, shift, upper, lower, hysteresis, time_constant,
                 coefficient_spare=0, offset_spare=0):
        self.taps = list(taps) + [0] * (6 - len(taps))
        self.shift = shift
        self.upper = upper
        self.lower = lower
        self.hysteresis = hysteresis
        self.time_constant = time_constant
        self.coefficient_spare = coefficient_spare
        self.offset_spare = offset_spare

    @classmethod
    def from_words(cls, coefficient_low, coefficient_high, offset):
        taps = [signed(coefficient_low >> (8 * tap), 8) for tap in range(4)]
        taps += [signed(coefficient_high >> (8 * tap), 8) for tap in range(2)]
        return cls(taps,
                   (coefficient_high >> 16) & 0xF,
                   signed(offset, 10),
                   signed(offset >> 10, 10),
                   (offset >> 20) & 0x3F,
                   (offset >> 26) & 0xF,
                   (coefficient_high >> 20) & 0xFFF,
                   (offset >> 30) & 0x3)

    def words(self):
        low = 0
        for tap in range(4):
            low |= (self.taps[tap] & 0xFF) << (8 * tap)
        high = (self.taps[4] & 0xFF) | ((self.taps[5] & 0xFF) << 8)
        high |= (self.shift & 0xF) << 16
        high |= (self.coefficient_spare & 0xFFF) << 20
        offset = self.upper & 0x3FF
        offset |= (self.lower & 0x3FF) << 10
        offset |= (self.hysteresis & 0x3F) << 20
        offset |= (self.time_constant & 0xF) << 26
        offset |= (self.offset_spare & 0x3) << 30
        return low, high, offset


# ----------------------------------------------------------------------------
# Block in flight
# ----------------------------------------------------------------------------

class Block:

    __slots__ = ("index", "samples", "products", "sums", "equalized",
                 "restored", "lane_sum", "live", "highs", "lows",
                 "high_before", "low_before", "event", "row", "armed")

    def __init__(self, index, samples):
        self.index = index
        self.samples = samples
        self.live = False
        self.row = None
        self.armed = False


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class PuppisTrigModel:

    # A pre_count of None models release 1.0, which has neither the
    # PRE_COUNT field nor STATUS.ARMED. Any number models release 1.1.
    def __init__(self, coefficients, post_count=0, hold_limit=0,
                 trigger_mode=1, tap_count=6, previous=None, pre_count=None):
        if not 4 <= tap_count <= 6:
            raise ValueError("tap_count must be 4 to 6")

        # loaded set
        self.tap_count = tap_count
        self.taps = [signed(tap, 8) for tap in coefficients.taps[:tap_count]]
        self.shift = coefficients.shift & 0xF
        self.upper = signed(coefficients.upper, 10)
        self.lower = signed(coefficients.lower, 10)
        self.hysteresis = coefficients.hysteresis & 0x3F
        self.time_constant = clamp_time_constant(coefficients.time_constant & 0xF)
        self.post_count = post_count & 0x1FF
        self.post_rows = max(MINIMUM_POST_ROWS, self.post_count)
        self.hold_limit = hold_limit & 0xFF
        self.trigger_mode = trigger_mode & 0x3

        # pre-trigger arming
        self.arming = pre_count is not None
        self.pre_count = pre_count & 0x1FF if self.arming else 0

        # kept across acquisitions
        if previous is None:
            self.ring = [[0] * LANES for _ in range(RING_ROWS)]
            self.baseline = 0
            self.broadcast = 0
            self.trigger_row = 0
            self.trigger_lane = 0
        else:
            self.ring = [list(row) for row in previous.ring]
            self.baseline = previous.baseline
            self.broadcast = previous.broadcast
            self.trigger_row = previous.trigger_row
            self.trigger_lane = previous.trigger_lane

        # cleared by the start
        self.written = [False] * RING_ROWS
        self.row_block = [None] * RING_ROWS
        self.delay = [0] * (tap_count - 1)
        self.block_count = 0
        self.hold_count = 0
        self.high = 0
        self.low = 0
        self.pointer = 0
        self.triggered = False
        self.wrapped = False
        self.seeded = False
        self.broadcast_seeded = False
        self.trig_valid = 0
        self.trig_slope = 0
        self.trig_lane = 0
        self.trig_cmp = 0
        self.stages = [None] * PIPELINE_DEPTH
        self.running = True
        self.drain_left = 0
        self.cycle = 0
        self.frozen = False
        self.freeze_cycle = None
        self.armed = False
        self.armed_cycle = None

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------

    @property
    def draining(self):
        return self.drain_left > 0

    @property
    def trigger_position(self):
        return self.trigger_row | (self.trigger_lane << 16)

    @property
    def count_register(self):
        return self.post_count | (self.pre_count << 16)

    def status(self):
        word = int(self.running)
        word |= int(self.draining) << 1
        word |= int(self.triggered) << 3
        word |= int(not self.running and not self.draining) << 4
        word |= int(self.wrapped) << 5
        if self.arming:
            word |= int(self.armed) << ARMED_BIT
        return word

    def outputs(self):
        return self.trig_valid, self.trig_slope, self.trig_lane, self.trig_cmp

    def packed_outputs(self):
        return (self.trig_valid << 20) | (self.trig_slope << 19) \
            | (self.trig_lane << 16) | self.trig_cmp

    def stop(self):
        if self.running:
            self.running = False
            self.drain_left = DRAIN_CYCLES

    # ------------------------------------------------------------------------
    # One rising edge of clk_core
    # ------------------------------------------------------------------------

    def step(self, adc_valid, adc_data):
        stages = self.stages
        advanced = [None] * PIPELINE_DEPTH
        triggered_before = self.triggered
        freeze = False

        # edge 7, trigger-event registers
        # A block that is not armed loads its comparator states but drops its
        # event, so it neither triggers nor freezes the ring.
        block = stages[6]
        if block is not None:
            self.trig_cmp = pack_states(block.highs, block.lows)
            if block.armed:
                self.trig_valid, self.trig_slope, self.trig_lane = block.event
                if not self.armed:
                    self.armed = True
                    self.armed_cycle = self.cycle
            else:
                self.trig_valid, self.trig_slope, self.trig_lane = 0, 0, 0
            if block.armed and block.event[0] and not self.triggered:
                self.triggered = True
                self.trigger_row = block.row
                self.trigger_lane = block.event[2]
        else:
            self.trig_valid = 0

        # edge 6, qualifier and broadcast baseline
        block = stages[5]
        if block is not None:
            block.event = first_crossing(block.highs, block.lows,
                                         block.high_before, block.low_before,
                                         self.trigger_mode)
        advanced[6] = block
        broadcast_next = saturate(self.baseline >> self.time_constant,
                                  BROADCAST_BITS)
        broadcast_seeded_next = self.seeded

        # edge 5, comparators, loop update and ring write
        block = stages[4]
        if block is not None:
            self._update_baseline(block)
            if block.live:
                block.high_before = self.high
                block.low_before = self.low
                block.highs, block.lows = compare_lanes(
                    block.restored, self.high, self.low,
                    self.upper, self.lower, self.hysteresis)
                self.high = block.highs[-1]
                self.low = block.lows[-1]
                block.armed = self._rows_before() >= self.pre_count
                freeze = self._write_row(block, triggered_before)
                advanced[5] = block

        # edge 4, baseline subtraction
        # The seed flag travels with b, so a block is live exactly when the b
        # it subtracts was loaded from the seeded A of this acquisition.
        block = stages[3]
        if block is not None:
            block.live = self.broadcast_seeded
            block.restored = [saturate(sample - self.broadcast, EQUALIZED_BITS)
                              for sample in block.equalized]
            block.lane_sum = sum(block.equalized)
        advanced[4] = block

        # edge 3, scale and round
        block = stages[2]
        if block is not None:
            block.equalized = [equalize(total, self.shift) for total in block.sums]
        advanced[3] = block

        # edge 2, lane sums
        block = stages[1]
        if block is not None:
            block.sums = [sum(lane) for lane in block.products]
        advanced[2] = block

        # edge 1, products against the delay line
        block = stages[0]
        if block is not None:
            history = self.delay + block.samples
            block.products = [
                [self.taps[tap] * history[self.tap_count - 1 + lane - tap]
                 for tap in range(self.tap_count)]
                for lane in range(LANES)]
            self.delay = block.samples[LANES - (self.tap_count - 1):]
        advanced[1] = block

        # edge 0, input stage
        if self.running and adc_valid:
            samples = [((adc_data >> (8 * lane)) & 0xFF) - 128
                       for lane in range(LANES)]
            advanced[0] = Block(self.block_count, samples)
            self.block_count += 1

        # drain count
        if self.drain_left:
            self.drain_left -= 1

        # The freeze edge also refuses the block offered at it, so nothing
        # later than the freeze block reaches the ring or the bus.
        if freeze:
            for stage in range(5):
                advanced[stage] = None
            self.running = False
            self.drain_left = DRAIN_CYCLES
            self.frozen = True
            self.freeze_cycle = self.cycle

        # register update
        self.broadcast = broadcast_next
        self.broadcast_seeded = broadcast_seeded_next
        self.stages = advanced
        self.cycle += 1
        return self.outputs()

    # ------------------------------------------------------------------------
    # Baseline loop and ring
    # ------------------------------------------------------------------------

    def _update_baseline(self, block):
        order = self.time_constant - 3

        if block.index == 0:
            return

        if block.index == 1:
            self.baseline = block.lane_sum << order
            self.seeded = True
            return

        update = True
        if block.live:
            if any(sample > self.upper for sample in block.restored):
                if self.hold_count < self.hold_limit:
                    self.hold_count += 1
                    update = False
            else:
                self.hold_count = 0

        if update:
            self.baseline = saturate(
                self.baseline + block.lane_sum - (self.baseline >> order),
                STATE_BITS)

    def _rows_before(self):
        return RING_ROWS if self.wrapped else self.pointer

    def _write_row(self, block, triggered_before):
        row = self.pointer
        self.ring[row] = list(block.restored)
        self.written[row] = True
        self.row_block[row] = block.index
        block.row = row

        self.pointer = (row + 1) % RING_ROWS
        if self.pointer == 0:
            self.wrapped = True

        freeze_row = (self.trigger_row + self.post_rows) % RING_ROWS
        return triggered_before and row == freeze_row
