# Correlator channel tile

from .fixed import wrap, unsigned
from .gold import gold_code, chip_value, CODE_LENGTH

HALF_CHIPS = 2 * CODE_LENGTH
RESET_CODE_FCW = 0x0EF70C1D

COS_TABLE = (7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7)
SIN_TABLE = (1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1)

# Entry angle above its sector start, 2^16 units to a turn, by p mod 4
SECTOR_OFFSET = (1480, 2037, 2059, 2616)

CH_CTRL = 0
CH_CODE_FCW = 1
CH_CARR_FCW = 2
CH_CODE_SLEW = 3
CH_CARR_PHASE = 4

ACCUMULATOR_BITS = 28


class CodeNco:
    def __init__(self, code_fcw=RESET_CODE_FCW):
        self.code_fcw = code_fcw
        self.half_chip = 0
        self.fraction = 0
        self.slew = 0

    def advance(self):
        total = self.fraction + self.code_fcw
        carry = total >> 32
        self.fraction = unsigned(total, 32)
        extra = 1 if self.slew > 0 else 0
        self.half_chip = (self.half_chip + carry + extra) % HALF_CHIPS
        self.slew -= extra

    def add_slew(self, value):
        # Slew is an 11-bit count and the sum wraps
        self.slew = unsigned(self.slew + unsigned(value, 11), 11)

    def chips(self, code):
        m = self.half_chip
        early = code[((m + 1) >> 1) % CODE_LENGTH]
        prompt = code[m >> 1]
        late = code[((m - 1) % HALF_CHIPS) >> 1]
        return early, prompt, late

    def snapshot(self):
        return (self.half_chip << 29) | (self.fraction >> 3)


def carrier_sector(theta, rounding_error):
    """Return the table index for this sample and the rounding error for the next one."""
    u = unsigned((theta >> 16) + rounding_error, 16)
    p = u >> 12
    return p, (u & 0xFFF) - SECTOR_OFFSET[p & 3]


def wipe_off(sample, p):
    cos_p = COS_TABLE[p]
    sin_p = SIN_TABLE[p]
    s_re, s_im = sample
    b_re = s_re * cos_p + s_im * sin_p
    b_im = s_im * cos_p - s_re * sin_p
    return b_re, b_im


def dump_word(chan_id, k, payload):
    return (chan_id << 44) | (k << 41) | unsigned(payload, 40)


class Channel:
    def __init__(self, chan_id):
        self.chan_id = chan_id
        self.control = 0
        self.carr_fcw = 0
        self.theta = 0
        self.rounding_error = 0
        self.code_nco = CodeNco()
        self.accumulators = [0] * 6
        self.mid_theta = 0
        self.prompt = (0, 0, 0)
        self.sampled = False
        self.disturbed = False
        self.prompt_disturbed = False

    @property
    def enabled(self):
        return self.control & 1

    @property
    def taps(self):
        return (self.control >> 4) & 15, (self.control >> 8) & 15

    def bus_write(self, address, data):
        if address >> 4 == self.chan_id:
            self.write(address & 15, data)

    def write(self, register, data):
        data = unsigned(data, 32)
        if register == CH_CTRL:
            self.control = data & 0xFF3
            if not self.enabled:
                self.accumulators = [0] * 6
                self.disturbed |= self.sampled
        elif register == CH_CODE_FCW:
            self.code_nco.code_fcw = data
        elif register == CH_CARR_FCW:
            self.carr_fcw = data
        elif register == CH_CODE_SLEW:
            self.code_nco.add_slew(data)
        elif register == CH_CARR_PHASE:
            self.theta = data
            self.disturbed |= self.sampled

    def stop(self):
        """Clear CTRL.run, which leaves the running epoch's sums to the next epoch."""
        self.disturbed |= self.sampled

    def step(self, raw, clean, epoch=False, mid=False):
        """Process one valid sample, return the 8 dump words at an epoch end."""
        if mid:
            self.mid_theta = self.theta
        self.sampled = not epoch

        # Accumulate and advance only while enabled
        if not self.enabled:
            self.disturbed = True
        else:
            sample = clean if self.control & 2 else raw
            p, self.rounding_error = carrier_sector(self.theta, self.rounding_error)
            b_re, b_im = wipe_off(sample, p)
            code = gold_code(*self.taps)
            for index, chip in enumerate(self.code_nco.chips(code)):
                value = chip_value(chip)
                self.accumulators[2 * index] = wrap(self.accumulators[2 * index] + b_re * value, ACCUMULATOR_BITS)
                self.accumulators[2 * index + 1] = wrap(self.accumulators[2 * index + 1] + b_im * value, ACCUMULATOR_BITS)
            self.theta = unsigned(self.theta + self.carr_fcw, 32)
            self.code_nco.advance()

        if not epoch:
            return None

        # Dump and restart the accumulators
        words = [dump_word(self.chan_id, k, value) for k, value in enumerate(self.accumulators)]
        words.append(dump_word(self.chan_id, 6, self.code_nco.snapshot()))
        words.append(dump_word(self.chan_id, 7, self.theta))
        prompt_i = wrap(self.accumulators[2] >> 12, 16)
        prompt_q = wrap(self.accumulators[3] >> 12, 16)
        self.prompt = (prompt_i, prompt_q, self.mid_theta >> 16)
        self.prompt_disturbed = self.disturbed
        self.disturbed = False
        self.accumulators = [0] * 6
        return words
