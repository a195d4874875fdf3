#!/usr/bin/env python3
"""Ring-down bandwidth and detuning of the bit-exact mode step against floating point."""

import argparse
import math
import sys

import numpy

from passband_model import mode_step, rotate, saturate

SAMPLE_RATE = 8.125e6
DETUNINGS_HZ = (10.0, 100.0, 1e3, 1e4)
LIMIT = 0.01

# pi mode at a loaded Q of 1e7 and 650 MHz, and a faster passband mode
MODES = (
    ("pi", math.pi * 650e6 / 1e7 / SAMPLE_RATE, 0.9998779296875),
    ("fast", 2.0e-3, -0.6),
)


def static_angles(count):
    round_angles = [2 * math.pi * n / count for n in range(count)]
    odd_angles = [0.123456, 1.0, 2.718281828, 3.3, 4.56789, 5.9, 6.2]
    return round_angles + odd_angles


def quantize(value, fraction, bits):
    return saturate(int(round(value * (1 << fraction))), bits)


def ring_down(decay, angle, sensitivity, detune_rad, fraction, samples):
    c_re = quantize((1 - decay) * math.cos(angle), fraction, fraction + 1)
    c_im = quantize((1 - decay) * math.sin(angle), fraction, fraction + 1)
    k = quantize(sensitivity, 13, 14)
    detune = quantize(detune_rad / (k / 8192.0), fraction, fraction - 2)
    rotated = rotate(c_re, c_im, k, detune, fraction)

    state = (1 << 30, 0)
    trace = [state]
    for _ in range(samples):
        state = mode_step(rotated, 0, state, (0, 0), fraction)
        trace.append(state)
    return numpy.array([complex(re, im) for re, im in trace])


def measured_rates(trace, angle):
    steps = numpy.arange(len(trace))
    log_magnitude = numpy.log(numpy.abs(trace))
    phase = numpy.unwrap(numpy.angle(trace * numpy.exp(-1j * angle * steps)))
    decay_rate = -numpy.polyfit(steps, log_magnitude, 1)[0]
    rotation_rate = numpy.polyfit(steps, phase, 1)[0]
    return decay_rate, rotation_rate


def float_rates(decay, angle, detune_rad):
    c = (1 - decay) * complex(math.cos(angle), math.sin(angle))
    rotated = c * complex(1 - detune_rad * detune_rad / 2, detune_rad)
    rotation = math.remainder(math.atan2(rotated.imag, rotated.real) - angle, 2 * math.pi)
    return -math.log(abs(rotated)), rotation


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fraction", type=int, default=26,
                        help="fractional bits of c, d and c' (design: 26)")
    parser.add_argument("--angles", type=int, default=32,
                        help="evenly spaced static angles, added to a few irregular ones")
    parser.add_argument("--samples", type=int, default=3000)
    options = parser.parse_args()

    worst = {}
    for name, decay, sensitivity in MODES:
        for hertz in DETUNINGS_HZ:
            detune_rad = 2 * math.pi * hertz / SAMPLE_RATE
            for angle in static_angles(options.angles):
                trace = ring_down(decay, angle, sensitivity, detune_rad,
                                  options.fraction, options.samples)
                decay_rate, rotation_rate = measured_rates(trace, angle)
                reference_decay, reference_rotation = float_rates(decay, angle, detune_rad)
                errors = (decay_rate / reference_decay - 1, rotation_rate / reference_rotation - 1)
                key = (name, hertz)
                previous = worst.get(key)
                if previous is None:
                    worst[key] = [(abs(errors[0]), errors[0], angle), (abs(errors[1]), errors[1], angle)]
                else:
                    for which in (0, 1):
                        if abs(errors[which]) > previous[which][0]:
                            previous[which] = (abs(errors[which]), errors[which], angle)

    print(f"fraction bits {options.fraction}, {len(static_angles(options.angles))} static angles, "
          f"{options.samples} samples, limit {100 * LIMIT:.1f}%")
    print(f"{'mode':6} {'detuning':>9} {'bandwidth error':>16} {'at angle':>9} "
          f"{'detuning error':>15} {'at angle':>9}")
    failed = []
    for (name, hertz), ((_, bandwidth, bandwidth_angle), (_, rotation, rotation_angle)) in worst.items():
        print(f"{name:6} {hertz:>7.0f} Hz {100 * bandwidth:>+15.4f}% {bandwidth_angle:>9.4f} "
              f"{100 * rotation:>+14.4f}% {rotation_angle:>9.4f}")
        if abs(bandwidth) > LIMIT:
            failed.append(f"{name} mode at {hertz:.0f} Hz: bandwidth off by {100 * bandwidth:+.3f}% "
                          f"at angle {bandwidth_angle:.4f}")
        if abs(rotation) > LIMIT:
            failed.append(f"{name} mode at {hertz:.0f} Hz: detuning off by {100 * rotation:+.3f}% "
                          f"at angle {rotation_angle:.4f}")

    for line in failed:
        print("FAIL " + line)
    if failed:
        return 1
    print("PASS every bandwidth and detuning within 1%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
