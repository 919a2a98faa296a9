"""Bit-exact transaction model of hearnet: input rules, shadow filter, statistics and decisions."""

SUBBANDS = 64
HIST_DEPTH = 8
LAGS = 8
RESID_BLOCKS = 16
CLEAR_FIELD = 0
RELOCK_GUARD = 32

# Register map
ID = 0x0000
CTRL = 0x0004
BLOCK_FRAMES = 0x0008
DECIDE = 0x000C
STEP = 0x0010
STATUS = 0x0014
SAMPLES = 0x0018
INPUT_ERRORS = 0x001C
OVERRUNS = 0x0020
ROWS_SENT = 0x0024
RETRAINS = 0x0028
SNAP_CTRL = 0x0040
SNAP_DATA = 0x0060

ID_VALUE = 0x484E0001
CTRL_RESET = 0x00000001
BLOCK_FRAMES_RESET = 16
DECIDE_RESET = 0x00C00242
STEP_RESET = 0x00000061
DECIDE_MASK = 0x03FF03FF
STEP_MASK = 0x000000FF

# Sample verdicts
ACCEPTED = "accepted"
OVERRUN = "overrun"
IGNORED = "ignored"
DROPPED = "dropped"

# Decision outcomes
MARK = "mark"
LOSS = "loss"
RETRAIN = "retrain"
HOLD = "hold"


# Basic helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_12(value):
    return sat(value, 12)


def sat_18(value):
    return sat(value, 18)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturating_increment(count, bits=16):
    return min(count + 1, (1 << bits) - 1)


def unpack_sample(data):
    """Split the 72-bit sb_data word into ref, rx and res as (I, Q) pairs."""
    parts = [to_signed(data >> (60 - 12 * i), 12) for i in range(6)]
    return (parts[0], parts[1]), (parts[2], parts[3]), (parts[4], parts[5])


def pack_sample(ref, rx, res):
    word = 0
    for part in (*ref, *rx, *res):
        word = (word << 12) | to_unsigned(part, 12)
    return word


# History window

def history_window(history, hptr, x_new):
    """Window x(n), x(n-1) .. x(n-7) from the row read before the write."""
    window = [x_new]
    for k in range(1, HIST_DEPTH):
        window.append(history[(hptr - k) % HIST_DEPTH])
    return window


def history_write(history, hptr, x_new):
    row = list(history)
    row[hptr] = x_new
    return row


def advance_hptr(hptr):
    return (hptr + 1) % HIST_DEPTH


# FIR and error

def fir(coefs, window):
    acc_i = 0
    acc_q = 0
    for k, (w_i, w_q) in enumerate(coefs):
        x_i, x_q = window[k]
        acc_i += w_i * x_i - w_q * x_q
        acc_q += w_i * x_q + w_q * x_i
    return acc_i, acc_q


def fir_output(acc):
    return tuple((part + (1 << 15)) >> 16 for part in acc)


def shadow_error(d, y):
    return (sat_12(d[0] - y[0]), sat_12(d[1] - y[1]))


# Reference power and normalisation

def reference_power(x):
    return x[0] * x[0] + x[1] * x[1]


def power_update(power, p):
    return power - (power >> 3) + (p >> 3)


def regularised_power(power):
    return power + (1 << 16)


def leading_one(q):
    return q.bit_length() - 1


def reciprocal_index(q, m):
    return (q >> (m - 4)) & 15


def reciprocal(f):
    return 65536 // (33 + 2 * f)


def step_shift(m, step):
    return m + step - 16


def normalise(power, step):
    """R and sh for the new power P' and the stored step."""
    q = regularised_power(power)
    m = leading_one(q)
    return reciprocal(reciprocal_index(q, m)), step_shift(m, step)


# Update

def normalised_error(e, r, sh):
    rounding = (1 << (sh - 1)) if sh > 0 else 0
    return tuple(sat_18((part * r + rounding) >> sh) for part in e)


def tap_delta(g, x):
    g_i, g_q = g
    x_i, x_q = x
    d_i = (g_i * x_i + g_q * x_q + (1 << 13)) >> 14
    d_q = (g_q * x_i - g_i * x_q + (1 << 13)) >> 14
    return d_i, d_q


def tap_update(w, delta, adapt_en):
    if not adapt_en:
        return w
    return (sat_18(w[0] + delta[0]), sat_18(w[1] + delta[1]))


def update_taps(coefs, g, window, adapt_en):
    return [tap_update(w, tap_delta(g, window[k]), adapt_en) for k, w in enumerate(coefs)]


# Statistics

def energy(v):
    return (v[0] * v[0] + v[1] * v[1]) >> 8


def leaky_energy(level, u):
    return level - (level >> 4) + u


def sign_match(a, b):
    return 1 if (a < 0) == (b < 0) else -1


def lag_sign(r, x):
    return sign_match(r[0], x[0]) + sign_match(r[1], x[1])


def leaky_correlation(c, s):
    return c - (c >> 4) + 8 * s


def block_sum(total, u, first):
    return (0 if first else total) + (u >> 2)


def block_energy(total):
    return min(total >> 3, 65535)


def history_sum(total, new, old):
    return total + new - old


def history_mean(total):
    return total >> 4


# Decision

def decide_fields(decide):
    return {
        "margin": decide & 15,
        "swap_blocks": (decide >> 4) & 15,
        "jump_shift": (decide >> 8) & 3,
        "corr_thresh": (decide >> 16) & 0x3FF,
    }


def step_fields(step):
    return {"step_fast": step & 15, "step_slow": (step >> 4) & 15}


def win_test(s_sh, s_act, margin):
    return s_sh * (16 + margin) < s_act * 16


def jump_test(block, f_act, mean, jump_shift):
    return block >= RESID_BLOCKS and f_act > (mean << jump_shift)


def correlation_peak(corr):
    return max(abs(c) for c in corr)


def step_towards(step, target):
    if step < target:
        return step + 1
    if step > target:
        return step - 1
    return step


def swap_target(swap_blocks):
    return max(swap_blocks, 1)


def decision(win, jump, cmax, corr_high, win_count, step, fields):
    """Return (outcome, win_count, step, corr_high) for a block-end sample."""
    high = cmax >= fields["corr_thresh"]
    rise = high and not corr_high
    if jump or rise:
        return RETRAIN, 0, fields["step_fast"], high
    step = step_towards(step, fields["step_slow"])
    if not win:
        return LOSS, 0, step, high
    win_count += 1
    if win_count >= swap_target(fields["swap_blocks"]):
        return MARK, 0, step, high
    return HOLD, win_count, step, high


# Statistics row

def pack_stat_row(stats):
    row = stats.l_x
    row |= stats.l_d << 20
    row |= stats.l_r << 40
    row |= stats.l_e << 60
    for lag, c in enumerate(stats.corr):
        row |= to_unsigned(c, 10) << (80 + 10 * lag)
    row |= stats.s_act << 160
    row |= stats.s_sh << 180
    row |= stats.h_act << 200
    row |= stats.h_sh << 221
    row |= stats.win_count << 242
    row |= int(stats.corr_high) << 246
    return row


def pack_coef_row(coefs, power=0, step=0):
    """Coefficient row: tap k at bits 36k+35..36k as {Q, I}, then P at 311:288 and step at 315:312."""
    row = 0
    for k, (w_i, w_q) in enumerate(coefs):
        row |= (to_unsigned(w_q, 18) << 18 | to_unsigned(w_i, 18)) << (36 * k)
    return row | (power << 288) | (step << 312)


def pack_coef_data(w):
    """coef_data of one tap: I and Q sign-extended to 32 bits each."""
    return (to_unsigned(w[0], 32) << 32) | to_unsigned(w[1], 32)


class SubbandStats:
    def __init__(self):
        self.l_x = 0
        self.l_d = 0
        self.l_r = 0
        self.l_e = 0
        self.corr = [0] * LAGS
        self.s_act = 0
        self.s_sh = 0
        self.h_act = 0
        self.h_sh = 0
        self.win_count = 0
        self.corr_high = False


class Subband:
    def __init__(self, taps):
        self.history = [(0, 0)] * HIST_DEPTH
        self.coefs = [(0, 0)] * taps
        self.power = 0
        self.step = 0
        self.stats = SubbandStats()


class SampleResult:
    """What one stimulus line did, for the case generator and the tests."""

    def __init__(self, verdict):
        self.verdict = verdict
        self.line = None
        self.subband = None
        self.frame = None
        self.frame_number = None
        self.block = None
        self.first = False
        self.last = False
        self.error = None
        self.outcome = None
        self.coefs = None
        self.stat_row = None
        self.mean = None
        self.f_act = None
        self.jump = False
        self.rise = False
        self.marked = False
        self.cancelled = False
        self.offered = False
        self.sequence = None


class HearNet:
    def __init__(self, taps=8, window=64):
        if not 4 <= taps <= 8:
            raise ValueError("taps must be 4 to 8")
        self.taps = taps
        self.window = window
        self.reset()

    def reset(self):
        """rst_line_n and memory clearing: every register, counter and memory back to reset."""
        self.ctrl = CTRL_RESET
        self.block_frames = BLOCK_FRAMES_RESET
        self.decide = DECIDE_RESET
        self.step_reg = STEP_RESET
        self.samples = 0
        self.input_errors = 0
        self.overruns = 0
        self.retrains = 0
        self.snap_subband = 0
        self.snap_valid = False
        self.snap_pending = False
        self.snap_row = 0

        self.locked = False
        self.expected = 0
        self.frame = 0
        self.frames_in_block = BLOCK_FRAMES_RESET
        self.block = -1
        self.decide_copy = decide_fields(DECIDE_RESET)
        self.step_copy = step_fields(STEP_RESET)
        self.hptr = HIST_DEPTH - 1
        self.frame_number = -1
        self.blocks_started = 0
        self.marks = 0
        self.cycle = 0
        self.last_valid_cycle = None
        self.last_accept_cycle = None

        self.subbands = [Subband(self.taps) for _ in range(SUBBANDS)]
        self.resid_act = [[CLEAR_FIELD] * SUBBANDS for _ in range(RESID_BLOCKS)]
        self.resid_sh = [[CLEAR_FIELD] * SUBBANDS for _ in range(RESID_BLOCKS)]

        self.sequence = 0
        self.sequence_block = None
        self.mark_frame = [None] * SUBBANDS

    # Registers

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = data & 1
        elif address == BLOCK_FRAMES:
            self.block_frames = min(max(data & 0x7F, 4), 64)
        elif address == DECIDE:
            self.decide = data & DECIDE_MASK
        elif address == STEP:
            self.step_reg = data & STEP_MASK
        elif address == SNAP_CTRL:
            self.snap_subband = data & 63
            self.snap_valid = False
            self.snap_pending = True
        else:
            raise ValueError(f"no writable register at 0x{address:04x}")
        self.pause()

    def read(self, address):
        """Register value and the mask of bits the model can predict."""
        self.pause()
        full = 0xFFFFFFFF
        if address == ID:
            return ID_VALUE, full
        if address == CTRL:
            return self.ctrl, full
        if address == BLOCK_FRAMES:
            return self.block_frames, full
        if address == DECIDE:
            return self.decide, full
        if address == STEP:
            return self.step_reg, full
        if address == STATUS:
            # Swap busy depends on coef_ready timing, which the model does not see.
            return 1 | (int(self.locked) << 1), full & ~4
        if address == SAMPLES:
            return self.samples, full
        if address == INPUT_ERRORS:
            return self.input_errors, full
        if address == OVERRUNS:
            return self.overruns, full
        if address == ROWS_SENT:
            return 0, 0xFFFF0000
        if address == RETRAINS:
            return self.retrains, full
        if address == SNAP_CTRL:
            return self.snap_subband | (int(self.snap_valid) << 31), full
        if SNAP_DATA <= address < SNAP_DATA + 32 and address % 4 == 0:
            word = (address - SNAP_DATA) // 4
            return (self.snap_row >> (32 * word)) & full, full
        raise ValueError(f"no register at 0x{address:04x}")

    def pause(self):
        """The input goes idle long enough that no overrun can follow."""
        self.last_valid_cycle = None
        self.last_accept_cycle = None

    # Input rules

    def sample(self, gap, block_start, index, data):
        """One stimulus line, gap cycles after the previous one (1 is the very next cycle)."""
        if gap < 1:
            raise ValueError("gap must be at least 1")
        self.cycle += gap
        overrun = self.last_valid_cycle == self.cycle - 1
        self.last_valid_cycle = self.cycle

        if overrun:
            self.overruns = saturating_increment(self.overruns)
            return SampleResult(OVERRUN)

        start = bool(block_start) and index == 0
        if not self.locked:
            recent = self.last_accept_cycle is not None and self.cycle - self.last_accept_cycle < RELOCK_GUARD
            if not start or recent:
                return SampleResult(IGNORED)
            self.locked = True
            self.expected = 0
            self.frame = 0

        elif not (index == self.expected and bool(block_start) == (self.expected == 0 and self.frame == 0)):
            self.input_errors = saturating_increment(self.input_errors)
            self.locked = False
            result = SampleResult(DROPPED)
            result.subband = index
            return result

        if start:
            self.block += 1
            self.blocks_started += 1
            self.frames_in_block = self.block_frames
            self.decide_copy = decide_fields(self.decide)
            self.step_copy = step_fields(self.step_reg)
        if index == 0:
            self.hptr = advance_hptr(self.hptr)
            self.frame_number += 1

        self.last_accept_cycle = self.cycle
        result = SampleResult(ACCEPTED)
        result.subband = index
        result.frame = self.frame
        result.frame_number = self.frame_number
        result.block = self.block
        result.first = self.frame == 0
        result.last = self.frame == self.frames_in_block - 1
        self.samples = (self.samples + 1) & 0xFFFFFFFF
        self.process(result, *unpack_sample(data))

        self.expected = (self.expected + 1) % SUBBANDS
        if self.expected == 0:
            self.frame += 1
            if self.frame == self.frames_in_block:
                self.frame = 0
        return result

    # Arithmetic of one accepted sample

    def process(self, result, x, d, r):
        sub = self.subbands[result.subband]
        row_read = pack_stat_row(sub.stats)

        window = history_window(sub.history, self.hptr, x)
        sub.history = history_write(sub.history, self.hptr, x)

        y = fir_output(fir(sub.coefs, window))
        e = shadow_error(d, y)
        result.error = e

        sub.power = power_update(sub.power, reference_power(x))
        r_value, sh = normalise(sub.power, sub.step)
        g = normalised_error(e, r_value, sh)
        sub.coefs = update_taps(sub.coefs, g, window, self.ctrl & 1)

        self.update_stats(sub.stats, result, window, d, r, e)
        if result.last:
            self.decide_subband(sub, result)

        result.coefs = list(sub.coefs)
        result.stat_row = pack_stat_row(sub.stats)
        if self.snap_pending and self.snap_subband == result.subband:
            self.snap_row = row_read
            self.snap_pending = False
            self.snap_valid = True
        self.track_mark(result)

    def update_stats(self, stats, result, window, d, r, e):
        stats.l_x = leaky_energy(stats.l_x, energy(window[0]))
        stats.l_d = leaky_energy(stats.l_d, energy(d))
        stats.l_r = leaky_energy(stats.l_r, energy(r))
        stats.l_e = leaky_energy(stats.l_e, energy(e))
        for lag in range(LAGS):
            stats.corr[lag] = leaky_correlation(stats.corr[lag], lag_sign(r, window[lag]))
        stats.s_act = block_sum(stats.s_act, energy(r), result.first)
        stats.s_sh = block_sum(stats.s_sh, energy(e), result.first)

        if not result.last:
            return
        f_act = block_energy(stats.s_act)
        f_sh = block_energy(stats.s_sh)
        slot = result.block % RESID_BLOCKS
        old_act = self.resid_act[slot][result.subband]
        old_sh = self.resid_sh[slot][result.subband]
        result.mean = history_mean(stats.h_act)
        result.f_act = f_act
        stats.h_act = history_sum(stats.h_act, f_act, old_act)
        stats.h_sh = history_sum(stats.h_sh, f_sh, old_sh)
        self.resid_act[slot][result.subband] = f_act
        self.resid_sh[slot][result.subband] = f_sh

    def decide_subband(self, sub, result):
        stats = sub.stats
        fields = self.decide_copy
        win = win_test(stats.s_sh, stats.s_act, fields["margin"])
        jump = jump_test(result.block, result.f_act, result.mean, fields["jump_shift"])
        cmax = correlation_peak(stats.corr)
        result.jump = jump
        result.rise = cmax >= fields["corr_thresh"] and not stats.corr_high
        limits = dict(fields, **self.step_copy)
        outcome, stats.win_count, sub.step, stats.corr_high = decision(
            win, jump, cmax, stats.corr_high, stats.win_count, sub.step, limits)
        result.outcome = outcome
        if outcome == RETRAIN:
            self.retrains = saturating_increment(self.retrains)

    # Marks as the swap engine sees them

    def track_mark(self, result):
        """Keep a subband marked from its mark until a cancel or the end of the row window.

        The model does not know when the swap engine takes a row, so a marked
        subband offers the row of every processed sample within `window`
        frames of its mark.
        """
        index = result.subband
        if result.outcome == MARK:
            if self.sequence_block != self.block:
                self.sequence = (self.sequence + 1) % 256
                self.sequence_block = self.block
            self.marks += 1
            self.mark_frame[index] = result.frame_number
            result.marked = True
        elif result.outcome in (LOSS, RETRAIN):
            result.cancelled = self.mark_frame[index] is not None
            self.mark_frame[index] = None
        result.sequence = self.sequence
        start = self.mark_frame[index]
        result.offered = start is not None and result.frame_number - start < self.window
