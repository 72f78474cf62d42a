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


# framer and LOCK_LIMIT
SLIP_FRAME = 2


def locked_framer(limit=None):
    framer = zfb.Framer()
    if limit is not None:
        framer.write_limit(limit)
    events = zfb.run_framer(framer, zfb.marker_cycles(zfb.BRANCHES))
    assert events == [(15, "lock")], f"lock events {events}"
    return framer


def frame_end(frame):
    return zfb.SLOTS * frame + zfb.SLOTS - 1


def slip_end(count):
    """Last cycle of the count-th frame after a slip before SLIP_FRAME."""
    return frame_end(SLIP_FRAME + count - 1)


def slipped_blocks(blocks=2):
    return zfb.marker_cycles(blocks * zfb.BRANCHES, slips={SLIP_FRAME: 3})


def realign_events(events):
    return [cycle for cycle, event in events if event == "realign"]


def test_framer_limits():
    for limit in (0, 1, 2, 15):
        framer = locked_framer(limit)
        assert framer.read_limit() == limit
        acting = max(limit, 1)

        # one bad frame short of the limit, then a good one
        if acting > 1:
            strays = {4 + i: "stray" for i in range(acting - 1)}
            events = zfb.run_framer(framer, zfb.marker_cycles(zfb.BRANCHES, faults=strays))
            assert realign_events(events) == [], f"limit {limit}: realigned after {acting - 1} bad frames"
            assert framer.frame_errors == acting - 1 and framer.state == zfb.LOCKED

        framer.frame_errors = 0
        events = zfb.run_framer(framer, slipped_blocks())
        assert realign_events(events) == [slip_end(acting)], f"limit {limit}: realigned at {realign_events(events)}"
        assert framer.frame_errors == acting and framer.realigns == 1
        assert events[-1][1] == "lock" and framer.state == zfb.LOCKED
    print("  limits 0, 1, 2 and 15 drop the lock after 1, 1, 2 and 15 frames")


def test_framer_register():
    framer = zfb.Framer()
    assert framer.read_limit() == 2
    framer.write_limit(0xFFF5)
    assert framer.read_limit() == 5
    framer.write_limit(0xFFF0)
    assert framer.read_limit() == 0
    framer.write_limit(9)
    framer.reset()
    assert framer.read_limit() == 2 and framer.state == zfb.HUNTING


def test_framer_count_clears():
    # a frame with its markers in place clears the count, cin_valid low or not
    framer = locked_framer()
    faults = {4: "stray", 5: "invalid", 6: "stray", 8: "stray", 10: "stray"}
    events = zfb.run_framer(framer, zfb.marker_cycles(zfb.BRANCHES, faults=faults))
    assert realign_events(events) == [], f"realigned at {realign_events(events)}"
    assert framer.frame_errors == 5, f"{framer.frame_errors} error frames, expected 5"

    # the count starts from zero at every lock
    framer = locked_framer(3)
    events = zfb.run_framer(framer, slipped_blocks())
    assert realign_events(events) == [slip_end(3)], f"realigned at {realign_events(events)}"
    events = zfb.run_framer(framer, zfb.marker_cycles(zfb.BRANCHES, faults={8: "stray", 9: "stray"}))
    assert realign_events(events) == [], f"realigned at {realign_events(events)} after the lock"


def test_framer_write_while_hunting():
    for state in (zfb.HUNTING, zfb.CHECKING):
        framer = locked_framer()
        cycles = slipped_blocks()
        events = []
        for cycle, (sof, sob, valid) in enumerate(cycles):
            if framer.state == state and framer.realigns == 1 and framer.read_limit() == 2:
                framer.write_limit(5)
            event = framer.step(sof, sob, valid)
            if event:
                events.append((cycle, event))
        assert realign_events(events) == [slip_end(2)], f"write while {state}: {events}"
        assert framer.read_limit() == 5 and framer.state == zfb.LOCKED

        strays = {4 + i: "stray" for i in range(4)}
        events = zfb.run_framer(framer, zfb.marker_cycles(zfb.BRANCHES, faults=strays))
        assert realign_events(events) == []
        events = zfb.run_framer(framer, slipped_blocks())
        assert realign_events(events) == [slip_end(5)], f"write while {state}: {events}"


def test_framer_limit_raised_on_its_way():
    # the write is on its way when the second bad frame ends, and not when the third does
    framer = locked_framer()
    outcomes = zfb.write_on_its_way(framer, slipped_blocks(), 6, slip_end(2) - 5, slip_end(2) + 4)
    assert outcomes == {((slip_end(2),), 2, 1), ((slip_end(6),), 6, 1)}, outcomes


def test_framer_limit_lowered_on_its_way():
    framer = locked_framer(6)
    outcomes = zfb.write_on_its_way(framer, slipped_blocks(), 2, slip_end(2) - 5, slip_end(2) + 4)
    assert outcomes == {((slip_end(2),), 2, 1), ((slip_end(3),), 3, 1)}, outcomes

    # a good frame after the second bad one clears the count
    stray = zfb.marker_cycles(2 * zfb.BRANCHES, faults={2: "stray", 3: "stray"})
    outcomes = zfb.write_on_its_way(framer, stray, 2, frame_end(3) - 5, frame_end(3) + 4)
    assert outcomes == {((frame_end(3),), 2, 1), ((), 2, 0)}, outcomes

    # a write still on its way when the next bad frame ends may let that frame pass too
    outcomes = zfb.write_on_its_way(framer, slipped_blocks(), 2, slip_end(2) - 5, slip_end(3) + 4)
    drops = sorted(realigned[0] for realigned, _, _ in outcomes)
    assert drops == [slip_end(2), slip_end(3), slip_end(4)], drops
    print("  a lowered limit whose write spans two bad frames drops the lock after 2, 3 or 4 frames")


def test_framer_limit_below_count():
    framer = locked_framer(15)
    events = zfb.run_framer(framer, slipped_blocks(), {slip_end(6) + 1: 3})
    assert realign_events(events) == [slip_end(7)] and framer.frame_errors == 7

    framer = locked_framer(15)
    outcomes = zfb.write_on_its_way(framer, slipped_blocks(), 3, slip_end(6) + 2, slip_end(7) + 3)
    assert outcomes == {((slip_end(7),), 7, 1), ((slip_end(8),), 8, 1)}, outcomes


def test_framer_limit_lowered_at_old_limit():
    # the request rises after the second bad frame, so either value drops the lock at the third
    framer = locked_framer(3)
    outcomes = zfb.write_on_its_way(framer, slipped_blocks(), 2, slip_end(2) + 2, slip_end(3) + 20)
    assert outcomes == {((slip_end(3),), 3, 1)}, outcomes


def test_framer_limit_raised_over_strays():
    # REALIGNS counts the drop only if the old limit judges the second stray frame
    framer = locked_framer()
    strays = zfb.marker_cycles(2 * zfb.BRANCHES, faults={1: "stray", 2: "stray", 3: "stray"})
    outcomes = zfb.write_on_its_way(framer, strays, 6, frame_end(2) - 5, frame_end(2) + 4)
    assert outcomes == {((frame_end(2),), 2, 1), ((), 3, 0)}, outcomes


def test_framer_limit_below_count_then_good():
    framer = locked_framer(15)
    strays = zfb.marker_cycles(2 * zfb.BRANCHES, faults={i: "stray" for i in range(1, 5)})
    outcomes = zfb.write_on_its_way(framer, strays, 3, frame_end(4) + 2, frame_end(7) + 3)
    assert outcomes == {((), 4, 0)}, outcomes
    framer = locked_framer(15)
    zfb.run_framer(framer, strays, {frame_end(4) + 2: 3})
    events = zfb.run_framer(framer, slipped_blocks())
    assert realign_events(events) == [slip_end(3)], f"realigned at {realign_events(events)}"


def test_framer_frame_slips():
    # a slip of whole frames at frame 4 moves cin_sob alone
    for frames, limit, realigns in ((2, 2, []), (2, 1, [frame_end(zfb.BRANCHES)]),
                                    (1, 3, []), (1, 2, [frame_end(zfb.BRANCHES + 1)])):
        framer = locked_framer(limit)
        cycles = zfb.marker_cycles(4 * zfb.BRANCHES - 2, frame_slips={4: frames})
        events = zfb.run_framer(framer, cycles)
        assert realign_events(events) == realigns, f"slip of {frames} at limit {limit}: {events}"
        if not realigns:
            errors = [cycle for cycle, event in events if event == "error"]
            assert len(errors) == 6 and framer.realigns == 0 and framer.state == zfb.LOCKED, events
    print("  slips of 2 and 1 frames keep the lock at limits 2 and 3, two error frames a block")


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
