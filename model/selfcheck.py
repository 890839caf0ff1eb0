#!/usr/bin/env python3
# Reference model self-checks

import math
import sys
import time

import numpy as np

import analytic
import cases
import chip
import fft
import lane
import nco
import sample_store
import stimulus
import timebase

FS = 59e6
failures = []


def report(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)
    if not passed:
        failures.append(name)


def expect_failure(name, problems):
    # a control run on a deliberately wrong input must be caught
    report(f"{name} (control)", bool(problems), "caught" if problems else "not caught")


def table_margins():
    # keep rounding away from a half so float evaluation cannot flip an entry
    values = [32767 * math.sin(2 * math.pi * (m + 0.5) / 1024) for m in range(256)]
    values += [32767 * math.cos(2 * math.pi * u / 512) for u in range(65)]
    values += [32767 * math.sin(2 * math.pi * u / 512) for u in range(65)]
    closest = min(abs(abs(v) % 1 - 0.5) for v in values)
    report("table rounding margin", closest > 1e-6, f"closest fraction {closest:.4f} from a half")
    report("sine table ends", nco.QUARTER[0] == 101 and nco.QUARTER[255] == 32767,
           f"S[0] {nco.QUARTER[0]}, S[255] {nco.QUARTER[255]}")
    identity = all(fft.twiddle(t) == (nco.round_half_away(32767 * math.cos(2 * math.pi * t / 512)),
                                      nco.round_half_away(32767 * math.sin(2 * math.pi * t / 512)))
                   for t in range(256))
    report("twiddle octants", identity, "256 exponents against direct rounding")


def nco_recursion():
    rng = np.random.default_rng(5)
    mismatches = 0
    for _ in range(4):
        freq_start = int(rng.integers(0, 1 << 32))
        rate = int(rng.integers(-(1 << 31), 1 << 31))
        closed = nco.phase_words(freq_start, rate & 0xFFFFFFFF, 3000)
        stepwise = nco.phase_words_stepwise(freq_start, rate & 0xFFFFFFFF, 3000)
        mismatches += sum(int(a) != b for a, b in zip(closed, stepwise))
    report("NCO closed form against recursion", mismatches == 0, f"{mismatches} mismatches in 12,000 samples")


def scalar_fft(in_phase, quadrature, conjugate=False):
    re = [0] * 512
    im = [0] * 512
    for n in range(512):
        re[fft.bitrev9(n)] = int(in_phase[n])
        im[fft.bitrev9(n)] = int(quadrature[n])
    for stage in range(9):
        for a in range(512):
            if a >> stage & 1:
                continue
            b = a + (1 << stage)
            c, s = fft.twiddle((a % (1 << stage)) << (8 - stage))
            if conjugate:
                s = -s
            t_re = (re[b] * c + im[b] * s + (1 << 14)) >> 15
            t_im = (im[b] * c - re[b] * s + (1 << 14)) >> 15
            re[a], im[a], re[b], im[b] = (
                min(max((re[a] + t_re + 1) >> 1, -32768), 32767),
                min(max((im[a] + t_im + 1) >> 1, -32768), 32767),
                min(max((re[a] - t_re + 1) >> 1, -32768), 32767),
                min(max((im[a] - t_im + 1) >> 1, -32768), 32767))
    return np.array(re), np.array(im)


def fft_error(re, im, in_phase, quadrature):
    reference = np.fft.fft(in_phase + 1j * quadrature, axis=-1) / 512
    error = np.abs(re + 1j * im - reference)
    return float(error.max()), math.sqrt(np.mean(error ** 2))


def fft_checks():
    rng = np.random.default_rng(11)
    frames = 64
    in_phase = rng.integers(-23170, 23171, (frames, 512))
    quadrature = rng.integers(-23170, 23171, (frames, 512))
    re, im = fft.transform(in_phase, quadrature)

    # vectorised passes against a literal butterfly loop
    exact = all(np.array_equal(np.stack(scalar_fft(in_phase[f], quadrature[f])), np.stack((re[f], im[f])))
                for f in range(4))
    report("FFT passes against literal butterfly loop", exact, "4 random frames bit for bit")

    # error magnitude added by one pass: product rounding and twiddle error halved, then the halving
    twiddle_error = 46341 * (0.5 * math.sqrt(2) + 1) / 32768
    bound = 9 * ((0.5 * math.sqrt(2) + twiddle_error) / 2 + 0.5 * math.sqrt(2))
    worst, rms = fft_error(re, im, in_phase, quadrature)
    report("FFT against numpy.fft", worst <= bound and rms <= 1.5,
           f"{frames} random frames, worst {worst:.2f} LSB (bound {bound:.1f}), rms {rms:.2f} LSB")

    tone = np.exp(2j * np.pi * 37 * np.arange(512) / 512) * 20000
    tone_re, tone_im = fft.transform(np.round(tone.real)[None], np.round(tone.imag)[None])
    peak = int(np.argmax(tone_re[0].astype(float) ** 2 + tone_im[0].astype(float) ** 2))
    report("FFT tone bin", peak == 37 and abs(int(tone_re[0, 37]) - 20000) <= 12,
           f"bin {peak}, value {int(tone_re[0, 37])}")

    bad_re, bad_im = scalar_fft(in_phase[0], quadrature[0], conjugate=True)
    bad_worst, bad_rms = fft_error(bad_re, bad_im, in_phase[0], quadrature[0])
    expect_failure("FFT against numpy.fft", ["error"] if bad_worst > bound or bad_rms > 1.5 else [])


def scalar_cic(inputs, decim_log2, shift=None):
    mask = (1 << 40) - 1
    shift = 2 * decim_log2 if shift is None else shift
    ratio = 1 << decim_log2
    first = second = sampled = comb = 0
    outputs = []
    for n, value in enumerate(int(v) for v in inputs):
        second = (second + first) & mask
        first = (first + value) & mask
        if n % ratio == ratio - 1:
            comb1 = (second - sampled) & mask
            comb2 = (comb1 - comb) & mask
            sampled, comb = second, comb1
            signed = comb2 - (1 << 40) if comb2 >> 39 else comb2
            rounded = (signed + (1 << (shift - 1))) >> shift
            outputs.append(min(max(rounded, -32768), 32767))
    return np.array(outputs)


def cic_checks():
    rng = np.random.default_rng(3)
    exact = True
    for decim_log2 in (4, 5, 7):
        inputs = rng.integers(-16384, 16384, 40 << decim_log2)
        exact &= np.array_equal(lane.cic(inputs, decim_log2), scalar_cic(inputs, decim_log2))
    report("CIC against literal recursion", exact, "DECIM_LOG2 4, 5 and 7")

    # a constant input settles to itself after two outputs, so the gain is exactly one
    gains = []
    for decim_log2 in range(4, 13):
        for level in (-16384, -1234, 1, 16383):
            output = lane.cic(np.full(6 << decim_log2, level, dtype=np.int64), decim_log2)
            gains.append(bool(np.all(output[2:] == level)))
    report("CIC DC gain", all(gains), "DECIM_LOG2 4 to 12, four levels each")
    wrong = scalar_cic(np.full(6 << 5, 1000, dtype=np.int64), 5, shift=8)[2:]
    expect_failure("CIC DC gain", ["gain"] if not np.all(wrong == 1000) else [])


def tone_bin(decim_log2, offset, conjugate=False):
    # a transmitter offset by a whole number of bins, received at RATE 0
    frame_samples = 512 << decim_log2
    transmitter = stimulus.Transmitter(0, cases.START_FREQUENCY + offset * cases.bin_step(decim_log2), 0)
    mode = stimulus.Mode(0, 0, 4000, 0, 3)
    samples = stimulus.mode_signal(mode, transmitter, decim_log2, 2 * frame_samples)
    sweep = timebase.Sweep(0, 0, decim_log2, cases.START_FREQUENCY, 0, 2)
    in_phase, quadrature = lane.frames(samples, sweep)
    if conjugate:
        quadrature = -quadrature
    re, im = fft.transform(in_phase[1:2], quadrature[1:2])
    power = re[0].astype(float) ** 2 + im[0].astype(float) ** 2
    return int(np.argmax(power)), math.sqrt(power.max())


def tone_checks():
    for decim_log2, offset in ((5, 37), (5, -37), (12, 11)):
        wanted = offset % 512
        peak, magnitude = tone_bin(decim_log2, offset)
        frequency = offset / (512 << decim_log2)
        amplitude = 4000 * analytic.SCALE * analytic.cic_gain(frequency, decim_log2)
        report(f"tone bin at DECIM_LOG2 {decim_log2}, offset {offset}",
               peak == wanted and abs(magnitude - amplitude) < 0.01 * amplitude,
               f"bin {peak} (expected {wanted}), magnitude {magnitude:.1f} (expected {amplitude:.1f})")
    peak, _ = tone_bin(5, 37, conjugate=True)
    expect_failure("tone bin", ["bin"] if peak != 37 else [])


def drift(fraction_bits, rate_hz):
    # the replica's frequency error at the end of a 2 to 28 MHz sweep, in bins
    seconds = 260
    lsb = FS * FS / 2 ** (32 + fraction_bits)
    word = round(rate_hz / lsb)
    samples = int(seconds * FS)
    start = round(2e6 / FS * 2 ** 32)
    reached = nco.frequency_at(start, word, samples, fraction_bits) / 2 ** (32 + fraction_bits) * FS
    ideal = start / 2 ** 32 * FS + rate_hz * samples / FS
    bin_hz = FS / 4096 / 512
    return (reached - ideal) / bin_hz, word, lsb


def drift_checks():
    rate_hz = 100e3
    bins32, word32, lsb32 = drift(32, rate_hz)
    bins16, word16, lsb16 = drift(16, rate_hz)
    worst32 = 0.5 * lsb32 * 260 / (FS / 4096 / 512)
    worst16 = 0.5 * lsb16 * 260 / (FS / 4096 / 512)
    print(f"drift over 260 s at 100 kHz/s: 32 fraction bits RATE {word32}, {bins32:+.5f} bins "
          f"(worst rounding {worst32:.5f}); 16 fraction bits RATE {word16}, {bins16:+.2f} bins "
          f"(worst rounding {worst16:.1f})")
    report("drift with 32 fraction bits", abs(bins32) < 0.1 and worst32 < 0.1, f"{bins32:+.5f} bins")
    report("drift with 16 fraction bits shows the fault", abs(bins16) > 1.0, f"{bins16:+.2f} bins")
    report("rate word of 100 kHz/s", word32 == cases.SWEEP_RATE, f"{word32}")


def case_checks(name):
    case = cases.CASES[name]()
    run = cases.run_case(case)
    transmitters = chip.transmitters(run.config)
    expected, borderline = analytic.expectations(run, case.modes, transmitters, case.links)
    problems = analytic.compare(run, expected, case.links)
    for item in expected:
        print(f"  {name} link {item.link} mode {item.mode}: analytic bin {item.bin:.3f}, "
              f"strips {item.first_strip} to {item.last_strip}, closed {item.closed}")
    for link in case.links:
        print(f"  {name} link {link}: MUF {run.tracker.muf[link]}")
    report(f"{name} case against analytic modes", not problems,
           "; ".join(problems) or f"{len(expected)} modes")
    report(f"{name} case levels clear of the threshold", not borderline,
           "; ".join(f"link {b[0]} mode {b[1]} strip {b[2]} L {b[3]:.1f}" for b in borderline) or "margin 6")

    # the opposite sign convention must miss every mode
    mirrored = [analytic.Expected(e.link, e.mode, (512 - e.bin) % 512, e.first_strip, e.last_strip,
                                  e.hits, e.closed) for e in expected]
    expect_failure(f"{name} case against analytic modes", analytic.compare(run, mirrored, case.links))

    # frame outcome must not depend on the service time of a frame
    outcomes = []
    for service in (1000, 3700, 7000):
        store = sample_store.run(run.sweeps, case.samples, sample_store.Timing(service=service))
        outcomes.append((store.lost, store.closest))
    same = all(o[0] == outcomes[0][0] for o in outcomes)
    closest = min(o[1] for o in outcomes)
    report(f"{name} frame outcome for service 1,000 to 7,000 cycles", same and closest >= 32,
           f"lost frames {sum(map(len, outcomes[0][0].values()))}, closest decision {closest} cycles")
    return run


def overrun_control():
    # aligned lanes lose nothing when the service time is below three sample periods
    case = cases.CASES["overrun"]()
    run = cases.run_case(case)
    fast = sample_store.run(run.sweeps, case.samples, sample_store.Timing(service=150))
    expect_failure("overrun frame outcome", [] if fast.lost == run.store.lost else ["differs"])


def file_checks(directory):
    for name in ("sweep", "workload", "overrun", "full", "strong"):
        case = cases.CASES[name]()
        with open(f"{directory}/{name}.cfg.hex") as handle:
            words = [int(line, 16) for line in handle]
        writes = words[0]
        modes = words[1 + 2 * writes]
        tail = words[2 + 2 * writes + 5 * modes:]
        with open(f"{directory}/{name}.exp.hex") as handle:
            expected = [int(line, 16) for line in handle]
        consistent = (words == cases.configuration_words(case) and tail == [case.samples, case.decim_log2]
                      and len(expected) == 1 + 2 * expected[0])
        report(f"{name} case files", consistent, f"{writes} writes, {modes} modes, {expected[0]} reads")


def main():
    started = time.time()
    directory = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    table_margins()
    nco_recursion()
    fft_checks()
    cic_checks()
    tone_checks()
    drift_checks()
    for name in ("sweep", "workload", "overrun", "full", "strong"):
        case_checks(name)
    overrun_control()
    file_checks(directory)
    print(f"{len(failures)} failed, {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
