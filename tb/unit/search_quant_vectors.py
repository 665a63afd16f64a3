#!/usr/bin/env python3
# Search list and quantizer vectors

import argparse
import os
import random
import sys

TABLE = [55109, 38968, 27554, 19484, 13777, 9742, 6889, 4871, 3444, 2435, 1722,
         1218, 861, 609, 431, 304, 215, 152, 108, 76, 54, 38]
TAN_LOW = 13036
TAN_HIGH = 43790
DEPTH = 32


# Sorted list reference

def list_insert(entries, energy, index):
    position = 0
    for held_energy, held_index in entries:
        if held_energy > energy or (held_energy == energy and held_index <= index):
            position += 1
    entries.insert(position, (energy, index))
    del entries[DEPTH:]


def search_vectors(rng, cycles):
    stimulus = []
    expected = []
    entries = []
    mode = 'wide'
    for cycle in range(cycles):
        if cycle % 500 == 0:
            mode = rng.choice(['wide', 'ties', 'small', 'edges', 'descending'])
        clear = 1 if rng.random() < 0.01 else 0
        valid = 1 if rng.random() < 0.85 else 0
        if mode == 'wide':
            energy = rng.getrandbits(32)
        elif mode == 'ties':
            energy = rng.choice([0, 5, 5, 7, 0xFFFFFFFF])
        elif mode == 'small':
            energy = rng.randrange(4)
        elif mode == 'edges':
            energy = rng.choice([0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFE, 0xFFFFFFFF])
        else:
            energy = max(0, 0xFFFFFFFF - cycle * 1000 - rng.randrange(3))
        index = rng.getrandbits(10) if mode != 'ties' else rng.choice([0, 1, 2, 1023])
        if clear:
            entries = []
        if valid:
            list_insert(entries, energy, index)
        stimulus.append((clear << 43) | (valid << 42) | (energy << 10) | index)
        expected.append(len(entries))
        for position in range(DEPTH):
            if position < len(entries):
                held_energy, held_index = entries[position]
                expected.append((1 << 42) | (held_energy << 10) | held_index)
            else:
                expected.append(0)
    return stimulus, expected


# Quantizer reference

def phase_code(p_re, p_im):
    if p_re == 0 and p_im == 0:
        return 0, None
    ax = abs(p_re)
    ay = abs(p_im)
    if ay <= ax:
        u, v, swap = ay, ax, 0
    else:
        u, v, swap = ax, ay, 1
    if u * 65536 < v * TAN_LOW:
        sector = 0
    elif u * 65536 < v * TAN_HIGH:
        sector = 1
    else:
        sector = 2
    kq = 4 - sector if swap else sector
    if p_re >= 0 and p_im >= 0:
        code = kq
    elif p_re < 0 and p_im >= 0:
        code = 8 - kq
    elif p_re < 0:
        code = 8 + kq
    else:
        code = (16 - kq) % 16
    boundary = u * 65536 in (v * TAN_LOW, v * TAN_HIGH)
    return code, boundary


def quantize_layer(coefs, settings, coverage):
    count = len(coefs)
    per_beam = (1 << settings['mv_log2']) * (2 if settings['qe2'] else 1)
    beams = 4 if settings['l4'] else 2
    measure = [re * re + im * im for re, im in coefs]
    order = sorted(range(count), key=lambda i: (-measure[i], i))
    keep = min(settings['k0'], count)
    kept = order[:keep]
    strong = kept[0]
    amax = measure[strong]
    cmax = coefs[strong]

    def polarization(i):
        return (i // per_beam) // beams

    others = [measure[i] for i in kept if polarization(i) != polarization(strong)]
    aref = max(others) if others else 0
    ref_code = sum(1 for i in range(15) if aref * 65536 < amax * TABLE[i])
    coverage['ref'].add(ref_code)
    coverage['strong_pol'].add(polarization(strong))

    fields = [(strong, 6, 1), (ref_code, 4, 0), (keep, 6, 0),
              (sum(1 << i for i in kept), count, 0)]
    for i in sorted(kept):
        if i == strong:
            continue
        base = 0 if polarization(i) == polarization(strong) else ref_code
        amp = sum(1 for t in range(7) if measure[i] * 65536 < amax * TABLE[base + t])
        for t in range(7):
            if amax and measure[i] * 65536 == amax * TABLE[base + t]:
                coverage['amp_edge'] += 1
        re, im = coefs[i]
        p_re = re * cmax[0] + im * cmax[1]
        p_im = im * cmax[0] - re * cmax[1]
        phase, boundary = phase_code(p_re, p_im)
        coverage['amp'].add(amp)
        coverage['phase'].add(phase)
        if boundary:
            coverage['phase_edge'].add(phase)
        fields.append(((phase << 3) | amp, 7, 0))
    return fields


def header_word(settings):
    bins = settings['bins'][:2 if settings['qe2'] else 1]
    delays = settings['delays'][:1 << settings['mv_log2']]
    word = settings['n4_log2']
    word |= settings['layout'] << 2
    word |= settings['l4'] << 3
    word |= settings['rank2'] << 4
    word |= settings['mv_log2'] << 5
    word |= settings['qe2'] << 7
    word |= settings['k0'] << 8
    word |= settings['group'] << 16
    for j, beam in enumerate(settings['beams']):
        word |= beam << (20 + 4 * j)
    for q, value in enumerate(bins):
        word |= value << (36 + 4 * q)
    for k, value in enumerate(delays):
        word |= value << (44 + 4 * k)
    word |= settings['seq'] << 60
    return word


def coef_positions(settings):
    qe = 2 if settings['qe2'] else 1
    mv = 1 << settings['mv_log2']
    beams = 4 if settings['l4'] else 2
    positions = []
    for bp in range(2 * beams):
        for k in range(mv):
            for q in range(qe):
                positions.append((bp, settings['delays'][k], settings['bins'][q]))
    return positions


def random_settings(rng):
    n4_log2 = rng.randrange(4)
    n4 = 1 << n4_log2
    qe2 = rng.randrange(2) if n4 > 1 else 0
    mv_log2 = rng.randrange(3)
    l4 = rng.randrange(2)
    beams = 4 if l4 else 2
    bins = sorted(rng.sample(range(n4), 2 if qe2 else 1))
    delays = sorted(rng.sample(range(16), 1 << mv_log2))
    return {
        'n4_log2': n4_log2, 'layout': rng.randrange(2), 'l4': l4,
        'rank2': rng.randrange(2), 'mv_log2': mv_log2, 'qe2': qe2,
        'k0': rng.randrange(1, 33), 'group': rng.randrange(16),
        'beams': sorted(rng.sample(range(16), beams)),
        'bins': bins, 'delays': delays, 'seq': rng.randrange(16),
        # unused nibbles carry junk that must not reach the header
        'bins_junk': rng.randrange(8), 'delays_junk': [rng.randrange(16) for _ in range(4)],
    }


def settings_word(settings):
    bins = settings['bins'] + [settings['bins_junk']] * (2 - len(settings['bins']))
    delays = settings['delays'] + settings['delays_junk'][len(settings['delays']):]
    word = settings['n4_log2']
    word |= settings['layout'] << 2
    word |= settings['l4'] << 3
    word |= settings['rank2'] << 4
    word |= settings['mv_log2'] << 5
    word |= settings['qe2'] << 7
    word |= settings['k0'] << 8
    word |= settings['group'] << 14
    for j, beam in enumerate(settings['beams']):
        word |= beam << (18 + 4 * j)
    for q, value in enumerate(bins):
        word |= value << (34 + 4 * q)
    for k, value in enumerate(delays):
        word |= value << (42 + 4 * k)
    word |= settings['seq'] << 58
    return word


def clamp16(value):
    return max(-32768, min(32767, value))


def gaussian_factors(target, limit=64):
    pairs = []
    zr, zi = target
    for x in range(0, limit):
        for y in range(-limit, limit):
            norm = x * x + y * y
            if norm == 0:
                continue
            r = zr * x + zi * y
            i = zi * x - zr * y
            if r % norm == 0 and i % norm == 0 and norm > 1:
                pairs.append(((x, y), (r // norm, i // norm)))
    return pairs


BOUNDARY_TARGETS = [(16384, 3259), (3259, 16384), (32768, 21895), (21895, 32768)]
BOUNDARY_PAIRS = {}


def boundary_layer(rng, count):
    # Build cmax and rotations of one coefficient whose phase sits on a sector edge
    target = rng.choice(BOUNDARY_TARGETS)
    if target not in BOUNDARY_PAIRS:
        choices = []
        for divisor, quotient in gaussian_factors(target):
            scale = 32767 // max(abs(divisor[0]), abs(divisor[1]))
            while (divisor[0] ** 2 + divisor[1] ** 2) * scale * scale > (1 << 31):
                scale -= 1
            cmax = (divisor[0] * scale, -divisor[1] * scale)
            fits = max(abs(quotient[0]), abs(quotient[1])) <= 32767
            if fits and quotient[0] ** 2 + quotient[1] ** 2 < cmax[0] ** 2 + cmax[1] ** 2:
                choices.append((cmax, quotient))
        BOUNDARY_PAIRS[target] = choices
    cmax, coef = rng.choice(BOUNDARY_PAIRS[target])
    amax = cmax[0] ** 2 + cmax[1] ** 2
    variants = []
    re, im = coef
    for _ in range(4):
        variants.append((re, im))
        re, im = -im, re
    for re, im in list(variants):
        variants.append((re + rng.choice([-1, 1]), im))
    coefs = [(rng.randrange(-40, 41), rng.randrange(-40, 41)) for _ in range(count)]
    slots = rng.sample(range(count), min(count, 1 + len(variants)))
    coefs[slots[0]] = cmax
    for slot, value in zip(slots[1:], variants):
        if value[0] ** 2 + value[1] ** 2 <= amax and -32768 <= value[0] <= 32767:
            coefs[slot] = value
    return coefs


def sum_of_squares(rng, target):
    # Find re, im with re^2 + im^2 == target, or None
    root = int(target ** 0.5)
    while root * root > target:
        root -= 1
    for re in range(root, max(-1, root - 400), -1):
        rest = target - re * re
        im = int(rest ** 0.5)
        while im * im > rest:
            im -= 1
        while (im + 1) * (im + 1) <= rest:
            im += 1
        if im * im == rest and re <= 32767 and im <= 32767:
            return (re * rng.choice([-1, 1]), im * rng.choice([-1, 1]))
    return None


def amplitude_edge_layer(rng, count):
    # Place measures exactly on and next to the amplitude thresholds
    while True:
        cmax = (256 * rng.randrange(20, 127), 256 * rng.randrange(0, 127))
        amax = cmax[0] ** 2 + cmax[1] ** 2
        if amax <= (1 << 31):
            break
    coefs = [(rng.randrange(-3, 4), rng.randrange(-3, 4)) for _ in range(count)]
    strong = rng.randrange(count)
    coefs[strong] = cmax
    for slot in range(count):
        if slot == strong:
            continue
        step = rng.randrange(22)
        target = amax * TABLE[step] // 65536 + rng.choice([-1, 0, 0, 1])
        value = sum_of_squares(rng, max(0, target))
        if value is not None:
            coefs[slot] = value
    return coefs


def random_layer(rng, count, style):
    if style == 'uniform':
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(count)]
    if style == 'logscale':
        coefs = []
        for _ in range(count):
            size = 2 ** rng.uniform(0, 15)
            coefs.append((clamp16(int(rng.uniform(-size, size))), clamp16(int(rng.uniform(-size, size)))))
        return coefs
    if style == 'small':
        return [(rng.randrange(-2, 3), rng.randrange(-2, 3)) for _ in range(count)]
    if style == 'zero':
        return [(0, 0)] * count
    if style == 'ties':
        pool = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(3)]
        coefs = []
        for _ in range(count):
            re, im = rng.choice(pool)
            coefs.append(rng.choice([(re, im), (-re, im), (im, re), (-im, -re)]))
        return coefs
    if style == 'extreme':
        return [(rng.choice([-32768, 32767, 0, -1]), rng.choice([-32768, 32767, 0, 1])) for _ in range(count)]
    if style == 'boundary':
        return boundary_layer(rng, count)
    if style == 'amp_edge':
        return amplitude_edge_layer(rng, count)
    raise ValueError(style)


STYLES = ['uniform', 'logscale', 'logscale', 'small', 'zero', 'ties', 'extreme', 'boundary', 'amp_edge']


def quant_case(rng, settings, styles, coverage):
    positions = coef_positions(settings)
    cube = [[rng.getrandbits(32) for _ in range(8)] for _ in range(256)]
    fields = [(header_word(settings), 64, 0)]
    layers = 2 if settings['rank2'] else 1
    settings['layers'] = []
    for layer in range(layers):
        coefs = random_layer(rng, len(positions), styles[layer])
        settings['layers'].append(coefs)
        for (bp, tau, bin_index), (re, im) in zip(positions, coefs):
            cube[(8 * layer + bp) * 16 + tau][bin_index] = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        fields.extend(quantize_layer(coefs, settings, coverage))
        coverage['styles'].add(styles[layer])
    words = []
    for row in cube:
        value = 0
        for slot, item in enumerate(row):
            value |= item << (32 * slot)
        words.append(value)
    return words, fields


def quant_vectors(rng, cases):
    coverage = {'ref': set(), 'amp': set(), 'phase': set(), 'phase_edge': set(),
                'amp_edge': 0, 'strong_pol': set(), 'styles': set(), 'k0_over_n': 0}
    settings_lines = []
    cube_lines = []
    field_lines = []
    reports = []
    for case in range(cases):
        settings = random_settings(rng)
        if case < 8:
            # largest report first, then the smallest
            settings.update({'l4': 1, 'mv_log2': 2, 'rank2': 1, 'k0': 32, 'n4_log2': 3, 'qe2': 1})
            settings['beams'] = sorted(rng.sample(range(16), 4))
            settings['bins'] = sorted(rng.sample(range(8), 2))
            settings['delays'] = sorted(rng.sample(range(16), 4))
        n = 2 * (4 if settings['l4'] else 2) * (1 << settings['mv_log2']) * (2 if settings['qe2'] else 1)
        if settings['k0'] > n:
            coverage['k0_over_n'] += 1
        styles = [rng.choice(STYLES), rng.choice(STYLES)]
        words, fields = quant_case(rng, settings, styles, coverage)
        reports.append((settings, fields))
        settings_lines.append('%016x' % settings_word(settings))
        cube_lines.extend('%064x' % word for word in words)
        for position, (bits, width, align) in enumerate(fields):
            end = 1 if position == len(fields) - 1 else 0
            field_lines.append('%019x' % ((end << 72) | (align << 71) | (width << 64) | bits))
    coverage['model_mismatches'] = model_check(reports)
    return settings_lines, cube_lines, field_lines, coverage


def pack_fields(fields):
    value = 0
    length = 0
    for bits, width, align in fields:
        if align:
            length = -(-length // 64) * 64
        value |= bits << length
        length += width
    return [(value >> (64 * word)) & ((1 << 64) - 1) for word in range(-(-length // 64))]


def model_check(cases):
    # Compare the report words against the project model when it can be loaded
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
    try:
        import csi_model
    except Exception as error:
        print('model: not checked, csi_model does not load (%s)' % error)
        return 0
    mismatches = 0
    for settings, fields in cases:
        model_settings = csi_model.Settings(
            n4=1 << settings['n4_log2'], layout=settings['layout'], L=4 if settings['l4'] else 2,
            rank=2 if settings['rank2'] else 1, mv=1 << settings['mv_log2'],
            q=2 if settings['qe2'] else 1, k0=settings['k0'])
        layers = [csi_model.quantize_layer(model_settings, coefs) for coefs in settings['layers']]
        words = csi_model.pack_report(model_settings, settings['group'], settings['beams'],
                                      settings['bins'], settings['delays'], layers, settings['seq'])
        if words != pack_fields(fields):
            mismatches += 1
    print('model: %d of %d reports agree with csi_model' % (len(cases) - mismatches, len(cases)))
    return mismatches


def check_coverage(coverage):
    missing = []
    if coverage['ref'] != set(range(16)):
        missing.append('reference codes %s' % sorted(set(range(16)) - coverage['ref']))
    if coverage['amp'] != set(range(8)):
        missing.append('amplitude codes %s' % sorted(set(range(8)) - coverage['amp']))
    if coverage['phase'] != set(range(16)):
        missing.append('phase codes %s' % sorted(set(range(16)) - coverage['phase']))
    if len(coverage['phase_edge']) < 8:
        missing.append('phase edges only %s' % sorted(coverage['phase_edge']))
    if coverage['amp_edge'] == 0:
        missing.append('no amplitude exactly on a threshold')
    if coverage['strong_pol'] != {0, 1}:
        missing.append('strongest only in polarization %s' % sorted(coverage['strong_pol']))
    if coverage['model_mismatches']:
        missing.append('%d reports differ from csi_model' % coverage['model_mismatches'])
    if coverage['k0_over_n'] == 0:
        missing.append('no case with K0 above n')
    return missing


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--search-cycles', type=int, default=6000)
    parser.add_argument('--cases', type=int, default=300)
    parser.add_argument('--corrupt', action='store_true', help='flip one expected bit in each set')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    assert TABLE == [round(65536 * 2 ** (-(2 * i + 1) / 4)) for i in range(22)]

    print('vectors: search list, %d cycles' % args.search_cycles, flush=True)
    stimulus, expected = search_vectors(rng, args.search_cycles)
    expected_lines = ['%011x' % value for value in expected]
    if args.corrupt:
        target = len(expected_lines) // 2 + 5
        expected_lines[target] = '%011x' % (expected[target] ^ (1 << 12))
    write_lines(os.path.join(args.out, 'search_stim.hex'), ['%011x' % value for value in stimulus])
    write_lines(os.path.join(args.out, 'search_expect.hex'), expected_lines)

    print('vectors: quantizer, %d cases' % args.cases, flush=True)
    settings_lines, cube_lines, field_lines, coverage = quant_vectors(rng, args.cases)
    if args.corrupt:
        target = len(field_lines) // 2
        field_lines[target] = '%019x' % (int(field_lines[target], 16) ^ 1)
    write_lines(os.path.join(args.out, 'quant_settings.hex'), settings_lines)
    write_lines(os.path.join(args.out, 'quant_cube.hex'), cube_lines)
    write_lines(os.path.join(args.out, 'quant_fields.hex'), field_lines)
    write_lines(os.path.join(args.out, 'quant_sizes.hex'), ['%08x' % args.cases, '%08x' % len(field_lines)])

    print('coverage: reference codes %s' % sorted(coverage['ref']))
    print('coverage: amplitude codes %s' % sorted(coverage['amp']))
    print('coverage: phase codes %s' % sorted(coverage['phase']))
    print('coverage: phase codes on a sector edge %s' % sorted(coverage['phase_edge']))
    print('coverage: amplitudes on a threshold %d, K0 above n %d' % (coverage['amp_edge'], coverage['k0_over_n']))
    missing = check_coverage(coverage)
    for item in missing:
        print('coverage: MISSING %s' % item)
    print('vectors: %d search cycles, %d cases, %d fields' % (args.search_cycles, args.cases, len(field_lines)))
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
