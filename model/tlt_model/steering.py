# Steering loop

from .fixed import wrap, saturate, unsigned

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
HALF_TURN = 32768
CODE_SPAN = 2046 << 29
CODE_HALF_SPAN = 1023 << 29


def cordic_angle(z_re, z_im, start):
    """Vectoring CORDIC: return start + arg(z) as a signed 16-bit angle."""
    x = z_re >> 12
    y = z_im >> 12
    a = start
    if x < 0:
        x, y, a = -x, -y, a + HALF_TURN
    for i, atan in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + atan
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - atan
        assert -(1 << 23) <= x < (1 << 23) and -(1 << 23) <= y < (1 << 23)
    return wrap(a, 16)


def phase_error(prompt_master, prompt_own, phase_master, phase_own):
    pm_re, pm_im = prompt_master
    po_re, po_im = prompt_own
    z_re = pm_re * po_re + pm_im * po_im
    z_im = pm_im * po_re - pm_re * po_im
    return cordic_angle(z_re, z_im, phase_master - phase_own)


def code_difference(code_master, code_own):
    difference = code_master - code_own
    if difference >= CODE_HALF_SPAN:
        difference -= CODE_SPAN
    elif difference < -CODE_HALF_SPAN:
        difference += CODE_SPAN
    return difference


def magnitude(prompt):
    return abs(prompt[0]) + abs(prompt[1])


class SteeringLoop:
    def __init__(self, kp=6, ki=10, kc=4, min_mag=0x100, lock_window=8, lock_epochs=4):
        self.kp = kp
        self.ki = ki
        self.kc = kc
        self.min_mag = min_mag
        self.lock_window = lock_window
        self.lock_epochs = lock_epochs
        self.integ = 0
        self.freq = 0
        self.code = 0
        self.theta_e = 0
        self.held = False
        self.lock_count = 0
        self.lock = False

    def update(self, enable, incomplete, prompt_master, prompt_own, phase_master, phase_own,
               code_master=0, code_own=0, disturbed=False):
        """Run one epoch. Every epoch measures theta_e, and a held epoch changes no state."""
        self.theta_e = phase_error(prompt_master, prompt_own, phase_master, phase_own)
        weak = magnitude(prompt_master) < self.min_mag or magnitude(prompt_own) < self.min_mag
        self.held = (not enable) or incomplete or disturbed or weak

        # Filter and code loop
        if not self.held:
            error = self.theta_e << 10
            self.integ = saturate(self.integ + (error >> self.ki), 32)
            self.freq = saturate(self.integ + (error >> self.kp), 32)
            self.code = code_difference(code_master, code_own) >> (12 + self.kc)

        # Lock detector
        inside = abs(self.theta_e) <= self.lock_window * 256
        if self.held or not inside:
            self.lock_count = 0
        else:
            self.lock_count = min(self.lock_count + 1, 15)
        self.lock = self.lock_count > 0 and self.lock_count >= self.lock_epochs

    @property
    def phase_field(self):
        return (int(self.held) << 16) | unsigned(self.theta_e, 16)

