from dataclasses import dataclass

WEIGHT_BITS = 12
ADDRESSES = 256
LANES = 4
SAMPLE_LIMIT = 511
POWER_LIMIT = (1 << 18) - 1
Q_LIMIT = 4095
RESEED_Q = 1536
G_LIMIT = 32767
WRITE_DISTANCE = 9
LANE_LATENCY = 5
TOP_LATENCY = 7

ID_VALUE = 0x58504302
# release 3.0 of the 160 MHz grade: major, minor and the grade in MHz
RELEASE_VALUE = 0x030000A0
ADAPT_RESET = 0x00000408
ADAPT_MASK = 0x00010FFF
LANE_BASE = 0x100
LANE_STRIDE = 0x40
TELEMETRY_OFFSET = 0x10
TELEMETRY_WORDS = 6
COUNTER_MASK = 0xFFFFFFFF


def rnd(x, s):
    if s == 0:
        return x
    magnitude = (abs(x) + (1 << (s - 1))) >> s
    return -magnitude if x < 0 else magnitude


def sat(x, m):
    return max(-m, min(m, x))


def held_count(count):
    # event counters stop at all ones, since a wrapped one would read as a few events
    return min(count + 1, COUNTER_MASK)


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def weight_limit(weight_bits):
    return (1 << (weight_bits - 1)) - 1


# state words

def pack_weight(weight, weight_bits):
    mask = (1 << weight_bits) - 1
    return (weight[0] & mask) | ((weight[1] & mask) << 16)


def unpack_weight(word, weight_bits):
    mask = (1 << weight_bits) - 1
    return (to_signed(word & mask, weight_bits),
            to_signed((word >> 16) & mask, weight_bits))


def pack_power(power, exponent, mantissa):
    return power | (exponent << 18) | ((mantissa & 0x1FF) << 23)


def unpack_power(word):
    return word & POWER_LIMIT, (word >> 18) & 0x1F, to_signed((word >> 23) & 0x1FF, 9)


CLEAR_POWER_WORD = pack_power(0, 0, 255)


def reciprocal_value(exponent, mantissa):
    return mantissa * 2.0 ** -(8 + exponent)


# data path

def cancelled_outputs(h, v, a, b, weight_bits):
    shift = weight_bits - 1
    hr, hi = h
    vr, vi = v
    ar, ai = a
    br, bi = b
    y_h = (sat(hr + rnd(ar * vr - ai * vi, shift), SAMPLE_LIMIT),
           sat(hi + rnd(ar * vi + ai * vr, shift), SAMPLE_LIMIT))
    y_v = (sat(vr + rnd(br * hr - bi * hi, shift), SAMPLE_LIMIT),
           sat(vi + rnd(br * hi + bi * hr, shift), SAMPLE_LIMIT))
    return y_h, y_v


def correlation(y_h, y_v):
    return (y_h[0] * y_v[0] + y_h[1] * y_v[1],
            y_h[1] * y_v[0] - y_h[0] * y_v[1])


def instantaneous_power(h, v):
    energy = h[0] * h[0] + h[1] * h[1] + v[0] * v[0] + v[1] * v[1]
    return min((energy + 2) >> 2, POWER_LIMIT)


def power_average(power, instant, avg):
    return power + rnd(instant - power, avg)


def reciprocal_check(power, exponent, mantissa):
    return min(rnd(power * mantissa * 4, exponent), Q_LIMIT)


def refined_reciprocal(power, exponent, mantissa):
    if power == 0:
        return 0, 255

    if mantissa <= 0 or reciprocal_check(power, exponent, mantissa) >= RESEED_Q:
        exponent, mantissa = power.bit_length() - 1, 128
    q = reciprocal_check(power, exponent, mantissa)

    n = rnd(mantissa * (2048 - q), 10)
    if n >= 256:
        if exponent == 0:
            return 0, 255
        return exponent - 1, min(rnd(n, 1), 255)
    if n < 128:
        if exponent == 31:
            return 31, 128
        return exponent + 1, 2 * n
    return exponent, n


def normalized_correlation(c, exponent, mantissa):
    return (sat(rnd(c[0] * mantissa * 32, exponent), G_LIMIT),
            sat(rnd(c[1] * mantissa * 32, exponent), G_LIMIT))


def normalized_step(g, step, weight_bits):
    shift = step + 16 - weight_bits
    return rnd(g[0], shift), rnd(g[1], shift)


def updated_component(weight, delta, leak, weight_bits):
    leakage = rnd(weight, leak) if leak else 0
    raw = weight - leakage - delta
    limit = weight_limit(weight_bits)
    return sat(raw, limit), abs(raw) > limit


def updated_weights(a, b, d, leak, weight_bits):
    ar, clip_ar = updated_component(a[0], d[0], leak, weight_bits)
    ai, clip_ai = updated_component(a[1], d[1], leak, weight_bits)
    br, clip_br = updated_component(b[0], d[0], leak, weight_bits)
    bi, clip_bi = updated_component(b[1], -d[1], leak, weight_bits)
    saturated = clip_ar or clip_ai or clip_br or clip_bi
    return (ar, ai), (br, bi), saturated


@dataclass(frozen=True)
class SampleResult:
    y_h: tuple
    y_v: tuple
    correlation: tuple
    g: tuple
    d: tuple
    whv: tuple
    wvh: tuple
    power: tuple
    saturated: bool


def sample_result(h, v, a, b, power_state, step, leak, avg, weight_bits=WEIGHT_BITS):
    power, exponent, mantissa = power_state
    y_h, y_v = cancelled_outputs(h, v, a, b, weight_bits)
    c = correlation(y_h, y_v)
    g = normalized_correlation(c, exponent, mantissa)
    d = normalized_step(g, step, weight_bits)
    new_a, new_b, saturated = updated_weights(a, b, d, leak, weight_bits)
    new_power = power_average(power, instantaneous_power(h, v), avg)
    new_exponent, new_mantissa = refined_reciprocal(power, exponent, mantissa)
    return SampleResult(y_h, y_v, c, g, d, new_a, new_b,
                        (new_power, new_exponent, new_mantissa), saturated)


# lane

@dataclass(frozen=True)
class LaneConfig:
    enable: int = 0xFFFF
    step: int = 8
    leak: int = 0
    avg: int = 4
    freeze: bool = False
    snap_addr: int = 0


@dataclass(frozen=True)
class Egress:
    cycle: int
    y_h: tuple
    y_v: tuple
    chan: int
    dwell: int


@dataclass(frozen=True)
class LaneRecord:
    cycle: int
    address: int
    egress: Egress
    whv_read: int
    wvh_read: int
    power_read: int
    result: SampleResult
    dropped: bool


def state_address(chan, dwell):
    return (dwell << 4) | chan


class Lane:
    """Cycle numbers are the edges at which the lane ingress register takes
    each sample. Telemetry is given once every accepted sample has completed."""

    def __init__(self, weight_bits=WEIGHT_BITS):
        if not 2 <= weight_bits <= 16:
            raise ValueError("weight_bits must be 2 to 16")
        self.weight_bits = weight_bits
        self.last_cycle = None
        self.sweep()

    def sweep(self):
        self.whv = [0] * ADDRESSES
        self.wvh = [0] * ADDRESSES
        self.power = [CLEAR_POWER_WORD] * ADDRESSES
        self.pending = []
        self.last_writer = {}
        self.accepted = 0
        self.hazards = 0
        self.saturations = 0
        self.snapshot = [0, 0, 0]

    def land_writes(self, cycle):
        # a write landing on the edge of a read is forwarded to it
        while self.pending and self.pending[0][0] <= cycle:
            _, address, whv, wvh, power = self.pending.pop(0)
            if whv is not None:
                self.whv[address] = whv
                self.wvh[address] = wvh
            self.power[address] = power

    def transfer(self, cycle, h, v, chan, dwell, config):
        if self.last_cycle is not None and cycle <= self.last_cycle:
            raise ValueError("samples must arrive on increasing cycles")
        self.last_cycle = cycle
        if not (config.enable >> chan) & 1:
            return None

        self.accepted = (self.accepted + 1) & COUNTER_MASK
        self.land_writes(cycle)
        address = state_address(chan, dwell)
        whv_read = self.whv[address]
        wvh_read = self.wvh[address]
        power_read = self.power[address]
        result = sample_result(h, v,
                               unpack_weight(whv_read, self.weight_bits),
                               unpack_weight(wvh_read, self.weight_bits),
                               unpack_power(power_read),
                               config.step, config.leak, config.avg, self.weight_bits)

        # only a sample that writes back can make a later one a hazard
        writer = self.last_writer.get(address)
        dropped = writer is not None and cycle - writer < WRITE_DISTANCE
        if dropped:
            self.hazards = held_count(self.hazards)
        else:
            self.last_writer[address] = cycle
            self.write_back(cycle, address, result, config, whv_read, wvh_read)

        egress = Egress(cycle + LANE_LATENCY, result.y_h, result.y_v, chan, dwell)
        return LaneRecord(cycle, address, egress, whv_read, wvh_read, power_read,
                          result, dropped)

    def write_back(self, cycle, address, result, config, whv_read, wvh_read):
        if result.saturated:
            self.saturations = held_count(self.saturations)
        power_word = pack_power(*result.power)
        if config.freeze:
            whv, wvh = None, None
            snapshot = [whv_read, wvh_read, power_word]
        else:
            whv = pack_weight(result.whv, self.weight_bits)
            wvh = pack_weight(result.wvh, self.weight_bits)
            snapshot = [whv, wvh, power_word]
        self.pending.append((cycle + WRITE_DISTANCE, address, whv, wvh, power_word))
        if address == config.snap_addr:
            self.snapshot = snapshot

    def run(self, samples):
        egress = []
        for cycle, h, v, chan, dwell, config in samples:
            record = self.transfer(cycle, h, v, chan, dwell, config)
            if record is not None:
                egress.append(record.egress)
        return egress

    def stored_words(self, address):
        whv, wvh, power = self.whv[address], self.wvh[address], self.power[address]
        for _, pending_address, new_whv, new_wvh, new_power in self.pending:
            if pending_address == address:
                if new_whv is not None:
                    whv, wvh = new_whv, new_wvh
                power = new_power
        return whv, wvh, power

    def stored_state(self, address):
        whv, wvh, power = self.stored_words(address)
        return (unpack_weight(whv, self.weight_bits),
                unpack_weight(wvh, self.weight_bits),
                unpack_power(power))

    def telemetry(self, select):
        words = [self.accepted, self.hazards, self.saturations] + self.snapshot
        return words[select] if select < TELEMETRY_WORDS else 0


# top

class Top:
    """Register and status reads give settled values, as if every configuration
    transfer, sweep and BIST had completed, and a register write applies to the
    next sample transferred. The macros are taken to be free of faults."""

    def __init__(self, weight_bits=WEIGHT_BITS):
        self.lanes = [Lane(weight_bits) for _ in range(LANES)]
        self.egress = [[] for _ in range(LANES)]
        self.reset_cycles = [[] for _ in range(LANES)]
        self.core_in_reset = False
        self.apb_in_reset = False
        self.bist_done = False
        self.bist_waiting = False
        self.bist_fail = 0
        self.reset_registers()

    def reset_registers(self):
        self.enable = [0] * LANES
        self.adapt = [ADAPT_RESET] * LANES
        self.snap_addr = [0] * LANES

    def lane_config(self, lane):
        adapt = self.adapt[lane]
        return LaneConfig(enable=self.enable[lane],
                          step=adapt & 0xF,
                          leak=(adapt >> 4) & 0xF,
                          avg=(adapt >> 8) & 0xF,
                          freeze=bool((adapt >> 16) & 1),
                          snap_addr=self.snap_addr[lane])

    # ingress and egress

    def in_ready(self):
        return not (self.core_in_reset or self.apb_in_reset)

    def transfer(self, lane, cycle, h, v, chan, dwell):
        if not self.in_ready():
            return False
        record = self.lanes[lane].transfer(cycle + 1, h, v, chan, dwell,
                                           self.lane_config(lane))
        if record is not None:
            sample = record.egress
            self.egress[lane].append(Egress(cycle + TOP_LATENCY, sample.y_h, sample.y_v,
                                            sample.chan, sample.dwell))
        return True

    def out_port(self, lane, cycle):
        latest = None
        for sample in self.egress[lane]:
            if sample.cycle <= cycle:
                latest = sample
        cleared = latest is None or any(latest.cycle <= reset < cycle
                                        for reset in self.reset_cycles[lane])
        if cleared:
            return False, ((0, 0), (0, 0), 0, 0)
        return latest.cycle == cycle, (latest.y_h, latest.y_v, latest.chan, latest.dwell)

    # resets

    def assert_core_reset(self, cycle):
        self.core_in_reset = True
        for lane in range(LANES):
            self.egress[lane] = [s for s in self.egress[lane] if s.cycle <= cycle]
            self.reset_cycles[lane].append(cycle)
            self.lanes[lane].sweep()

    def release_core_reset(self):
        self.core_in_reset = False
        if self.bist_waiting:
            self.run_bist()

    def assert_apb_reset(self):
        self.apb_in_reset = True
        self.reset_registers()
        self.bist_fail = 0

    def release_apb_reset(self):
        self.apb_in_reset = False

    # commands

    def run_bist(self):
        self.bist_waiting = False
        self.bist_fail = 0
        for lane in self.lanes:
            lane.sweep()
        self.bist_done = True

    def start_bist(self):
        if self.core_in_reset:
            self.bist_waiting = True
        else:
            self.run_bist()

    def status(self):
        busy = 0xF if self.core_in_reset else 0
        return busy | int(self.bist_done) << 5 | int(self.core_in_reset) << 6

    # register file

    def register(self, address):
        if address & 3 or not 0 <= address < 0x1000:
            return None
        if address < 0x010 or address == 0x018:
            return ("global", address, None)
        lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
        if address >= LANE_BASE and lane < LANES and offset <= 0x24:
            return ("lane", offset, lane)
        return None

    def apb_read(self, address):
        register = self.register(address)
        if register is None:
            return 0, True
        kind, offset, lane = register
        if kind == "global":
            return {0x000: ID_VALUE, 0x004: 0, 0x008: self.status(),
                    0x00C: self.bist_fail, 0x018: RELEASE_VALUE}[offset], False
        if offset >= TELEMETRY_OFFSET:
            if self.core_in_reset:
                return 0, True
            return self.lanes[lane].telemetry((offset - TELEMETRY_OFFSET) // 4), False
        return {0x00: self.enable[lane], 0x04: self.adapt[lane], 0x08: 0,
                0x0C: self.snap_addr[lane]}[offset], False

    def apb_write(self, address, data):
        register = self.register(address)
        if register is None:
            return True
        kind, offset, lane = register
        if kind == "global":
            if offset != 0x004:
                return True
            if data & 1:
                self.start_bist()
            return False
        if offset >= TELEMETRY_OFFSET:
            return True
        if offset == 0x00:
            self.enable[lane] = data & 0xFFFF
        elif offset == 0x04:
            self.adapt[lane] = data & ADAPT_MASK
        elif offset == 0x08:
            if data & 1:
                self.lanes[lane].sweep()
        else:
            self.snap_addr[lane] = data & 0xFF
        return False
