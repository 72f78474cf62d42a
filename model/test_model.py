"""Cassowary-ZFB model self-checks"""

import sys

import numpy as np

import zfb_model as zfb

RNG = np.random.default_rng(20260101)

# rounding bound of the five floored stages and the 14-bit twiddles, in LSB
FFT_TOLERANCE = 4.0


def fft_error(transform, trials=400):
    worst = 0.0
    for _ in range(trials):
        v_re = RNG.integers(-32768, 32768, zfb.BRANCHES)
        v_im = RNG.integers(-32768, 32768, zfb.BRANCHES)
        got_re, got_im = transform(v_re, v_im)
        want = np.fft.fft(v_re + 1j * v_im) / zfb.BRANCHES
        worst = max(worst, np.max(np.abs(got_re - want.real)), np.max(np.abs(got_im - want.imag)))
    return worst


def test_twiddles():
    assert zfb.TWIDDLES[0] == (16384, 0)
    assert zfb.TWIDDLES[1] == (16069, -3196)
    assert zfb.TWIDDLES[4] == (11585, -11585)
    assert zfb.TWIDDLES[8] == (0, -16384)
    assert zfb.TWIDDLES[15] == (-16069, -3196)


def test_trivial_twiddles():
    w_re = RNG.integers(-65536, 65536, 5000)
    w_im = RNG.integers(-65536, 65536, 5000)
    for q, (want_re, want_im) in ((0, (w_re, w_im)), (8, (w_im, -w_re))):
        c_re, c_im = zfb.TWIDDLES[q]
        t_re = (c_re * w_re - c_im * w_im + (1 << 13)) >> 14
        t_im = (c_re * w_im + c_im * w_re + (1 << 13)) >> 14
        assert np.array_equal(t_re, want_re) and np.array_equal(t_im, want_im), f"W32^{q} is not exact"


def test_fft_against_numpy():
    worst = fft_error(zfb.fft32)
    print(f"  worst FFT error {worst:.3f} LSB")
    assert worst <= FFT_TOLERANCE, f"FFT error {worst} LSB"


def test_fft_wrong_input_fails():
    # feed natural order and conjugate twiddles, both of which the check must catch
    natural = fft_error(lambda re, im: zfb.fft32(re, im, reverse_input=False), trials=20)
    conjugate = [(c_re, -c_im) for c_re, c_im in zfb.TWIDDLES]
    flipped = fft_error(lambda re, im: zfb.fft32(re, im, twiddles=conjugate), trials=20)
    print(f"  natural-order input {natural:.0f} LSB, conjugate twiddles {flipped:.0f} LSB")
    assert natural > 100 * FFT_TOLERANCE
    assert flipped > 100 * FFT_TOLERANCE


def test_fft_range():
    corners = [np.full(32, -32768), np.full(32, 32767), np.tile([-32768, 32767], 16), np.tile([32767, -32768], 16)]
    cases = [(a, b) for a in corners for b in corners]
    for _ in range(2000):
        cases.append((RNG.choice([-32768, 32767], 32), RNG.choice([-32768, 32767], 32)))
    for v_re, v_im in cases:
        zfb.fft32(v_re, v_im)
    print(f"  {len(cases)} full-scale vectors stay within {zfb.FFT_WIDTH} bits")


def test_fir():
    history = RNG.integers(-128, 128, (zfb.TAPS, zfb.BRANCHES))
    coef = RNG.integers(-32768, 32768, (zfb.BRANCHES, zfb.TAPS))
    got = zfb.fir(history, coef)
    for n in range(zfb.BRANCHES):
        total = sum(int(coef[n][k]) * int(history[k][n]) for k in range(zfb.TAPS))
        want = min(max((total + 128) // 256, -32768), 32767)
        assert got[n] == want, f"branch {n}: {got[n]} against {want}"
    saturated = zfb.fir(np.full((4, 32), -128), np.full((32, 4), -32768))
    assert np.all(saturated == 32767)


def test_gain():
    x_re = RNG.integers(-32768, 32768, 32)
    x_im = RNG.integers(-32768, 32768, 32)
    y_re, y_im = zfb.gain_discard(x_re, x_im, [0x4000] * 24)
    assert np.array_equal(y_re, x_re[zfb.KEPT_BINS]) and np.array_equal(y_im, x_im[zfb.KEPT_BINS])
    y_re, _ = zfb.gain_discard(np.full(32, -32768), x_im, [0xFFFF] * 24)
    assert np.all(y_re == -32768)
    y_re, _ = zfb.gain_discard(np.full(32, 3), x_im, [0x2000] * 24)
    assert np.all(y_re == 2)


def test_tone():
    # drive channel 5 with a constant, unity gain and a single unity tap
    frames = np.zeros((4 * 32, 128, 2), dtype=np.int64)
    frames[:, 5, 0] = 100
    frames[:, 5, 1] = -37
    coef = np.zeros((32, 4), dtype=np.int64)
    coef[:, 0] = 256
    blocks = zfb.stream(frames, 2, coef, [0x4000] * 24)
    assert len(blocks) == 1
    block, data, tags = blocks[0]
    assert block == 3
    assert data[3, 0] == zfb.pack_bin(100, -37)
    assert np.count_nonzero(data) == 1
    assert tags[3, 0] == (5 << 5) and tags[7, 23] == (9 << 5) | 31


def test_wrapped_window():
    assert zfb.window_channels(124) == [124, 125, 126, 127, 0, 1, 2, 3]
    assert zfb.last_slot(124) == 7 and zfb.last_slot(0) == 0 and zfb.last_slot(40) == 2


def test_stream_forms():
    frames = RNG.integers(-128, 128, (6 * 32, 128, 2))
    coef = RNG.integers(-4000, 4000, (32, 4))
    gains = RNG.integers(0x3000, 0x5000, 24)
    errors = np.zeros(6 * 32, dtype=bool)
    errors[[40, 41, 100]] = True
    plain = zfb.stream(frames, 77, coef, gains, first_block=1, frame_errors=errors)
    cyclic = zfb.stream(frames, 77, coef, gains, frame_errors=errors, cyclic=True)
    assert [b for b, _, _ in plain] == [4, 5]
    for block, data, tags in plain:
        assert np.array_equal(data, cyclic[block][1]) and np.array_equal(tags, cyclic[block][2])
    clean = zfb.stream(frames, 77, coef, gains, first_block=1)
    assert not np.array_equal(clean[0][1], plain[0][1]), "error frames were not zeroed"


def test_cycle_packing():
    frames = RNG.integers(-128, 128, (3, 128, 2))
    words = zfb.frames_to_cycles(frames)
    assert len(words) == 24
    assert np.array_equal(zfb.cycles_to_frames(words), frames)
    single = np.zeros((1, 128, 2), dtype=np.int64)
    single[0, 16 * 2 + 3] = (-1, 5)
    assert zfb.frames_to_cycles(single)[2] == (0x05FF << 48)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"{name}: pass", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"{name}: FAIL {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} model checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
