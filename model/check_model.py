#!/usr/bin/env python3
"""Checks of the reference model: LMS convergence, timing-loop lock and the
arithmetic. With --self-test every check is fed a deliberately wrong input
and must fail."""

import argparse
import random
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from rdc_model import (Reader, farrow, fir_output, round_shift8, sat,  # noqa: E402
                       package_taps)

# limits
MSE_DROP = 0.25
MSE_FINAL = 30.0
PHASE_SD = 0.05
PHASE_SPREAD = 0.5


# traces from closed-loop runs

def loop_trace(taps, pi_delay=0, ppm=-200.0, cycles=3000, batch_code=0, seed=21):
    """Runs the whole-top model with the standard settings and returns, per
    cycle after traffic starts, reader 0's decision error and phase error."""
    sc = gen_cases.Scenario("check", cycles, taps, seed=seed)
    gen_cases.standard_channels(sc, ppm=ppm)
    sc.configure_all(at=24, pi_delay=pi_delay, batch_code=batch_code)
    if batch_code:
        # the tiles take a new batch code at the next lms_restart
        sc.config_items += [sc.write(gen_cases.ACT_ENABLE, 0, at=24),
                            sc.write(gen_cases.ACT_ENABLE, 3, at=24)]
    channel = sc.channels[0]
    trace = {"mse": [], "phase": [], "sums": 0}

    def record(scenario, model, cycle):
        if scenario.traffic_start is None or cycle < scenario.traffic_start:
            return
        reader = model.readers[0]
        if reader.det_valid:
            level = scenario_level(model)
            errors = [min((z - d) ** 2 for d in (-level, 0, level)) for z in reader.det_data()]
            trace["mse"].append(sum(errors) / 3.0)
        delay = 3.0 * reader.acc_loop / (1 << 24)
        ideal = channel.offset - 3.0 * cycle * ppm * 1e-6
        trace["phase"].append(delay - ideal)
        for tile in model.tiles[0]:
            trace["sums"] = max([trace["sums"]] + [abs(v) for v in tile.sums + tile.hold])
            trace["batch_len"] = tile.batch_len

    sc.post_hooks.append(record)
    gen_cases.simulate(sc)
    return trace


def scenario_level(model):
    return model.tiles[0][0].level


def unwrap(values, period):
    out = []
    shift = 0.0
    last = None
    for v in values:
        if last is not None:
            step = v - last
            if step > period / 2:
                shift -= period
            elif step < -period / 2:
                shift += period
        out.append(v + shift)
        last = v
    return out


# checks: each returns (ok, text)

def check_convergence(mse, batch=32):
    blocks = [statistics.mean(mse[i:i + batch]) for i in range(0, len(mse) - batch + 1, batch)]
    if len(blocks) < 12:
        return False, "too few batches (%d)" % len(blocks)
    start = statistics.mean(blocks[:2])
    final = statistics.mean(blocks[-10:])
    ok = final < MSE_DROP * start and final < MSE_FINAL
    shown = " ".join("%.1f" % b for b in blocks[:6]) + " ... " + \
        " ".join("%.1f" % b for b in blocks[-3:])
    return ok, "MSE per batch %s (first two %.1f, last ten %.1f)" % (shown, start, final)


def check_lock(phase, settle=800):
    after = unwrap(phase[settle:], 3.0)
    if len(after) < 500:
        return False, "too few cycles after lock (%d)" % len(after)
    wrapped = [(v + 0.5) % 1.0 - 0.5 for v in after]
    sd = statistics.pstdev(wrapped)
    spread = max(after) - min(after)
    ok = sd < PHASE_SD and spread < PHASE_SPREAD
    return ok, ("phase error after lock: mean %.3f T, sd %.4f T, spread %.3f T"
                % (statistics.mean(wrapped), sd, spread))


def check_sum_width(largest, bits=27):
    ok = largest < (1 << (bits - 1))
    return ok, "largest gradient sum %d against %d bits" % (largest, bits)


def check_farrow_zero(interpolate):
    rng = random.Random(5)
    for _ in range(2000):
        window = [rng.randint(-32, 31) for _ in range(9)]
        for phase in range(3):
            if interpolate(window, phase, 0) != 4 * window[3 + phase]:
                return False, "u = 0 gives %d for x0 = %d" % (
                    interpolate(window, phase, 0), window[3 + phase])
    return True, "u = 0 gives 4 x0 exactly on 6000 windows"


def check_farrow_range(interpolate):
    rng = random.Random(6)
    worst = 0
    for _ in range(4000):
        window = [rng.choice((-32, 31, rng.randint(-32, 31))) for _ in range(9)]
        for phase in range(3):
            y = interpolate(window, phase, rng.randint(0, 63))
            worst = max(worst, abs(y))
            if not -256 <= y <= 255:
                return False, "y = %d does not fit 9 bits" % y
    return True, "interpolated samples fit 9 bits (largest magnitude %d)" % worst


def check_rounding(rounder):
    cases = {128: 1, -128: -1, 384: 2, -384: -2, 127: 0, -127: 0, 129: 1, -129: -1,
             640: 3, -640: -3, 0: 0}
    for acc, expected in cases.items():
        if rounder(acc) != expected:
            return False, "rnd(%d / 256) = %d, expected %d" % (acc, rounder(acc), expected)
    return True, "ties round away from zero (%d cases)" % len(cases)


def check_saturation(output):
    cases = {127 * 256: 127, 128 * 256: 127, 1 << 20: 127, -128 * 256: -128,
             -129 * 256: -128, -(1 << 20): -128, 32767: 127, -32768: -128}
    for acc, expected in cases.items():
        if output(acc) != expected:
            return False, "z(%d) = %d, expected %d" % (acc, output(acc), expected)
    return True, "FIR output saturates to 8 bits (%d cases)" % len(cases)


def check_phase_mu(mu_of):
    cases = [((5 << 17) | (17 << 11), 5, 17), ((5 << 17) | 0x7FF, 5, 0), (6 << 17, 5, 63),
             ((4 << 17) | (60 << 11), 5, 0), ((0 << 17) | (3 << 11), 127, 63),
             ((127 << 17) | (9 << 11), 0, 0)]
    for acc, coarse, expected in cases:
        got = mu_of(acc, coarse)
        if got != expected:
            return False, "acc %06x, coarse %d: mu %d, expected %d" % (acc, coarse, got, expected)
    return True, "fractional phase saturates to 0..63 (%d cases)" % len(cases)


def model_mu(acc, coarse):
    reader = Reader(6)
    reader.acc_fanout = acc
    reader.history = [coarse] * 10
    return reader.phase_mu(0)


# deliberately wrong inputs for the self-test

def wrong_farrow(window, phase, mu):
    return farrow(window, phase, mu) + (1 if window[3 + phase] == 7 else 0)


def wrong_farrow_range(window, phase, mu):
    return 2 * farrow(window, phase, mu)


def wrong_rounding(acc):
    return (acc + 128) >> 8


def wrong_saturation(acc):
    return ((round_shift8(acc) + 128) & 0xFF) - 128


def wrong_mu(acc, coarse):
    return ((acc - (coarse << 17)) >> 11) & 63


def run_checks(taps, quick, self_test):
    checks = []

    if self_test:
        flat = [300.0] * 640
        checks.append(("convergence on a flat MSE", check_convergence(flat)))
        slipping = [0.01 * (i % 7) for i in range(1500)] + [1.0 + 0.01 * (i % 7) for i in range(1500)]
        checks.append(("lock with a one-period slip", check_lock(slipping)))
        checks.append(("gradient sum width at 2^26", check_sum_width(1 << 26)))
        checks.append(("Farrow at u = 0, off by one", check_farrow_zero(wrong_farrow)))
        checks.append(("Farrow range, doubled", check_farrow_range(wrong_farrow_range)))
        checks.append(("rounding, half up", check_rounding(wrong_rounding)))
        checks.append(("saturation, wrapping", check_saturation(wrong_saturation)))
        checks.append(("fractional phase, not saturated", check_phase_mu(wrong_mu)))
        return checks

    checks.append(("Farrow at u = 0", check_farrow_zero(farrow)))
    checks.append(("Farrow output range", check_farrow_range(farrow)))
    checks.append(("FIR rounding", check_rounding(round_shift8)))
    checks.append(("FIR saturation", check_saturation(fir_output)))
    checks.append(("sat_16", (sat(40000, 16) == 32767 and sat(-40000, 16) == -32768,
                              "sat_16(+-40000) = %d, %d" % (sat(40000, 16), sat(-40000, 16)))))
    checks.append(("fractional phase", check_phase_mu(model_mu)))

    sizes = [taps] if quick else sorted({taps, 6, 14})
    for size in sizes:
        trace = loop_trace(size)
        checks.append(("LMS convergence, comp_shift %d, EQ_TAPS %d" % (gen_cases.COMP_SHIFT, size),
                       check_convergence(trace["mse"])))
        checks.append(("timing loop lock, EQ_TAPS %d, pi_delay 0" % size,
                       check_lock(trace["phase"])))
    if not quick:
        trace = loop_trace(taps, pi_delay=7, ppm=-300.0, seed=22)
        checks.append(("timing loop lock, EQ_TAPS %d, pi_delay 7, -300 ppm" % taps,
                       check_lock(trace["phase"])))
        trace = loop_trace(14, batch_code=5, cycles=2600, seed=23)
        ok, text = check_sum_width(trace["sums"])
        ok = ok and trace["batch_len"] == 1024
        checks.append(("gradient sums, EQ_TAPS 14, batch 1024",
                       (ok, text + ", batch length %d" % trace["batch_len"])))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=None,
                        help="EQ_TAPS (default: the value in rtl/rdc_pkg.sv)")
    parser.add_argument("--quick", action="store_true", help="package EQ_TAPS only")
    parser.add_argument("--self-test", action="store_true",
                        help="feed every check a wrong input; each must fail")
    args = parser.parse_args()
    taps = args.taps or package_taps()

    checks = run_checks(taps, args.quick, args.self_test)
    passed = 0
    failed = 0
    for name, (ok, text) in checks:
        if args.self_test:
            good = not ok
            verdict = "FAILS AS EXPECTED" if good else "DID NOT FAIL"
        else:
            good = ok
            verdict = "PASS" if ok else "FAIL"
        print("%-48s %-18s %s" % (name, verdict, text))
        if good:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
