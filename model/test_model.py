# Reference model tests

import cmath
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tlt_model.canceller import run_canceller
from tlt_model.channel import Channel, CodeNco, COS_TABLE, SIN_TABLE, SECTOR_OFFSET, RESET_CODE_FCW
from tlt_model.fixed import wrap
from tlt_model.gold import gold_code
from tlt_model.signals import spread_carrier, quantize, carrier_word, add_noise_and_quantize, NoiseSource
from tlt_model.steering import SteeringLoop, cordic_angle, ATAN_TABLE
from tlt_model.transmit import Transmitter, replica_sample
from tlt_model import transmit

MODEL = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL)

# First ten chips in octal, GPS C/A PRN 1 to 10 (IS-GPS-200, Table 3-Ia)
FIRST_CHIPS = [
    ((2, 6), 0o1440), ((3, 7), 0o1620), ((4, 8), 0o1710), ((5, 9), 0o1744), ((1, 9), 0o1133),
    ((2, 10), 0o1455), ((1, 8), 0o1131), ((2, 9), 0o1454), ((3, 10), 0o1626), ((2, 3), 0o1504),
]


def correlation(first, second, shift):
    return sum((1 - 2 * first[k]) * (1 - 2 * second[(k + shift) % 1023]) for k in range(1023))


def test_gold_first_chips():
    for taps, octal in FIRST_CHIPS:
        code = gold_code(*taps)
        value = 0
        for chip in code[:10]:
            value = (value << 1) | chip
        assert value == octal, (taps, oct(value))


def test_gold_correlation_values():
    prn1 = gold_code(2, 6)
    prn2 = gold_code(3, 7)
    assert sum(prn1) == 512
    assert correlation(prn1, prn1, 0) == 1023
    for shift in range(0, 1023, 7):
        if shift:
            assert correlation(prn1, prn1, shift) in (-65, -1, 63)
        assert correlation(prn1, prn2, shift) in (-65, -1, 63)


def test_gold_taps_out_of_range():
    assert gold_code(0, 7) == gold_code(7, 0) == gold_code(15, 7)
    assert gold_code(5, 5) == gold_code(0, 0)


def test_cordic_against_atan2():
    generator = random.Random(7)
    units = 65536 / (2 * math.pi)
    worst = 0
    for _ in range(5000):
        magnitude = generator.uniform(2 ** 24, 2 ** 31)
        angle = generator.uniform(-math.pi, math.pi)
        start = generator.randrange(65536)
        z_re = int(magnitude * math.cos(angle))
        z_im = int(magnitude * math.sin(angle))
        expected = (start + math.atan2(z_im, z_re) * units) % 65536
        error = (cordic_angle(z_re, z_im, start) - expected + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    # Residual atan(2^-11), rounding of the 12 table entries and the input shift
    assert worst <= 5.1 + 6 + 2.5, worst


def test_cordic_zero_vector():
    assert cordic_angle(0, 0, 0) == sum(ATAN_TABLE) == 18177
    assert abs(18177 * math.pi / 32768 - 1.74) < 0.01


def test_steering_half_turn():
    loop = SteeringLoop(kp=6, ki=10, kc=4, min_mag=0x100, lock_window=8, lock_epochs=2)
    phase_master = 0x1000
    phase_own = phase_master + 0x8000
    for epoch in range(3):
        # Real carriers 0.02 turn apart
        angle_master = 2 * math.pi * (0.02 - phase_master / 65536)
        angle_own = 2 * math.pi * (0.0 - phase_own / 65536)
        prompt_master = (round(3000 * math.cos(angle_master)), round(3000 * math.sin(angle_master)))
        prompt_own = (round(3000 * math.cos(angle_own)), round(3000 * math.sin(angle_own)))
        loop.update(True, False, prompt_master, prompt_own, phase_master, phase_own & 0xFFFF)
        assert abs(loop.theta_e - 0.02 * 65536) < 16, loop.theta_e
    assert loop.lock and loop.freq > 0


def test_steering_holds():
    loop = SteeringLoop(kp=6, ki=10, kc=4, min_mag=0x100, lock_window=8, lock_epochs=1)
    loop.update(True, False, (3000, 0), (3000, 0), 100, 0, 5 << 29, 0)
    state = (loop.integ, loop.freq, loop.code)
    assert abs(loop.theta_e - 100) <= 8
    assert loop.lock and state == (loop.theta_e, 17 * loop.theta_e, (5 << 29) >> 16)
    for held in [(False, False, (3000, 0)), (True, True, (3000, 0)), (True, False, (0, 0)), (True, False, (0xFF, 0))]:
        loop.update(held[0], held[1], held[2], (3000, 0), 3000, 0, 0, 5 << 29)
        assert loop.held and not loop.lock and (loop.integ, loop.freq, loop.code) == state
        assert loop.phase_field == 0x10000 | (loop.theta_e & 0xFFFF)


def test_lock_epochs_zero():
    loop = SteeringLoop(min_mag=0x100, lock_window=1, lock_epochs=0)
    loop.update(True, False, (0, 0), (3000, 0), 0, 0)
    assert loop.held and not loop.lock
    loop.update(True, False, (3000, 0), (3000, 0), 0, 0)
    assert loop.lock
    loop.update(True, False, (3000, 0), (3000, 0), 300, 0)
    assert not loop.lock


def test_steering_saturates():
    loop = SteeringLoop(kp=0, ki=0, kc=0, min_mag=0)
    for _ in range(200):
        loop.update(True, False, (30000, 0), (30000, 0), 0x6000, 0)
    assert loop.integ == loop.freq == 0x7FFFFFFF


def test_code_loop_wraps():
    loop = SteeringLoop(kc=0, min_mag=0)
    loop.update(True, False, (3000, 0), (3000, 0), 0, 0, 2045 << 29, 0)
    assert loop.code == -(1 << 29) >> 12
    loop.update(True, False, (3000, 0), (3000, 0), 0, 0, 1023 << 29, 0)
    assert loop.code == -(1023 << 29) >> 12


def test_channel_correlation_peak():
    count = 2000
    taps = (3, 7)
    cycles = 0.01
    signal = spread_carrier(count, taps, 40.0, 0.2, cycles, 0.0)
    samples = [(quantize(i), quantize(q)) for i, q in signal]
    channel = Channel(4)
    channel.bus_write(0x42, carrier_word(cycles))
    channel.bus_write(0x40, 0x731)
    words = None
    for n, sample in enumerate(samples):
        words = channel.step(sample, (0, 0), n == count - 1, n == count // 2 - 1)
    values = [wrap(word, 40) for word in words[:6]]
    prompt = abs(complex(values[2], values[3]))
    early = abs(complex(values[0], values[1]))
    late = abs(complex(values[4], values[5]))

    # A 16-phase wipe-off keeps about 7 of the amplitude
    assert 0.85 * 40 * 7 * count < prompt < 1.05 * 40 * 7 * count, prompt
    assert early < 0.75 * prompt and late < 0.75 * prompt
    assert words[0] >> 44 == 4 and (words[7] >> 41) & 7 == 7


def test_channel_hand_step():
    channel = Channel(0)
    channel.bus_write(0x04, 0x40000000)
    channel.bus_write(0x02, 0x10000000)
    channel.bus_write(0x00, 0x621)
    late_chip = 1 - 2 * gold_code(2, 6)[1022]
    channel.step((10, 3), (0, 0))

    # p = 4: cos -1, sin 7, and PRN 1 starts with chip 1
    assert channel.accumulators == [-11, 73, -11, 73, 11 * late_chip, -73 * late_chip]
    channel.step((10, 3), (0, 0))

    # u = 0x5000 - 1480 stays in sector 4
    assert channel.accumulators[2:4] == [-11 - (10 * -1 + 3 * 7), 73 - (3 * -1 - 10 * 7)]
    assert channel.rounding_error == 0xA38 - 1480
    assert channel.theta == 0x60000000 and channel.code_nco.fraction == 2 * 0x0EF70C1D
    prompt = channel.accumulators[2:4]
    channel.step((10, 3), (0, 0))

    # u = 0x6000 + 1136 gives p = 6: cos -6, sin 4
    assert channel.accumulators[2:4] == [prompt[0] - (10 * -6 + 3 * 4), prompt[1] - (3 * -6 - 10 * 4)]
    assert channel.rounding_error == 1136 - 2059


def test_channel_tables_and_chip_indices():
    for p in range(16):
        angle = 2 * math.pi * (p + 0.5) / 16
        assert COS_TABLE[p] == round(7 * math.cos(angle)) and SIN_TABLE[p] == round(7 * math.sin(angle))
        entry = math.atan2(SIN_TABLE[p], COS_TABLE[p]) % (2 * math.pi) * 65536 / (2 * math.pi)
        assert round(entry) - 4096 * p == SECTOR_OFFSET[p % 4], p
    nco = CodeNco()
    indices = tuple(range(1023))
    expected = {0: (0, 0, 1022), 1: (1, 0, 0), 2: (1, 1, 0), 3: (2, 1, 1), 2044: (1022, 1022, 1021),
                2045: (0, 1022, 1022)}
    for half_chip, chips in expected.items():
        nco.half_chip = half_chip
        assert nco.chips(indices) == chips, half_chip


def test_channel_slew_and_wrap():
    channel = Channel(0)
    channel.bus_write(0x01, 0)
    channel.bus_write(0x00, 0x261)
    channel.bus_write(0x03, 2045)
    channel.bus_write(0x03, 1)
    for _ in range(2045):
        channel.step((1, 1), (1, 1))
    assert channel.code_nco.half_chip == 2045 and channel.code_nco.slew == 1
    channel.step((1, 1), (1, 1))
    assert channel.code_nco.half_chip == 0 and channel.code_nco.slew == 0

    # Slew wraps in 11 bits
    channel.bus_write(0x03, 2000)
    channel.bus_write(0x03, 100)
    assert channel.code_nco.slew == 52


def test_channel_disabled():
    channel = Channel(1)
    channel.bus_write(0x12, 0x10000000)
    channel.bus_write(0x10, 0x621)
    channel.step((50, 50), (0, 0))
    channel.bus_write(0x10, 0x620)
    assert channel.accumulators == [0] * 6
    words = channel.step((50, 50), (0, 0), epoch=True)
    assert [wrap(word, 40) for word in words[:6]] == [0] * 6
    assert words[7] & 0xFFFFFFFF == 0x10000000 and channel.prompt == (0, 0, 0)

    # Rounding error holds while disabled and through a phase write
    held = channel.rounding_error
    assert held == -1480
    channel.bus_write(0x14, 0x12345678)
    channel.step((50, 50), (0, 0))
    assert channel.rounding_error == held

    # Held error takes 0x1234 down into sector 0
    channel.bus_write(0x10, 0x621)
    channel.step((50, 50), (0, 0))
    assert channel.accumulators[2:4] == [-(50 * 7 + 50 * 1), -(50 * 7 - 50 * 1)]
    assert channel.rounding_error == 0x1234 - 1480 - 1480


def steering_angle(samples, carr_fcw, degrees_master, degrees_own):
    """Angle of Pm * conj(Po) started at phi_m - phi_o, in units of pi / 32768."""
    epoch_len = len(samples)
    channels = []
    for chan_id, degrees in enumerate((degrees_master, degrees_own)):
        channel = Channel(chan_id)
        channel.write(1, RESET_CODE_FCW)
        channel.write(2, carr_fcw)
        channel.write(4, int(round(degrees / 360 * 2 ** 32)))
        channel.write(0, 0x731)
        channels.append(channel)
    for n, sample in enumerate(samples):
        for channel in channels:
            channel.step(sample, (0, 0), n == epoch_len - 1, n == epoch_len // 2 - 1)
    master, own = (channel.prompt for channel in channels)

    # Take the exact angle, because prompts of a 2,048-sample epoch are too small for the CORDIC's resolution
    z = complex(*master[:2]) * complex(*own[:2]).conjugate()
    angle = cmath.phase(z) * 32768 / math.pi + master[2] - own[2]
    return (angle + 32768) % 65536 - 32768


def test_steering_same_signal():
    epoch_len = 2048
    limit = 182
    worst = 0
    for carr_fcw in (0, 3000, round(2 ** 32 * 100e3 / 35e6)):
        cycles = carr_fcw / 2 ** 32
        signal = spread_carrier(epoch_len, (3, 7), 60.0, 0.0, cycles, 0.1)
        samples = add_noise_and_quantize(signal, 2.0, NoiseSource(carr_fcw + 1))

        # Pairs within one sector, across sectors and half a turn apart
        for degrees in [(3.0, 17.0), (17.0, 3.0), (20.0, 0.0), (47.0, 18.5), (0.0, 180.0), (100.0, 250.0)]:
            angle = steering_angle(samples, carr_fcw, *degrees)
            print("  FCW {}, NCOs at {} and {} degrees: {:.1f} units".format(carr_fcw, *degrees, angle), flush=True)
            worst = max(worst, abs(angle))
            assert abs(angle) < limit, (carr_fcw, degrees, angle)
    print("  worst {:.1f} units, limit {}".format(worst, limit), flush=True)


def test_transmit_first_samples():
    transmitter = Transmitter()
    i_out, q_out, replica = transmitter.step()
    assert (i_out, q_out, replica) == (-254, 0, 0x0C)
    assert transmit.COS_TABLE[0] == 127 and transmit.SIN_TABLE[16] == 127 and transmit.COS_TABLE[32] == -127
    assert transmitter.step(enable=False) == (0, 0, 0)
    full = Transmitter(amplitude=0x1FF)
    assert full.step()[0] == -507

    # Round half up: -8128 + 64 is exactly -63 * 128
    assert Transmitter(amplitude=0x40).step()[0] == -63


def test_canceller_loopback_converges():
    for amplitude, step in [(0x100, 4), (0x100, 2), (0x1FF, 3)]:
        transmitter = Transmitter(carrier_word(1500 / 35e6), amplitude=amplitude)
        transmit = [transmitter.step() for _ in range(2100)]
        replica = [replica_sample(i, q) for i, q, _ in transmit]
        gain = 0.38 * 0x100 / amplitude * cmath.exp(0.7j)
        samples = []
        for n in range(2000):
            value = gain * complex(*transmit[n + 5][:2])
            samples.append((quantize(value.real), quantize(value.imag)))
        errors, _ = run_canceller(samples, replica, lambda n: n + 8, step)
        before = sum(i * i + q * q for i, q in samples[-500:])
        after = sum(i * i + q * q for i, q in errors[-500:])
        assert after < before / 20, (amplitude, step, before, after)


def test_canceller_hand_update():
    replica = [(1, -1)] * 16
    samples = [(-10, 3), (5, 5), (127, -128), (0, 0)]
    errors, weights = run_canceller(samples, replica, lambda n: n + 8, 4)

    # W[2] = ((e[0] * conj(s)) << 3) >>> 4 with s = (1, -1)
    assert weights[1] == [(0, 0)] * 8
    assert weights[2] == [(-7, -4)] * 8
    assert errors[:3] == [(-10, 3), (5, 5), (127, -128)]

    # A zero replica component counts as +1
    errors, weights = run_canceller(samples, [(0, 0)] * 16, lambda n: n + 8, 4)
    assert weights[2] == [(-4, 6)] * 8


def test_canceller_largest_step_diverges():
    transmitter = Transmitter(carrier_word(1500 / 35e6))
    transmit = [transmitter.step() for _ in range(2100)]
    replica = [replica_sample(i, q) for i, q, _ in transmit]
    samples = [(quantize(0.38 * i), quantize(0.38 * q)) for i, q, _ in transmit[5:2005]]
    errors, weights = run_canceller(samples, replica, lambda n: n + 8, 0)
    assert sum(i * i + q * q for i, q in errors[-500:]) > sum(i * i + q * q for i, q in samples[-500:])


def test_steering_disturbed_epochs():
    epoch_len = 2048
    carr_fcw = 0x00800000
    # Hold the code still, so that a disabled channel keeps its code phase
    signal = spread_carrier(5 * epoch_len, (3, 7), 60.0, 0.0, carr_fcw / 2 ** 32, 0.1, half_chips_per_sample=0)
    samples = add_noise_and_quantize(signal, 2.0, NoiseSource(37))
    channels = []
    for chan_id in range(2):
        channel = Channel(chan_id)
        channel.write(1, 0)
        channel.write(2, carr_fcw)
        channel.write(0, 0x731)
        channels.append(channel)

    # Step the master's phase by 103 degrees at sample 816 of epoch 1, its frequency by 4,096 at sample 1,024 of
    # epoch 2, stop run at sample 1,024 of epoch 3 (as a flag only), and enable the master at sample 1,175 of epoch 4
    writes = {epoch_len + 816: (4, None), 2 * epoch_len + 1024: (2, carr_fcw + 4096), 3 * epoch_len + 1024: (None, None),
              4 * epoch_len: (0, 0x730), 4 * epoch_len + 1175: (0, 0x731)}
    loop = SteeringLoop(min_mag=0)
    for n, sample in enumerate(samples):
        if n in writes:
            register, data = writes[n]
            if register is None:
                for channel in channels:
                    channel.stop()
            else:
                if data is None:
                    data = channels[0].theta + round(103 / 360 * 2 ** 32)
                channels[0].write(register, data)
        position = n % epoch_len
        for channel in channels:
            channel.step(sample, (0, 0), position == epoch_len - 1, position == epoch_len // 2 - 1)
        if position != epoch_len - 1:
            continue

        # Exact angle as in the same-signal test, then the loop's hold
        master, own = (channel.prompt for channel in channels)
        z = complex(*master[:2]) * complex(*own[:2]).conjugate()
        angle = (cmath.phase(z) * 32768 / math.pi + master[2] - own[2] + 32768) % 65536 - 32768
        disturbed = channels[0].prompt_disturbed or channels[1].prompt_disturbed
        loop.update(True, False, master[:2], own[:2], master[2], own[2], disturbed=disturbed)
        print("  epoch {}: {:.1f} units, prompts {} {}, disturbed {}, held {}".format(n // epoch_len, angle, master[:2], own[:2], disturbed, loop.held),
              flush=True)
        epoch = n // epoch_len
        if epoch == 0:
            assert abs(angle) < 182 and not disturbed and not loop.held
            state = (loop.integ, loop.freq)
        elif epoch in (1, 4):
            assert abs(angle) > 1000 and disturbed and loop.held
            assert loop.phase_field >> 16 == 1 and (loop.integ, loop.freq) == state
        elif epoch == 3:
            assert disturbed and loop.held and (loop.integ, loop.freq) == state

        # The frequency step's bound, 4,096 x 2,048 / 8 units of 2^-32 turn, is 0.09 degrees
        else:
            assert abs(angle) < 182 + 4096 * epoch_len / 8 / 2 ** 16 and not disturbed and not loop.held
            state = (loop.integ, loop.freq)


def test_vectors_are_current():
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR")) as directory:
        subprocess.run([sys.executable, os.path.join(MODEL, "make_vectors.py"), "--out", directory],
                       check=True, stdout=subprocess.DEVNULL)
        committed = os.path.join(REPOSITORY, "tests", "cases")
        stale = []
        for root, _, files in os.walk(directory):
            for name in files:
                fresh = os.path.join(root, name)
                relative = os.path.relpath(fresh, directory)
                target = os.path.join(committed, relative)
                if not os.path.exists(target) or not filecmp.cmp(fresh, target, shallow=False):
                    stale.append(relative)
        assert not stale, "stale vector files: " + ", ".join(sorted(stale))


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS " + name, flush=True)
        except Exception as error:
            failed += 1
            print("FAIL {} {}".format(name, error), flush=True)
    print("{} of {} tests passed".format(len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
