#!/usr/bin/env python3
# Shimmy-CSI model unit tests

import cmath
import math
import sys
import traceback

import csi_model as model
from csi_model import Settings

T = model.AMP_THRESHOLDS


def test_twiddle_table():
    assert model.COS[:9] == (511, 501, 472, 425, 361, 284, 196, 100, 0), model.COS[:9]
    for k in range(32):
        assert model.COS[k] == round(511 * math.cos(2 * math.pi * k / 32)), f"C[{k}] = {model.COS[k]}"
        assert model.SIN[k] == round(511 * math.sin(2 * math.pi * k / 32)), f"S[{k}] = {model.SIN[k]}"
    assert (model.COS[16], model.COS[24], model.SIN[8], model.SIN[24]) == (-511, 0, 511, -511)


def test_amplitude_table():
    for i in range(22):
        assert T[i] == round(65536 * 2 ** (-(2 * i + 1) / 4)), f"T[{i}] = {T[i]}"


def test_sat16_and_shift():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768
    assert model.requantize(-1, 13) == -1
    assert model.requantize(-8192, 13) == -1
    assert model.requantize(-8193, 13) == -2
    assert model.requantize(8191, 13) == 0
    assert model.requantize(-(1 << 14) - 1, 14) == -2
    assert model.requantize(32768 << 15, 15) == 32767
    assert model.requantize((32767 << 15) + 32767, 15) == 32767
    assert model.requantize(-(32768 << 13), 13) == -32768
    assert model.requantize(-(32768 << 13) - 1, 13) == -32768
    assert model.signed16(0x8000) == -32768
    assert model.unpack_complex(model.pack_complex((-3, 7))) == (-3, 7)


def test_sorted_selection_ties():
    assert model.top_indices([5, 7, 7, 3, 7], 2) == [1, 2]
    assert model.top_indices([5, 7, 7, 3, 7], 4) == [1, 2, 4, 0]
    assert model.top_indices([0] * 8, 3) == [0, 1, 2]
    assert model.top_indices([1, 2], 5) == [1, 0]


def test_beam_pick_ties():
    settings = Settings(L=4)
    group, beams, _, metrics = model.pick_beams(settings, [0] * 256)
    assert (group, beams) == (0, [0, 1, 2, 3]), (group, beams)

    # Equal metrics in groups 3 and 9, made of different beams
    energies = [0] * 256
    energies[16 * 3 + 5] = 100
    energies[16 * 3 + 12] = 50
    energies[16 * 9 + 1] = 75
    energies[16 * 9 + 2] = 75
    energies[16 * 9 + 4] = 75
    group, beams, picks, metrics = model.pick_beams(Settings(L=2), energies)
    assert metrics[3] == metrics[9] == 150, metrics
    assert group == 3 and beams == [5, 12], (group, beams)
    assert picks[9] == [1, 2], picks[9]


def test_basis_two_step_against_pairs():
    pair_energy = [[0, 0] for _ in range(16)]
    for tau in (0, 1, 2, 3):
        pair_energy[tau][0] = 10 + tau
    pair_energy[4][1] = 15
    pair_energy[5][1] = 16
    doppler, bins, delay, delays = model.choose_basis(pair_energy, 1, 2)
    assert doppler == [46, 31], doppler
    assert bins == [0] and delays == [2, 3], (bins, delays)
    assert model.top_pairs(pair_energy, 2) == [(5, 1), (4, 1)]

    # Check a case where the pair rule takes bin 2 twice
    pair_energy = [[0] * 4 for _ in range(16)]
    pair_energy[2][2] = 50
    pair_energy[6][2] = 40
    pair_energy[9][0] = 10
    pair_energy[9][3] = 10
    _, bins, delay, delays = model.choose_basis(pair_energy, 2, 1)
    assert bins == [0, 2], bins
    assert delay[9] == 10 and delays == [2], delays
    assert [d for _, d in model.top_pairs(pair_energy, 2)] == [2, 2]

    _, bins, _, delays = model.choose_basis([[0] * 8 for _ in range(16)], 2, 4)
    assert bins == [0, 1] and delays == [0, 1, 2, 3], (bins, delays)


def test_phase_code_multiples():
    for step in range(16):
        angle = 2 * math.pi * step / 16
        value = (round(20000 * math.cos(angle)), round(20000 * math.sin(angle)))
        assert model.phase_code(*value) == step, (step, value)
        rotated = model.relative_phase(value, (0, 300))
        assert model.phase_code(*rotated) == (step - 4) % 16, (step, rotated)
    assert model.phase_code(0, 0) == 0
    assert model.phase_code(7, 7) == 2
    assert model.phase_code(-7, 7) == 6
    assert model.phase_code(0, 5) == 4
    assert model.phase_code(0, -5) == 12
    assert model.phase_code(-5, 0) == 8


def test_phase_code_boundaries():
    v = 65536
    low, high = 13036, 43790
    assert low == round(65536 * math.tan(math.radians(11.25)))
    assert high == round(65536 * math.tan(math.radians(33.75)))
    cases = [
        ((v, low - 1), 0), ((v, low), 1), ((v, high - 1), 1), ((v, high), 2),
        ((low - 1, v), 4), ((low, v), 3), ((high - 1, v), 3), ((high, v), 2),
        ((-v, low - 1), 8), ((-v, low), 7), ((-low, v), 5), ((-(low - 1), v), 4),
        ((-v, -(low - 1)), 8), ((-v, -low), 9), ((-high, -v), 10), ((-(high - 1), -v), 11),
        ((v, -(low - 1)), 0), ((v, -low), 15), ((v, -high), 14), ((low - 1, -v), 12),
    ]
    for (pre, pim), code in cases:
        assert model.phase_code(pre, pim) == code, ((pre, pim), model.phase_code(pre, pim), code)


def test_amplitude_codes_at_thresholds():
    amax = 65536
    assert model.reference_code(0, amax) == 15
    assert model.reference_code(amax, amax) == 0
    assert model.reference_code(0, 0) == 0
    for i in range(15):
        assert model.reference_code(T[i], amax) == i, i
        assert model.reference_code(T[i] - 1, amax) == i + 1, i
    for base in (0, 3, 7, 15):
        assert model.differential_code(amax, amax, base) == 0
        for i in range(7):
            assert model.differential_code(T[base + i], amax, base) == i, (base, i)
            assert model.differential_code(T[base + i] - 1, amax, base) == i + 1, (base, i)
    assert model.differential_code(0, amax, 15) == 7

    # Products are exact for a small amax
    assert model.reference_code(2, 3) == 1
    assert model.differential_code(1, 3, 2) == 1


def test_quantizer_reference():
    # Place idx 0 to 3 in polarization 0 and 4 to 7 in polarization 1
    settings = Settings(L=2, mv=2, q=1, k0=4)
    coefficients = [(1000, 0), (0, 0), (-500, 0), (0, 0), (0, 900), (300, 300), (0, 0), (0, 0)]
    layer = model.quantize_layer(settings, coefficients)
    assert layer.kept == [0, 4, 2, 5], layer.kept
    assert layer.strongest == 0 and layer.amax == 1000000 and layer.aref == 810000
    assert layer.reference == model.reference_code(810000, 1000000) == 1
    assert layer.codes[4] == (model.differential_code(810000, 1000000, 1), 4), layer.codes
    assert layer.codes[2] == (model.differential_code(250000, 1000000, 0), 8), layer.codes
    assert layer.codes[5] == (model.differential_code(180000, 1000000, 1), 2), layer.codes


def bits_of(value, width):
    return "".join("1" if (value >> b) & 1 else "0" for b in range(width))


def words_of(bits):
    bits += "0" * (-len(bits) % 64)
    return [int(bits[w:w + 64][::-1], 2) for w in range(0, len(bits), 64)]


def test_bit_stream():
    stream = model.BitStream()
    stream.put(0xABC, 60)
    stream.put(0x5A, 8)
    assert stream.words() == [0xABC | (0xA << 60), 0x5]
    stream.align()
    stream.put(1, 1)
    assert stream.words() == [0xABC | (0xA << 60), 0x5, 0x1]
    try:
        stream.put(4, 2)
    except ValueError:
        pass
    else:
        raise AssertionError("oversized field accepted")


def test_report_packing():
    settings = Settings(n4=8, layout=1, L=4, rank=2, mv=4, q=2, k0=32)
    header = (3 | 1 << 2 | 1 << 3 | 1 << 4 | 2 << 5 | 1 << 7 | 32 << 8 | 9 << 16
              | 1 << 20 | 4 << 24 | 11 << 28 | 15 << 32 | 2 << 36 | 7 << 40
              | 0 << 44 | 5 << 48 | 9 << 52 | 14 << 56 | 3 << 60)

    # Layer 0 has K 3, layer 1 has 32 codes so that fields cross words
    small = model.Layer([(0, 0)] * 64, [0] * 64, [3, 0, 5], 3, 0, 0, 9, {0: (5, 11), 5: (2, 7)})
    kept = list(range(0, 64, 2))
    codes = {index: (index % 8, (index // 2) % 16) for index in kept[1:]}
    large = model.Layer([(0, 0)] * 64, [0] * 64, kept, 0, 0, 0, 12, codes)
    words = model.pack_report(settings, 9, [1, 4, 11, 15], [2, 7], [0, 5, 9, 14], [small, large], 19)

    bits = bits_of(header, 64)
    layer = bits_of(3, 6) + bits_of(9, 4) + bits_of(3, 6) + bits_of(0b101001, 64)
    layer += bits_of(5 | 11 << 3, 7) + bits_of(2 | 7 << 3, 7)
    bits += layer + "0" * (-len(layer) % 64)
    layer = bits_of(0, 6) + bits_of(12, 4) + bits_of(32, 6) + bits_of(sum(1 << i for i in kept), 64)
    for index in kept[1:]:
        layer += bits_of(codes[index][0] | codes[index][1] << 3, 7)
    bits += layer
    expected = words_of(bits)
    assert words[0] == header, hex(words[0])
    assert len(words) == 1 + 2 + 5, len(words)
    assert words == expected, [hex(w) for w in words]

    # Short lists are padded with zero fields
    rank1 = Settings(n4=1, L=2, rank=1, mv=1, q=2, k0=1)
    single = model.Layer([(0, 0)] * 4, [0] * 4, [2], 2, 0, 0, 15, {})
    words = model.pack_report(rank1, 15, [3, 6], [0], [8], [single], 0)
    assert words[0] == (1 << 8 | 15 << 16 | 3 << 20 | 6 << 24 | 8 << 44), hex(words[0])
    assert words[1] == 2 | 15 << 6 | 1 << 10 | 1 << 18, hex(words[1])


def test_settings_cfg():
    assert Settings.from_cfg(0x00080101) == Settings(n4=1, layout=0, L=2, rank=1, mv=1, q=1, k0=8)
    settings = Settings(n4=4, layout=1, L=4, rank=2, mv=2, q=2, k0=17)
    assert Settings.from_cfg(settings.cfg()) == settings
    assert settings.cfg() == 4 | 1 << 4 | 1 << 5 | 1 << 6 | 2 << 8 | 1 << 12 | 17 << 16
    assert Settings(n4=1, q=2).qe == 1 and Settings(n4=2, q=2, L=4, mv=4).n == 64


def single_path_report(settings, l, m, delay, doppler):
    n1, n2 = settings.n1, settings.n2
    store = []
    for t in range(settings.n4):
        words = []
        for address in range(256):
            f, r, group = address >> 4, (address >> 2) & 3, address & 3
            samples = []
            for port in range(8 * group, 8 * group + 8):
                n = port % 16
                phase = (l * (n % n1) / (4 * n1) + m * (n // n1) / (4 * n2)
                         + f * delay / 16 + t * doppler / settings.n4)
                value = 3000 * cmath.exp(2j * math.pi * phase)
                samples.append((round(value.real), round(value.imag)))
            words.append(model.pack_samples(samples))
        store.append(words)
    weight = model.pack_complex((8000, 0))
    weights = [weight | weight << 32 | weight << 64 | weight << 96] * settings.weight_words
    return model.run_report(settings, store, weights, 0)


def test_single_path_layout44():
    settings = Settings(n4=2, layout=0, L=2, rank=1, mv=1, q=1, k0=4)
    report = single_path_report(settings, 9, 6, 5, 1)
    assert report.group == 4 * 2 + 1, report.group
    assert 2 + 4 * 1 in report.beams, report.beams
    assert report.bins == [1] and report.delays == [5], (report.bins, report.delays)


def test_single_path_layout82():
    settings = Settings(n4=4, layout=1, L=2, rank=1, mv=1, q=1, k0=4)
    report = single_path_report(settings, 22, 5, 12, 3)

    # With N2 = 2 the two beams m and m + 4 of any q2 hold all the energy, so only q1 decides
    assert report.group % 4 == 2, report.group
    assert any(i % 8 == 5 for i in report.beams), report.beams
    assert report.bins == [3] and report.delays == [12], (report.bins, report.delays)


def image_report(settings, base):
    # Fill every value with a code of its place, so that a word shows where it came from
    report = model.Report()
    report.settings = settings
    report.energies = [base + s for s in range(256)]
    report.pair_energy = [[base + 16 * tau + d for d in range(settings.n4)] for tau in range(16)]
    report.zq = {}
    report.cq = {}
    for h in range(settings.rank):
        for bp in range(2 * settings.L):
            for t in range(settings.n4):
                for f in range(16):
                    report.zq[h, bp, t, f] = (base + f, h * 100 + bp * 10 + t)
            for tau in range(16):
                for d in range(settings.n4):
                    report.cq[h, bp, tau, d] = (base + tau, h * 100 + bp * 10 + d)
    return report


def test_memory_images():
    settings = Settings(n4=8, rank=2, L=4, mv=1, q=1, k0=1)
    report = image_report(settings, 1000)
    scratch = model.scratch_image(report)
    assert (scratch[37] >> 64) & 0xFFFFFFFF == 1000 + 4 * 37 + 2
    assert (scratch[64 + 2 * 9 + 1] >> 96) & 0xFFFFFFFF == 1000 + 16 * 9 + 7
    z = model.z_store_image(report)
    word = z[((8 * 1 + 5) * 8 + 6) * 2 + 1]
    assert model.unpack_complex(word >> (32 * 3)) == (1000 + 11, 156), model.unpack_complex(word >> 96)
    cube = model.cube_image(report)
    word = cube[1, (8 * 1 + 2) * 16 + 13]
    assert model.unpack_complex(word >> 64) == (1000 + 13, 126), model.unpack_complex(word >> 64)

    # Bins past N4 leave their slots zero
    small = model.cube_image(image_report(Settings(n4=2, rank=1, L=2, mv=1, q=1, k0=1), 0))
    assert set(dq for dq, _ in small) == {0} and all(word >> 64 == 0 for word in small.values())


def test_window_reads():
    import make_cases

    first = make_cases.Generated(None, image_report(Settings(n4=8, rank=2, L=4, mv=1, q=1, k0=1), 1000),
                                 [], [], 0, 0)
    second = make_cases.Generated(None, image_report(Settings(n4=1, rank=1, L=2, mv=1, q=1, k0=1), 2000),
                                  [], [], 0, 0)
    reads = make_cases.window_reads([first, second], [make_cases.beam_energy_words(1),
                                                      make_cases.cube_words(1, 0, 0, [0])])

    # The later report owns the scratch words, and cube bins 4 to 7 stay with the N4 = 8 report
    assert reads[:4] == [(3, part, 0, 2000 + part) for part in range(4)], reads[:4]
    assert reads[4] == (5, 0, 0, 1000 | (4 << 16)), reads[4]
    try:
        make_cases.window_reads([second], [make_cases.cube_words(1, 0, 0, [0])])
    except ValueError:
        pass
    else:
        raise AssertionError("a word that no report writes was accepted")


TESTS = [
    test_twiddle_table,
    test_amplitude_table,
    test_sat16_and_shift,
    test_sorted_selection_ties,
    test_beam_pick_ties,
    test_basis_two_step_against_pairs,
    test_phase_code_multiples,
    test_phase_code_boundaries,
    test_amplitude_codes_at_thresholds,
    test_quantizer_reference,
    test_bit_stream,
    test_report_packing,
    test_settings_cfg,
    test_single_path_layout44,
    test_single_path_layout82,
    test_memory_images,
    test_window_reads,
]


def main():
    passed = failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", end=" ", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print("ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
