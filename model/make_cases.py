#!/usr/bin/env python3
# Shimmy-CSI test case generator

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

import csi_model as model
from csi_model import Settings

FULL_SCALE = 32767
SAMPLE_PEAK = 3800.0
WEIGHT_MAGNITUDE = 8000.0


@dataclass
class Path:
    l: float
    m: float
    delay: float
    doppler: float
    gain: complex
    cross: complex = 0.7
    rx_phase: float = 0.0


@dataclass
class ReportSpec:
    settings: Settings
    paths: list
    seed: int
    repeats: int = 0
    peak: float = SAMPLE_PEAK
    noise: float = 0.01
    weight_magnitude: float = WEIGHT_MAGNITUDE
    zero: bool = False


# Channel synthesis

def synthesize(settings, spec, rng):
    n1, n2 = settings.n1, settings.n2
    t = np.arange(settings.n4)[:, None, None, None]
    f = np.arange(16)[None, :, None, None]
    r = np.arange(4)[None, None, :, None]
    port = np.arange(32)[None, None, None, :]
    pol = port // 16
    n1_index = (port % 16) % n1
    n2_index = (port % 16) // n1

    x = np.zeros((settings.n4, 16, 4, 32), dtype=complex)
    for path in spec.paths:
        steering = np.exp(2j * np.pi * (path.l * n1_index / (4 * n1) + path.m * n2_index / (4 * n2)))
        polarization = np.where(pol == 0, 1.0, path.cross)
        delay = np.exp(2j * np.pi * f * path.delay / 16)
        doppler = np.exp(2j * np.pi * t * path.doppler / settings.n4)
        rx = np.exp(1j * path.rx_phase * r)
        x = x + path.gain * polarization * steering * delay * doppler * rx

    # Add noise relative to the mean sample power
    rms = np.sqrt(np.mean(np.abs(x) ** 2))
    noise = rng.standard_normal(x.shape) + 1j * rng.standard_normal(x.shape)
    x = x + spec.noise * rms * noise / np.sqrt(2)

    # Scale the largest component to the requested peak and clip to 16 bits
    scale = spec.peak / max(np.abs(x.real).max(), np.abs(x.imag).max())
    re = np.clip(np.rint(x.real * scale), -32768, FULL_SCALE).astype(np.int64)
    im = np.clip(np.rint(x.imag * scale), -32768, FULL_SCALE).astype(np.int64)
    return re, im


def build_store(settings, re, im):
    store = []
    for t in range(settings.n4):
        words = [0] * 256
        for f in range(16):
            for r in range(4):
                for group in range(4):
                    ports = range(8 * group, 8 * group + 8)
                    samples = [(int(re[t, f, r, p]), int(im[t, f, r, p])) for p in ports]
                    words[model.snapshot_address(f, r, group)] = model.pack_samples(samples)
        store.append(words)
    return store


def build_weights(settings, spec, rng):
    # Steer layer h to the receive response of path h
    words = []
    for t in range(settings.n4):
        for f in range(16):
            for h in range(settings.rank):
                path = spec.paths[h % len(spec.paths)] if spec.paths else Path(0, 0, 0, 0, 1)
                values = []
                for r in range(4):
                    magnitude = spec.weight_magnitude * (1 + 0.03 * rng.standard_normal())
                    phase = path.rx_phase * r + 0.05 * rng.standard_normal()
                    value = magnitude * np.exp(1j * phase)
                    values.append((int(np.rint(value.real)), int(np.rint(value.imag))))
                word = 0
                for r, value in enumerate(values):
                    word |= model.pack_complex(value) << (32 * r)
                words.append(word)
    return words


def send_order(settings, store, rng, repeats):
    entries = [(t, address) for t in range(settings.n4) for address in range(256)]
    order = [entries[i] for i in rng.permutation(len(entries))]

    # Send a decoy of some words earlier, with other data
    decoys = {}
    if repeats:
        for position in sorted(rng.choice(len(order) - 1, size=repeats, replace=False)):
            slot = int(rng.integers(0, position + 1))
            t, address = order[position]
            data = store[t][address]
            while data == store[t][address]:
                data = int.from_bytes(rng.bytes(32), "little")
            decoys.setdefault(slot, []).append((model.chest_tag(0, t, address), data))

    lines = []
    for position, (t, address) in enumerate(order):
        lines.extend(decoys.get(position, []))
        last = 1 if position == len(order) - 1 else 0
        lines.append((model.chest_tag(last, t, address), store[t][address]))
    return lines


def random_paths(settings, rng, count):
    paths = []
    for number in range(count):
        l = int(rng.integers(0, 4 * settings.n1)) + (0.5 if rng.random() < 0.3 else 0.0)
        m = int(rng.integers(0, 4 * settings.n2)) + (0.5 if rng.random() < 0.3 else 0.0)
        delay = int(rng.integers(0, 16)) + (0.4 if rng.random() < 0.3 else 0.0)
        doppler = int(rng.integers(0, settings.n4)) + (0.3 if rng.random() < 0.3 else 0.0)
        gain = 0.7 ** number * np.exp(2j * np.pi * rng.random())
        cross = rng.uniform(0.2, 1.0) * np.exp(2j * np.pi * rng.random())
        paths.append(Path(l, m, delay, doppler, gain, cross, float(rng.uniform(-np.pi, np.pi))))
    return paths


def phase_gain(rng, magnitude):
    return magnitude * np.exp(2j * np.pi * rng.random())


# Report generation

@dataclass
class Generated:
    spec: ReportSpec
    report: object
    chest: list
    weights: list
    peak: int
    bits: int


def generate(spec, sequence):
    rng = np.random.default_rng(spec.seed)
    settings = spec.settings
    if spec.zero:
        shape = (settings.n4, 16, 4, 32)
        re = np.zeros(shape, dtype=np.int64)
        im = np.zeros(shape, dtype=np.int64)
    else:
        re, im = synthesize(settings, spec, rng)
    store = build_store(settings, re, im)
    weights = build_weights(settings, spec, rng)
    chest = send_order(settings, store, rng, spec.repeats)
    report = model.run_report(settings, store, weights, sequence)
    peak = int(max(np.abs(re).max(), np.abs(im).max()))
    bits = 1 + max(int(re.max()).bit_length(), int(im.max()).bit_length(),
                   max(0, int(-re.min() - 1)).bit_length(), max(0, int(-im.min() - 1)).bit_length())
    return Generated(spec, report, chest, weights, peak, bits)


def run_specs(specs):
    return [generate(spec, number) for number, spec in enumerate(specs)]


# Debug window words

WINDOW_Z_LOW = 1
WINDOW_Z_HIGH = 2
WINDOW_SCRATCH = 3
WINDOW_CUBE = 4


def memory_after(generated):
    # Replay the memory writes of each report in order, so a later report overwrites an earlier one
    words = {}
    for item in generated:
        report = item.report
        for address, word in model.z_store_image(report).items():
            words[WINDOW_Z_LOW, address] = word & model.MASK128
            words[WINDOW_Z_HIGH, address] = word >> 128
        for address, word in model.scratch_image(report).items():
            words[WINDOW_SCRATCH, address] = word
        for (dq, address), word in model.cube_image(report).items():
            words[WINDOW_CUBE + dq, address] = word
    return words


def window_reads(generated, selection):
    # selection holds (memory, addresses, parts); each read is {memory, part, address, value}
    words = memory_after(generated)
    reads = []
    for memory, addresses, parts in selection:
        for address in addresses:
            if (memory, address) not in words:
                raise ValueError(f"memory {memory} word {address} is not written by the case")
            for part in parts:
                value = (words[memory, address] >> (32 * part)) & 0xFFFFFFFF
                reads.append((memory, part, address, value))
    return reads


def beam_energy_words(words):
    return (WINDOW_SCRATCH, range(words), range(4))


def cube_words(dq, layer, bp, parts):
    return (WINDOW_CUBE + dq, [(8 * layer + bp) * 16 + tau for tau in range(16)], parts)


def z_words(layer, bp, t):
    address = ((8 * layer + bp) * 8 + t) * 2
    return [(WINDOW_Z_LOW, [address, address + 1], range(4)), (WINDOW_Z_HIGH, [address, address + 1], range(4))]


# Cases

def case_short():
    rng = np.random.default_rng(101)
    first = Settings(n4=1, rank=1, L=2, mv=2, q=1, k0=6)
    second = Settings(n4=1, rank=2, L=4, mv=1, q=2, k0=8)
    specs = [ReportSpec(first, random_paths(first, rng, 2), 1011),
             ReportSpec(second, random_paths(second, rng, 3), 1012)]
    return run_specs(specs), []


def case_workload():
    rng = np.random.default_rng(202)
    settings = [Settings(n4=1, rank=1, L=2, layout=0, mv=2, q=1, k0=8),
                Settings(n4=8, rank=2, L=4, layout=0, mv=4, q=2, k0=32),
                Settings(n4=1, rank=2, L=4, layout=1, mv=4, q=1, k0=16),
                Settings(n4=2, rank=1, L=2, layout=0, mv=1, q=2, k0=4)]
    specs = []
    for number, item in enumerate(settings):
        specs.append(ReportSpec(item, random_paths(item, rng, 3), 2020 + number,
                                repeats=8 if number == 0 else 0))
    generated = run_specs(specs)
    failures = []
    if len(generated[0].chest) <= 256:
        failures.append("first report has no repeated tags")
    return generated, failures


def case_layout82():
    settings = Settings(n4=2, rank=2, L=4, layout=1, mv=4, q=1, k0=32)
    rng = np.random.default_rng(303)
    paths = [Path(13, 6, 3, 0, phase_gain(rng, 1.0), 0.5j, 0.8),
             Path(22, 1, 9, 1, phase_gain(rng, 0.5), -0.6, -1.9),
             Path(5.5, 3, 12.4, 0.3, phase_gain(rng, 0.3), 0.4, 2.5)]
    generated = run_specs([ReportSpec(settings, paths, 3031)])
    report = generated[0].report
    failures = []

    # Only q1 is checked because with N2 = 2 every q2 captures a path in two beams
    if report.group % 4 != 13 % 4:
        failures.append(f"group {report.group} does not hold l = 13")
    return generated, failures


def case_basis_mv4q1():
    settings = Settings(n4=2, rank=1, L=2, mv=4, q=1, k0=12)
    rng = np.random.default_rng(404)
    paths = []
    for delay, gain in zip((0, 3, 7, 11, 14), (1.0, 0.95, 0.9, 0.85, 0.8)):
        paths.append(Path(6, 9, delay, 0, phase_gain(rng, gain), 0.7, 1.1))
    for delay, gain in zip((5, 9), (1.3, 1.25)):
        paths.append(Path(6, 9, delay, 1, phase_gain(rng, gain), 0.7, 1.1))
    generated = run_specs([ReportSpec(settings, paths, 4041)])
    report = generated[0].report
    chosen = {(tau, d) for tau in report.delays for d in report.bins}
    pairs = set(model.top_pairs(report.pair_energy, settings.mv * settings.qe))
    print(f"    top {settings.mv} pairs (tau, d) {sorted(pairs)}, two-step pairs {sorted(chosen)}")
    failures = []
    if pairs == chosen:
        failures.append("two-step basis equals the top pairs")
    return generated, failures


def case_basis_mv1q2():
    settings = Settings(n4=4, rank=1, L=2, mv=1, q=2, k0=4)
    rng = np.random.default_rng(505)
    paths = [Path(9, 2, 2, 1, phase_gain(rng, 1.0), 0.7, -0.4),
             Path(9, 2, 6, 1, phase_gain(rng, 0.9), 0.7, -0.4),
             Path(9, 2, 10, 3, phase_gain(rng, 0.45), 0.7, -0.4)]
    generated = run_specs([ReportSpec(settings, paths, 5051)])
    report = generated[0].report
    pairs = model.top_pairs(report.pair_energy, settings.mv * settings.qe)
    pair_bins = [d for _, d in pairs]
    print(f"    top {len(pairs)} pairs (tau, d) {pairs}, two-step bins {report.bins}")
    failures = []
    if len(set(pair_bins)) != 1:
        failures.append(f"top pairs use bins {pair_bins}, not one bin twice")
    if len(set(report.bins)) != settings.qe:
        failures.append(f"two-step bins {report.bins}")
    return generated, failures


def case_k0_32():
    settings = Settings(n4=2, rank=2, L=4, mv=4, q=2, k0=32)
    rng = np.random.default_rng(606)
    paths = random_paths(settings, rng, 6)
    generated = run_specs([ReportSpec(settings, paths, 6061, noise=0.03)])
    report = generated[0].report
    failures = []
    for h, layer in enumerate(report.layers):
        nonzero = sum(1 for a in layer.measures if a)
        print(f"    layer {h}: n {len(layer.measures)}, nonzero {nonzero}, kept {len(layer.kept)}")
        if len(layer.measures) != 64 or len(layer.kept) != 32 or nonzero <= 32:
            failures.append(f"layer {h} does not select 32 of 64 nonzero coefficients")
    return generated, failures


def case_zeros():
    settings = Settings(n4=1, rank=2, L=2, mv=2, q=1, k0=5)
    rng = np.random.default_rng(707)
    specs = [ReportSpec(settings, [], 7071, zero=True),
             ReportSpec(settings, random_paths(settings, rng, 3), 7072)]
    generated = run_specs(specs)
    failures = []
    empty = generated[0].report
    if (empty.group, empty.beams, empty.bins, empty.delays) != (0, [0, 1], [0], [0, 1]):
        failures.append("zero report does not take the lowest indices")
    for layer in empty.layers:
        if layer.amax or layer.reference or any(code != (0, 0) for code in layer.codes.values()):
            failures.append("zero report has a nonzero code")
        if layer.kept != list(range(settings.k)):
            failures.append(f"zero report keeps {layer.kept}")
    if any(layer.amax == 0 for layer in generated[1].report.layers):
        failures.append("second report has amax 0")
    return generated, failures


def case_saturate():
    specs = []
    for number, n4 in enumerate((1, 4)):
        settings = Settings(n4=n4, rank=2, L=4, mv=2, q=1, k0=8)
        rng = np.random.default_rng(808)
        paths = [Path(5, 10, 0, 0, phase_gain(rng, 1.0), 0.9, 0.0),
                 Path(12, 3, 4, 0, phase_gain(rng, 0.3), 0.5, 0.0)]
        specs.append(ReportSpec(settings, paths, 8081 + number, peak=4.0 * FULL_SCALE, noise=0.0))
    generated = run_specs(specs)
    failures = []
    first, second = (item.report for item in generated)
    if not (first.yq_saturated and first.zq_saturated):
        failures.append("first report: yq or zq does not saturate")
    largest = max(max(abs(v[0]), abs(v[1])) for v in first.cq.values())
    print(f"    report 0: largest cq component {largest} (N4 1 cannot reach 32767)")
    if not (second.yq_saturated and second.zq_saturated and second.cq_saturated):
        failures.append("second report: yq, zq or cq does not saturate")
    return generated, failures


# Place the paths in neighbouring groups because a path leaks strongly into the next
# group, and a group between two paths would collect both leaks and win
NEAR_TIE_GROUPS = (6, 7)


def near_tie_spec(settings, ratio):
    rng = np.random.default_rng(909)
    paths = [Path(6, 1, 3, 0, phase_gain(rng, 1.0), 0.6, 0.5),
             Path(11, 5, 11, 1, phase_gain(rng, ratio), 0.6, -1.3)]
    return ReportSpec(settings, paths, 9091)


def tie_gap(settings, ratio):
    spec = near_tie_spec(settings, ratio)
    re, im = synthesize(settings, spec, np.random.default_rng(spec.seed))
    vectors = model.sample_vectors(settings, build_store(settings, re, im))
    energies, _ = model.beam_energies(settings, vectors)
    metrics = model.pick_beams(settings, energies)[3]
    first, second = model.top_indices(metrics, 2)
    return (metrics[first] - metrics[second]) / metrics[first]


def tie_case(settings):
    # Scan the second path amplitude coarsely, then finely around the best
    coarse = [0.8 + 0.04 * step for step in range(11)]
    ratio = min(coarse, key=lambda value: tie_gap(settings, value))
    fine = [ratio + 0.005 * (step - 8) for step in range(17)]
    ratio = min(fine, key=lambda value: tie_gap(settings, value))
    gap = tie_gap(settings, ratio)
    print(f"    second path amplitude {ratio:.4f}, metric gap {gap:.6f}")

    generated = run_specs([near_tie_spec(settings, ratio)])
    report = generated[0].report
    ranked = model.top_indices(report.group_metrics, 2)
    print(f"    best groups {ranked}, metrics {[report.group_metrics[g] for g in ranked]}")
    failures = []
    if gap >= 0.001:
        failures.append(f"group metrics differ by {gap:.5f}")
    if sorted(ranked) != list(NEAR_TIE_GROUPS):
        failures.append(f"best groups {ranked}, paths in {NEAR_TIE_GROUPS}")
    return generated, failures


def case_near_tie():
    return tie_case(Settings(n4=2, rank=1, L=4, mv=2, q=2, k0=10))


def case_near_tie_short():
    return tie_case(Settings(n4=1, rank=1, L=4, mv=2, q=1, k0=10))


def case_window():
    settings = Settings(n4=1, rank=2, L=4, layout=1, mv=4, q=1, k0=20)
    rng = np.random.default_rng(1101)
    paths = [Path(14, 5, 3, 0, phase_gain(rng, 1.0), 0.5j, 0.8),
             Path(22, 1, 9, 0, phase_gain(rng, 0.5), -0.6, -1.9),
             Path(7.5, 3, 12.4, 0, phase_gain(rng, 0.3), 0.4, 2.5)]
    generated = run_specs([ReportSpec(settings, paths, 1111)])
    report = generated[0].report
    failures = []

    # A group with q1 of 2 or 3 puts odd multiples of 4 into the slot phases of the (8, 2) layout
    if report.group % 4 not in (2, 3):
        failures.append(f"group {report.group} has q1 {report.group % 4}, not 2 or 3")
    return generated, failures


def case_clipped():
    settings = Settings(n4=2, rank=2, L=4, mv=4, q=2, k0=31)
    rng = np.random.default_rng(1200)

    # Heavier weights push zq past full scale. The odd delay turns the twiddles off the axes,
    # so corner-clipped zq adds up past full scale in cq as well.
    paths = [Path(5, 10, 3, 0, 1.0, 0.9, 0.0),
             Path(12, 3, 4, 1, phase_gain(rng, 0.3), 0.5, 0.0),
             Path(9, 6, 11, 0, phase_gain(rng, 0.2), 0.7j, 0.0)]
    spec = ReportSpec(settings, paths, 1210, peak=4.0 * FULL_SCALE, noise=0.0, weight_magnitude=14000.0)
    generated = run_specs([spec])
    report = generated[0].report
    failures = []
    if not (report.yq_saturated and report.zq_saturated and report.cq_saturated):
        failures.append("yq, zq or cq does not saturate")
    components = [part for value in report.zq.values() for part in value]
    print(f"    zq components at -32768: {components.count(-32768)}, at 32767: {components.count(32767)}")
    if -32768 not in components or 32767 not in components:
        failures.append("zq does not saturate in both directions")
    for h, layer in enumerate(report.layers):
        nonzero = sum(1 for a in layer.measures if a)
        print(f"    layer {h}: n {len(layer.measures)}, nonzero {nonzero}, kept {len(layer.kept)}")
        if len(layer.measures) != 64 or len(layer.kept) != 31 or nonzero <= 32:
            failures.append(f"layer {h} does not select 31 of more than 32 nonzero coefficients")
    return generated, failures


CASES = {
    "short": case_short,
    "workload": case_workload,
    "layout82": case_layout82,
    "basis_mv4q1": case_basis_mv4q1,
    "basis_mv1q2": case_basis_mv1q2,
    "k0_32": case_k0_32,
    "zeros": case_zeros,
    "saturate": case_saturate,
    "near_tie": case_near_tie,
    "near_tie_short": case_near_tie_short,
    "window": case_window,
    "clipped": case_clipped,
}

# Words that the bench reads through the debug window after the whole case
WINDOWS = {
    # Only the N4 = 8 report writes cube bins 4 to 7, so the later reports leave them
    "workload": [cube_words(1, 0, 0, range(4))],
    "window": [beam_energy_words(64), cube_words(0, 0, 0, [0]), cube_words(0, 1, 0, [0])] + z_words(0, 0, 0),
}


# Files

def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write(model.GENERATED_LINE + "\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(name, generated, window):
    folder = os.path.join(model.CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    manifest = [f"{len(generated):08x}"]
    chest, weights, reports = [], [], []
    for item in generated:
        words = item.report.words
        manifest += [f"{item.spec.settings.cfg():08x}", f"{len(item.chest):08x}",
                     f"{len(item.weights):08x}", f"{len(words):08x}"]
        chest += [f"{tag:03x}{data:064x}" for tag, data in item.chest]
        for position, word in enumerate(item.weights):
            last = 1 if position == len(item.weights) - 1 else 0
            weights.append(f"{(last << 128) | word:033x}")
        for position, word in enumerate(words):
            last = 1 if position == len(words) - 1 else 0
            reports.append(f"{(last << 64) | word:017x}")
    write_hex(os.path.join(folder, "manifest.hex"), manifest)
    write_hex(os.path.join(folder, "chest.hex"), chest)
    write_hex(os.path.join(folder, "wt.hex"), weights)
    write_hex(os.path.join(folder, "rpt.hex"), reports)
    if window:
        write_hex(os.path.join(folder, "window.hex"),
                  [f"{memory:x}{part:x}{address:02x}{value:08x}" for memory, part, address, value in window])
    return folder


def summarize(number, item):
    report = item.report
    print(f"  report {number}: {report.settings.describe()}")
    print(f"    largest sample component {item.peak} ({item.bits} bits signed), "
          f"{len(item.chest)} chest words")
    print(f"    group {report.group} (metric {report.group_metrics[report.group]}), beams {report.beams}, "
          f"bins {report.bins}, delays {report.delays}")
    codes = ", ".join(f"layer {h} sci {layer.strongest} R {layer.reference} K {len(layer.kept)}"
                      for h, layer in enumerate(report.layers))
    print(f"    {codes}")
    print(f"    saturated yq {report.yq_saturated}, zq {report.zq_saturated}, cq {report.cq_saturated}; "
          f"{len(report.words)} report words")


def main():
    parser = argparse.ArgumentParser(description="Generate the Shimmy-CSI test cases")
    parser.add_argument("names", nargs="*", help="cases to generate, all by default")
    args = parser.parse_args()
    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"unknown case {', '.join(unknown)}; known: {', '.join(CASES)}")
        return 2

    failed = []
    for name in names:
        print(f"case {name}", flush=True)
        generated, failures = CASES[name]()
        for number, item in enumerate(generated):
            summarize(number, item)
        if failures:
            for failure in failures:
                print(f"  FAIL {failure}")
            failed.append(name)
            continue

        # Read the files back through the model to check the format
        window = window_reads(generated, WINDOWS.get(name, []))
        if window:
            print(f"    {len(window)} debug window reads")
        folder = write_case(name, generated, window)
        mismatches = model.check_case(folder)
        if mismatches:
            failed.append(name)
        print(f"  written to {os.path.relpath(folder, model.ROOT)}", flush=True)

    if failed:
        print(f"FAILED: {', '.join(failed)}")
        return 1
    print(f"{len(names)} cases generated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
