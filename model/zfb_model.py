"""Cassowary-ZFB bit-exact reference model"""

import copy

import numpy as np

CHANNELS = 128
LANES = 16
SLOTS = 8
BRANCHES = 32
TAPS = 4
WIN_CHANNELS = 8
WINDOWS = 4
BLOCK_CYCLES = SLOTS * BRANCHES
KEPT_BINS = list(range(0, 12)) + list(range(20, 32))
FFT_WIDTH = 18


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def twiddle(q):
    angle = 2.0 * np.pi * q / BRANCHES
    return int(round(16384.0 * np.cos(angle))), int(round(-16384.0 * np.sin(angle)))


TWIDDLES = [twiddle(q) for q in range(BRANCHES // 2)]


def rev5(index):
    return int(f"{index:05b}"[::-1], 2)


def gain_index(bin_number):
    return bin_number if bin_number < 12 else bin_number - 8


def fir(history, coef):
    """Filter one block of one or more channels.

    history[k][n] holds x_{b-k}[n] for one component (I or Q), with any
    trailing channel axes. coef[n][k] is h[n][k].
    """
    history = np.asarray(history, dtype=np.int64)
    coef = np.asarray(coef, dtype=np.int64)
    extra = (1,) * (history.ndim - 2)
    total = np.zeros(history.shape[1:], dtype=np.int64)
    for tap in range(TAPS):
        total += coef[:, tap].reshape((BRANCHES,) + extra) * history[tap]
    return saturate((total + (1 << 7)) >> 8, 16)


class FftRangeError(ArithmeticError):
    pass


def fft32(v_re, v_im, twiddles=TWIDDLES, reverse_input=True):
    """32-point radix-2 DIT FFT with a scale of one half per stage."""
    v_re = np.asarray(v_re, dtype=np.int64)
    v_im = np.asarray(v_im, dtype=np.int64)
    order = [rev5(i) for i in range(BRANCHES)] if reverse_input else list(range(BRANCHES))
    a_re = v_re[order].copy()
    a_im = v_im[order].copy()

    for stage in range(5):
        span = 1 << (stage + 1)
        half = 1 << stage
        for base in range(0, BRANCHES, span):
            for j in range(half):
                w_re, w_im = twiddles[j * BRANCHES // span]
                top = base + j
                bottom = top + half
                u_re, u_im = a_re[top].copy(), a_im[top].copy()
                x_re, x_im = a_re[bottom], a_im[bottom]
                t_re = (w_re * x_re - w_im * x_im + (1 << 13)) >> 14
                t_im = (w_re * x_im + w_im * x_re + (1 << 13)) >> 14
                a_re[top] = (u_re + t_re) >> 1
                a_im[top] = (u_im + t_im) >> 1
                a_re[bottom] = (u_re - t_re) >> 1
                a_im[bottom] = (u_im - t_im) >> 1

        # check the 18-bit datapath, which the stage rounding must never leave
        limit = 1 << (FFT_WIDTH - 1)
        if np.any(a_re < -limit) or np.any(a_re >= limit) or np.any(a_im < -limit) or np.any(a_im >= limit):
            raise FftRangeError(f"FFT stage {stage} leaves {FFT_WIDTH} bits")

    return saturate(a_re, 16), saturate(a_im, 16)


def gain_discard(x_re, x_im, gains):
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    extra = (1,) * (x_re.ndim - 1)
    gain = np.asarray(gains, dtype=np.int64).reshape((len(KEPT_BINS),) + extra)
    y_re = saturate((x_re[KEPT_BINS] * gain + (1 << 13)) >> 14, 16)
    y_im = saturate((x_im[KEPT_BINS] * gain + (1 << 13)) >> 14, 16)
    return y_re, y_im


def window_channels(start):
    return [(start + c) % CHANNELS for c in range(WIN_CHANNELS)]


def pack_bin(y_re, y_im):
    return ((int(y_im) & 0xFFFF) << 16) | (int(y_re) & 0xFFFF)


def bin_tag(channel, bin_number):
    return (channel << 5) | bin_number


def window_block(history_i, history_q, start, coef, gains):
    """Kept bins of one window for one block.

    history_i[k] and history_q[k] are (32, 128) arrays of block b-k, with
    error frames already zeroed. Returns data and tags as (8, 24) arrays.
    """
    channels = window_channels(start)
    x_i = np.asarray(history_i, dtype=np.int64)[:, :, channels]
    x_q = np.asarray(history_q, dtype=np.int64)[:, :, channels]
    v_re = fir(x_i, coef)
    v_im = fir(x_q, coef)
    spectrum_re, spectrum_im = fft32(v_re, v_im)
    y_re, y_im = gain_discard(spectrum_re, spectrum_im, gains)

    data = np.zeros((WIN_CHANNELS, len(KEPT_BINS)), dtype=np.uint64)
    tags = np.zeros((WIN_CHANNELS, len(KEPT_BINS)), dtype=np.uint64)
    for c, channel in enumerate(channels):
        for k, bin_number in enumerate(KEPT_BINS):
            data[c, k] = pack_bin(y_re[k, c], y_im[k, c])
            tags[c, k] = bin_tag(channel, bin_number)
    return data, tags


def zero_error_frames(frames, frame_errors):
    frames = np.array(frames, dtype=np.int64)
    if frame_errors is not None:
        frames[np.asarray(frame_errors, dtype=bool)] = 0
    return frames


def stream(frames, start, coef, gains, first_block=0, frame_errors=None, cyclic=False):
    """Every valid block of one window.

    frames is an (F, 128, 2) array of I and Q per coarse channel, with frame
    0 on a block boundary and F a multiple of 32. The window is taken to start
    with block first_block, so the first valid block is first_block + 3. With
    cyclic set the stream repeats, so block b - k wraps around and every
    block is valid. Returns a list of (block, data, tags).
    """
    frames = zero_error_frames(frames, frame_errors)
    if frames.shape[0] % BRANCHES:
        raise ValueError("the stream must hold whole blocks")
    blocks = frames.reshape(-1, BRANCHES, CHANNELS, 2)
    count = blocks.shape[0]
    first = 0 if cyclic else first_block + TAPS - 1

    result = []
    for block in range(first, count):
        history = [blocks[(block - tap) % count] for tap in range(TAPS)]
        history_i = np.stack([h[:, :, 0] for h in history])
        history_q = np.stack([h[:, :, 1] for h in history])
        data, tags = window_block(history_i, history_q, start, coef, gains)
        result.append((block, data, tags))
    return result


def frames_to_cycles(frames):
    """cin_data words, one per cycle, as Python integers."""
    frames = np.asarray(frames, dtype=np.int64)
    words = []
    for frame in frames:
        for slot in range(SLOTS):
            word = 0
            for lane in range(LANES):
                sample_i, sample_q = frame[slot * LANES + lane]
                word |= (((int(sample_q) & 0xFF) << 8) | (int(sample_i) & 0xFF)) << (16 * lane)
            words.append(word)
    return words


def cycles_to_frames(words):
    frames = np.zeros((len(words) // SLOTS, CHANNELS, 2), dtype=np.int64)
    for cycle, word in enumerate(words):
        frame, slot = divmod(cycle, SLOTS)
        for lane in range(LANES):
            lane_word = (word >> (16 * lane)) & 0xFFFF
            sample_i = lane_word & 0xFF
            sample_q = lane_word >> 8
            frames[frame, slot * LANES + lane, 0] = sample_i - 256 if sample_i >= 128 else sample_i
            frames[frame, slot * LANES + lane, 1] = sample_q - 256 if sample_q >= 128 else sample_q
    return frames


def last_slot(start):
    return max(channel // LANES for channel in window_channels(start))


def latency(output_cycle, block_cycle, start):
    """Cycles from the block's last window sample to its first bin."""
    return output_cycle - (block_cycle + SLOTS * (BRANCHES - 1) + last_slot(start))


# framer
HUNTING = "hunting"
CHECKING = "checking"
LOCKED = "locked"
LOCK_LIMIT_RESET = 2
COUNTER_MAX = 0xFFFF


class Framer:
    """Cycle-level framer with the LOCK_LIMIT register.

    step() takes one clk cycle of cin_sof, cin_sob and cin_valid and returns
    "lock", "hunt", "error" or "realign" on the last cycle of a frame, else
    None. A frame is judged on its last cycle, so a LOCK_LIMIT write made
    after the step of that cycle leaves it to the old value. The frame that
    starts on the block marker is the first of the two that checking needs.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = HUNTING
        self.limit = LOCK_LIMIT_RESET
        self.slot = 0
        self.frame = 0
        self.good_frames = 0
        self.count = 0
        self.marker_bad = False
        self.invalid = False
        self.frame_errors = 0
        self.realigns = 0

    def write_limit(self, value):
        self.limit = value & 0xF

    def read_limit(self):
        return self.limit

    def step(self, sof, sob, valid=True):
        if self.state == HUNTING:
            if not (sof and sob):
                return None
            self.state = CHECKING
            self.good_frames = 0
            self.slot = 0
            self.frame = 0
        else:
            self.slot += 1
            if self.slot == SLOTS:
                self.slot = 0
                self.frame = (self.frame + 1) % BRANCHES

        if self.slot == 0:
            self.marker_bad = False
            self.invalid = False
        if bool(sof) != (self.slot == 0) or bool(sob) != (self.slot == 0 and self.frame == 0):
            self.marker_bad = True
        if not valid:
            self.invalid = True
        return self.end_frame() if self.slot == SLOTS - 1 else None

    def end_frame(self):
        if self.state == CHECKING:
            if self.marker_bad:
                self.state = HUNTING
                return "hunt"
            self.good_frames += 1
            if self.good_frames < 2:
                return None
            self.state = LOCKED
            self.count = 0
            return "lock"

        if not (self.marker_bad or self.invalid):
            self.count = 0
            return None
        self.frame_errors = min(self.frame_errors + 1, COUNTER_MAX)
        if not self.marker_bad:
            self.count = 0
            return "error"

        # a limit of 0 acts as 1
        self.count += 1
        if self.count < max(self.limit, 1):
            return "error"
        self.realigns = min(self.realigns + 1, COUNTER_MAX)
        self.state = HUNTING
        self.count = 0
        return "realign"


def marker_cycles(frames, faults=None, slips=None, frame_slips=None):
    """cin_sof, cin_sob and cin_valid of a stream that starts on a block.

    faults maps a frame to "stray" (a second cin_sof in slot 3, so the
    markers are out of place) or "invalid" (cin_valid low in slot 3). slips
    maps a frame to the number of cycles without markers inserted before it,
    which moves every later marker. frame_slips maps a frame to the number
    of whole frames inserted before it, each with cin_sof in its slot 0 and
    no cin_sob, which moves only cin_sob.
    """
    faults = faults or {}
    slips = slips or {}
    frame_slips = frame_slips or {}
    cycles = []
    for frame in range(frames):
        cycles.extend([(0, 0, 1)] * slips.get(frame, 0))
        for _ in range(frame_slips.get(frame, 0)):
            cycles.extend([(1, 0, 1)] + [(0, 0, 1)] * (SLOTS - 1))
        for slot in range(SLOTS):
            sof = int(slot == 0 or (slot == 3 and faults.get(frame) == "stray"))
            sob = int(slot == 0 and frame % BRANCHES == 0)
            valid = int(not (slot == 3 and faults.get(frame) == "invalid"))
            cycles.append((sof, sob, valid))
    return cycles


def run_framer(framer, cycles, writes=None):
    """Step the framer over the cycles, with LOCK_LIMIT writes executed in
    the given cycles. A frame that ends in the cycle of a write is judged
    against the old value. Returns the (cycle, event) list."""
    writes = writes or {}
    events = []
    for cycle, (sof, sob, valid) in enumerate(cycles):
        event = framer.step(sof, sob, valid)
        if event:
            events.append((cycle, event))
        if cycle in writes:
            framer.write_limit(writes[cycle])
    return events


def write_on_its_way(framer, cycles, value, request, acknowledge):
    """Every outcome of a LOCK_LIMIT write whose request rises in cycle
    request and whose acknowledge rises in cycle acknowledge.

    The write is executed in one cycle between the two, which the port does
    not show, so a frame that ends in between is judged against the old or
    the new value. Returns the set of (realignment cycles, frame errors,
    realignments) over every such cycle.
    """
    outcomes = set()
    for executed in range(request, acknowledge):
        trial = copy.deepcopy(framer)
        events = run_framer(trial, cycles, {executed: value})
        realigned = tuple(cycle for cycle, event in events if event == "realign")
        outcomes.add((realigned, trial.frame_errors, trial.realigns))
    return outcomes
