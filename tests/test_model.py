"""Hand-worked checks of the reference model's arithmetic and input rules."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import hearnet_model as hn  # noqa: E402

DEFAULTS = {"margin": 2, "swap_blocks": 4, "jump_shift": 2, "corr_thresh": 192, "step_fast": 1, "step_slow": 6}


def limits(**changes):
    return dict(DEFAULTS, **changes)


def data(ref=(0, 0), rx=(0, 0), res=(0, 0)):
    return hn.pack_sample(ref, rx, res)


def feed_frame(model, start=True, gap=2, ref=lambda subband: (0, 0)):
    return [model.sample(gap, start and subband == 0, subband, data(ref(subband))) for subband in range(64)]


# Saturation and rounding

@pytest.mark.parametrize("value, expected", [(2047, 2047), (2048, 2047), (-2048, -2048), (-2049, -2048), (0, 0)])
def test_sat_12(value, expected):
    assert hn.sat_12(value) == expected


@pytest.mark.parametrize("value, expected",
                         [(131071, 131071), (131072, 131071), (-131072, -131072), (-131073, -131072)])
def test_sat_18(value, expected):
    assert hn.sat_18(value) == expected


@pytest.mark.parametrize("acc, expected", [(1 << 15, 1), (-(1 << 15), 0), (3 << 15, 2), (-(3 << 15), -1),
                                           ((1 << 15) - 1, 0), (-(1 << 15) - 1, -1)])
def test_fir_output_rounds_half_up(acc, expected):
    assert hn.fir_output((acc, acc)) == (expected, expected)


@pytest.mark.parametrize("e, expected", [(1, 1), (-1, 0), (3, 2), (-3, -1)])
def test_normalised_error_rounds_half_up(e, expected):
    assert hn.normalised_error((e, e), 1, 1) == (expected, expected)


@pytest.mark.parametrize("product, expected", [(1 << 13, 1), (-(1 << 13), 0), (3 << 13, 2), (-(3 << 13), -1)])
def test_tap_delta_rounds_half_up(product, expected):
    # g.I * x.I carries the product, the other terms are zero
    assert hn.tap_delta((product, 0), (1, 0)) == (expected, 0)


def test_shadow_error_saturates():
    assert hn.shadow_error((2047, -2048), (-5, 5)) == (2047, -2048)
    assert hn.shadow_error((100, -100), (30, -30)) == (70, -70)


def test_fir_complex_product():
    # (1.0 + 0.5j) * (100 - 200j) = 200 - 150j
    coefs = [(65536, 32768)] + [(0, 0)] * 7
    window = [(100, -200)] + [(5, 5)] * 7
    assert hn.fir_output(hn.fir(coefs, window)) == (200, -150)


# Normalisation

def test_reciprocal_table_ends():
    assert hn.reciprocal(0) == 1985
    assert hn.reciprocal(15) == 1040


@pytest.mark.parametrize("q, m, f", [(1 << 16, 16, 0), ((1 << 17) - 1, 16, 15), (1 << 24, 24, 0),
                                     ((1 << 25) - 1, 24, 15), (190536, 17, 7)])
def test_leading_one_and_index(q, m, f):
    assert hn.leading_one(q) == m
    assert hn.reciprocal_index(q, m) == f


def test_power_update():
    assert hn.power_update(0, 1000000) == 125000
    assert hn.power_update(800, 0) == 700
    assert hn.reference_power((-2048, -2048)) == 1 << 23


def test_normalise_smallest_and_largest_shift():
    assert hn.normalise(0, 0) == (1985, 0)
    assert hn.normalise((1 << 24) - (1 << 16), 15) == (1985, 23)


def test_update_with_shift_zero_saturates():
    assert hn.normalised_error((2047, -2048), 1985, 0) == (131071, -131072)
    assert hn.normalised_error((3, -3), 1985, 0) == (5955, -5955)


def test_update_with_largest_shift():
    # (2047 * 1985 + 2^22) >> 23 and (-2048 * 1985 + 2^22) >> 23
    assert hn.normalised_error((2047, -2048), 1985, 23) == (0, 0)
    assert hn.normalised_error((2047, -2048), 1985 * 4, 23) == (2, -2)


# Update

def test_tap_delta_uses_conjugate_of_reference():
    # g * conj(x) / 2^14 with g = 16384 and x = 3 + 4j gives 3 - 4j
    assert hn.tap_delta((16384, 0), (3, 4)) == (3, -4)
    assert hn.tap_delta((0, 16384), (3, 4)) == (4, 3)


def test_tap_update_saturates_and_obeys_adapt_enable():
    assert hn.tap_update((131000, -131000), (100, -100), 1) == (131071, -131072)
    assert hn.tap_update((131000, -131000), (100, -100), 0) == (131000, -131000)


def test_first_sample_worked_by_hand():
    # P' = 125000, Q = 190536, m = 17, f = 7, R = 1394, sh = 1, g.I = 348500 saturated to 131071,
    # d(0).I = (131071 * 1000 + 2^13) >> 14 = 8000.
    model = hn.HearNet()
    result = model.sample(1, 1, 0, data((1000, 0), (500, 0), (0, 0)))
    assert result.verdict == hn.ACCEPTED
    assert result.error == (500, 0)
    assert result.coefs == [(8000, 0)] + [(0, 0)] * 7
    sub = model.subbands[0]
    assert sub.power == 125000
    stats = sub.stats
    assert (stats.l_x, stats.l_d, stats.l_r, stats.l_e) == (3906, 976, 0, 976)
    assert stats.corr == [16] * 8
    assert (stats.s_act, stats.s_sh) == (0, 244)


def test_adapt_disabled_keeps_taps_but_not_power():
    model = hn.HearNet()
    model.write(hn.CTRL, 0)
    result = model.sample(1, 1, 0, data((1000, 0), (500, 0), (0, 0)))
    assert result.coefs == [(0, 0)] * 8
    assert model.subbands[0].power == 125000
    assert model.subbands[0].stats.l_e == 976


def test_fewer_taps():
    model = hn.HearNet(taps=4)
    result = model.sample(1, 1, 0, data((1000, 0), (500, 0), (0, 0)))
    assert result.coefs == [(8000, 0)] + [(0, 0)] * 3
    assert hn.pack_coef_row(result.coefs) == 8000
    with pytest.raises(ValueError):
        hn.HearNet(taps=9)


def test_coefficient_row_and_port_layout():
    row = hn.pack_coef_row([(-1, 1), (0x1FFFF, -0x20000)], power=0xABCDEF, step=6)
    assert row & ((1 << 36) - 1) == (1 << 18) | 0x3FFFF
    assert (row >> 36) & ((1 << 36) - 1) == (0x20000 << 18) | 0x1FFFF
    assert row >> 288 == (6 << 24) | 0xABCDEF
    assert hn.pack_coef_data((-1, 0x4000)) == 0xFFFFFFFF_00004000


# Statistics

def test_energy_extremes():
    assert hn.energy((-2048, -2048)) == 1 << 15
    assert hn.energy((15, 5)) == 0
    assert hn.energy((16, 0)) == 1


def test_leaky_energy_extremes():
    assert hn.leaky_energy(0, 1 << 15) == 1 << 15
    assert hn.leaky_energy(1 << 19, 1 << 15) == 1 << 19
    assert hn.leaky_energy(15, 0) == 15
    assert hn.leaky_energy(16, 0) == 15


def test_sign_correlation():
    assert hn.sign_match(0, 5) == 1
    assert hn.sign_match(0, -1) == -1
    assert hn.sign_match(-3, -7) == 1
    assert hn.lag_sign((0, -1), (7, -2)) == 2
    assert hn.lag_sign((0, 1), (-7, -2)) == -2
    assert hn.lag_sign((1, 1), (1, -2)) == 0


def test_leaky_correlation_extremes():
    assert hn.leaky_correlation(0, 2) == 16
    assert hn.leaky_correlation(271, 2) == 271
    assert hn.leaky_correlation(-256, -2) == -256
    assert hn.leaky_correlation(-1, 0) == 0
    # From a cleared value the arithmetic shift settles at 256 upwards and -241 downwards
    value = 0
    for _ in range(500):
        value = hn.leaky_correlation(value, 2)
    assert value == 256
    for _ in range(500):
        value = hn.leaky_correlation(value, -2)
    assert value == -241


def test_block_sums():
    assert hn.block_sum(1000, 43, True) == 10
    assert hn.block_sum(1000, 43, False) == 1010


def test_block_energy_clamp():
    assert hn.block_energy(8 * 100 + 7) == 100
    assert hn.block_energy(8 * 65535 + 7) == 65535
    assert hn.block_energy(1 << 19) == 65535


def test_history_sum_and_mean():
    assert hn.history_sum(1000, 50, 20) == 1030
    assert hn.history_mean(1039) == 64


def test_stat_row_layout():
    stats = hn.SubbandStats()
    stats.l_x, stats.l_d, stats.l_r, stats.l_e = 1, 2, 3, 4
    stats.corr = [-1, 0, 0, 0, 0, 0, 0, 5]
    stats.s_act, stats.s_sh, stats.h_act, stats.h_sh = 6, 7, 8, 9
    stats.win_count, stats.corr_high = 3, True
    row = hn.pack_stat_row(stats)
    assert row & 0xFFFFF == 1
    assert (row >> 60) & 0xFFFFF == 4
    assert (row >> 80) & 0x3FF == 0x3FF
    assert (row >> 150) & 0x3FF == 5
    assert (row >> 200) & 0x1FFFFF == 8
    assert (row >> 221) & 0x1FFFFF == 9
    assert (row >> 242) & 15 == 3
    assert row >> 246 == 1


# Decision

@pytest.mark.parametrize("s_sh, s_act, margin, expected", [(100, 100, 0, False), (99, 100, 0, True),
                                                          (16, 31, 15, False), (15, 31, 15, True),
                                                          (0, 0, 2, False)])
def test_win_margin(s_sh, s_act, margin, expected):
    assert hn.win_test(s_sh, s_act, margin) is expected


def test_jump_needs_sixteen_blocks():
    assert not hn.jump_test(15, 1000, 1, 2)
    assert hn.jump_test(16, 1000, 1, 2)
    assert not hn.jump_test(16, 400, 100, 2)
    assert hn.jump_test(16, 401, 100, 2)
    assert hn.jump_test(16, 101, 100, 0)


@pytest.mark.parametrize("loud_block, outcome", [(15, hn.HOLD), (16, hn.RETRAIN)])
def test_jump_in_the_model(loud_block, outcome):
    # Subband 3 is quiet until one loud block, F_act 4 then 39; the shadow stays at zero and wins.
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    for block in range(loud_block + 1):
        res = (200, 200) if block == loud_block else (64, 64)
        for frame in range(4):
            results = [model.sample(2, frame == 0 and subband == 0, subband,
                                    data(res=res if subband == 3 else (0, 0))) for subband in range(64)]
    assert results[3].outcome == outcome
    assert results[3].f_act == 39
    assert results[3].mean == (loud_block * 4) >> 4


def test_correlation_rise_only_on_upward_crossing():
    outcome, _, step, high = hn.decision(False, False, 192, False, 2, 6, limits())
    assert (outcome, step, high) == (hn.RETRAIN, 1, True)
    outcome, _, _, high = hn.decision(False, False, 250, True, 0, 1, limits())
    assert (outcome, high) == (hn.LOSS, True)
    outcome, _, _, high = hn.decision(False, False, 191, True, 0, 1, limits())
    assert (outcome, high) == (hn.LOSS, False)
    assert hn.decision(False, False, 192, False, 0, 1, limits())[0] == hn.RETRAIN


def test_retrain_beats_a_win():
    outcome, count, step, _ = hn.decision(True, True, 0, False, 3, 6, limits())
    assert (outcome, count, step) == (hn.RETRAIN, 0, 1)


@pytest.mark.parametrize("step, expected", [(0, 1), (5, 6), (6, 6), (7, 6), (15, 14)])
def test_step_moves_towards_slow(step, expected):
    assert hn.decision(False, False, 0, False, 0, step, limits())[2] == expected


def test_win_count_and_mark():
    assert hn.decision(True, False, 0, False, 2, 6, limits())[:2] == (hn.HOLD, 3)
    assert hn.decision(True, False, 0, False, 3, 6, limits())[:2] == (hn.MARK, 0)
    assert hn.decision(False, False, 0, False, 3, 6, limits())[:2] == (hn.LOSS, 0)


def test_swap_blocks_zero_acts_as_one():
    assert hn.decision(True, False, 0, False, 0, 6, limits(swap_blocks=0))[:2] == (hn.MARK, 0)
    assert hn.decision(True, False, 0, False, 0, 6, limits(swap_blocks=1))[:2] == (hn.MARK, 0)


def test_register_fields():
    assert hn.decide_fields(hn.DECIDE_RESET) == {"margin": 2, "swap_blocks": 4, "jump_shift": 2, "corr_thresh": 192}
    assert hn.step_fields(hn.STEP_RESET) == {"step_fast": 1, "step_slow": 6}


# Input rules

def test_verdicts():
    model = hn.HearNet()
    assert model.sample(1, 0, 0, 0).verdict == hn.IGNORED
    assert model.sample(1, 1, 3, 0).verdict == hn.OVERRUN
    assert model.sample(2, 1, 3, 0).verdict == hn.IGNORED
    assert model.sample(2, 1, 0, 0).verdict == hn.ACCEPTED
    assert model.sample(1, 0, 1, 0).verdict == hn.OVERRUN
    assert model.sample(1, 0, 1, 0).verdict == hn.OVERRUN
    assert model.sample(2, 0, 1, 0).verdict == hn.ACCEPTED
    assert model.sample(2, 0, 3, 0).verdict == hn.DROPPED
    assert model.sample(2, 0, 3, 0).verdict == hn.IGNORED
    assert (model.samples, model.input_errors, model.overruns) == (2, 1, 3)
    assert not model.locked


def test_gap_of_zero_is_refused():
    with pytest.raises(ValueError):
        hn.HearNet().sample(0, 1, 0, 0)


def test_write_pause_prevents_overrun():
    model = hn.HearNet()
    model.sample(1, 1, 0, 0)
    model.write(hn.CTRL, 1)
    assert model.sample(1, 0, 1, 0).verdict == hn.ACCEPTED


def test_block_start_checks_and_relock():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    feed_frame(model)
    assert model.sample(2, 1, 0, 0).verdict == hn.DROPPED
    assert model.sample(2, 0, 1, 0).verdict == hn.IGNORED
    assert model.sample(2, 1, 0, 0).verdict == hn.IGNORED
    assert model.sample(32, 1, 0, 0).verdict == hn.ACCEPTED
    assert model.block == 1
    for subband in range(1, 64):
        model.sample(2, 0, subband, 0)
    for _ in range(3):
        feed_frame(model, start=False)
    assert model.sample(2, 0, 0, 0).verdict == hn.DROPPED
    assert model.sample(32, 1, 0, 0).verdict == hn.ACCEPTED
    assert model.input_errors == 2


def test_interface_example():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    feed_frame(model)
    feed_frame(model, start=False)
    for subband in range(18):
        model.sample(2, 0, subband, 0)
    assert model.sample(2, 0, 19, 0).verdict == hn.DROPPED
    rest = [model.sample(2, 0, subband, 0).verdict for subband in range(20, 64)]
    rest += [r.verdict for r in feed_frame(model, start=False)]
    assert set(rest) == {hn.IGNORED}
    assert model.sample(2, 1, 0, 0).verdict == hn.ACCEPTED
    assert (model.input_errors, model.block, model.frame) == (1, 1, 0)


def test_dropped_block_end_skips_decision():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    for frame in range(3):
        feed_frame(model, start=frame == 0)
    results = [model.sample(2, 0, subband, 0) for subband in range(30)]
    assert results[-1].outcome == hn.LOSS
    assert model.sample(1, 0, 30, 0).verdict == hn.OVERRUN
    assert model.sample(2, 0, 30, 0).outcome == hn.LOSS
    assert model.sample(1, 0, 31, 0).verdict == hn.OVERRUN
    assert model.sample(2, 0, 32, 0).verdict == hn.DROPPED
    assert model.subbands[31].stats.win_count == 0


@pytest.mark.parametrize("written, stored", [(2, 4), (4, 4), (12, 12), (64, 64), (100, 64), (0, 4), (0x84, 4)])
def test_block_frames_clamp(written, stored):
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, written)
    assert model.read(hn.BLOCK_FRAMES) == (stored, 0xFFFFFFFF)


def test_block_frames_change_at_next_block_start():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    feed_frame(model)
    model.write(hn.BLOCK_FRAMES, 12)
    lasts = []
    for frame in range(1, 4 + 12):
        results = feed_frame(model, start=frame in (4,))
        lasts.append(results[63].last)
    assert [i for i, last in enumerate(lasts, start=1) if last] == [3, 15]
    assert model.frame == 0 and model.frames_in_block == 12


def test_decision_registers_copied_at_block_start():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    feed_frame(model)
    model.write(hn.DECIDE, 0x00C00202)
    model.write(hn.STEP, 0x000000F3)
    assert model.decide_copy["swap_blocks"] == 4
    for _ in range(3):
        feed_frame(model, start=False)
    assert model.subbands[0].step == 1
    feed_frame(model)
    assert model.decide_copy["swap_blocks"] == 0
    assert model.step_copy == {"step_fast": 3, "step_slow": 15}


def test_hptr_across_block_lengths():
    model = hn.HearNet()
    assert model.hptr == 7
    model.write(hn.BLOCK_FRAMES, 4)
    pointers = []
    for frame in range(4 + 12 + 4):
        if frame == 1:
            model.write(hn.BLOCK_FRAMES, 12)
        if frame == 5:
            model.write(hn.BLOCK_FRAMES, 4)
        feed_frame(model, start=frame in (0, 4, 16), ref=lambda subband, f=frame: (f, -f))
        pointers.append(model.hptr)
    assert pointers == [f % 8 for f in range(20)]
    assert model.blocks_started == 3
    window = hn.history_window(model.subbands[9].history, hn.advance_hptr(model.hptr), (20, -20))
    assert window == [(20, -20)] + [(f, -f) for f in range(19, 12, -1)]


def test_hptr_not_reloaded_by_relock():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    feed_frame(model)
    feed_frame(model, start=False)
    assert model.sample(2, 1, 0, 0).verdict == hn.DROPPED
    assert model.hptr == 1
    assert model.sample(40, 1, 0, 0).verdict == hn.ACCEPTED
    assert model.hptr == 2


def test_dropped_sample_keeps_old_history():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    for frame in range(9):
        if frame == 8:
            model.sample(2, 1, 0, data((8, 8)))
            assert model.sample(2, 0, 2, data((9, 9))).verdict == hn.DROPPED
            break
        feed_frame(model, start=frame in (0, 4), ref=lambda subband, f=frame: (f + 1, 0))
    assert model.subbands[1].history[model.hptr] == (1, 0)


def test_counters_hold():
    model = hn.HearNet()
    model.input_errors = 0xFFFF
    model.sample(1, 0, 0, 0)
    model.sample(1, 0, 0, 0)
    assert model.overruns == 1
    model.overruns = 0xFFFF
    model.sample(1, 0, 0, 0)
    assert model.overruns == 0xFFFF


def test_reset_values():
    model = hn.HearNet()
    assert model.read(hn.ID)[0] == 0x484E0001
    assert model.read(hn.DECIDE)[0] == 0x00C00242
    assert model.read(hn.STEP)[0] == 0x61
    assert model.read(hn.STATUS) == (1, 0xFFFFFFFB)


# Marks and snapshots

def test_mark_sequence_and_rows():
    model = hn.HearNet(window=16)
    model.write(hn.BLOCK_FRAMES, 4)
    model.write(hn.DECIDE, 0x00C00212)
    loud = lambda subband: (600, -600) if subband == 7 else (0, 0)
    for frame in range(8):
        results = [model.sample(2, frame % 4 == 0 and subband == 0, subband,
                                data((100, 50), (0, 0), loud(subband))) for subband in range(64)]
        if frame == 3:
            assert [r.subband for r in results if r.marked] == [7]
            assert results[7].sequence == 1 and results[7].offered
        if frame == 5:
            assert results[7].offered and not results[8].offered
    assert model.sequence == 2


def test_snapshot_takes_next_processed_sample():
    model = hn.HearNet()
    before = model.sample(1, 1, 0, data((10, 0)))
    model.write(hn.SNAP_CTRL, 0)
    assert model.read(hn.SNAP_CTRL)[0] == 0
    model.sample(2, 0, 1, data((10, 0)))
    assert model.read(hn.SNAP_CTRL)[0] == 0
    for subband in range(2, 64):
        model.sample(2, 0, subband, 0)
    result = model.sample(2, 0, 0, data((32, 0)))
    assert model.read(hn.SNAP_CTRL)[0] == 1 << 31

    # The copy is the row read for that sample, as it stood after the subband's previous sample
    assert result.stat_row != before.stat_row
    assert model.read(hn.SNAP_DATA)[0] == before.stat_row & 0xFFFFFFFF
    assert model.read(hn.SNAP_DATA + 28)[0] == before.stat_row >> 224


# Generated cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
FOLDERS = [CASES, os.path.join(CASES, "taps4")]
WIDTHS = {"config.hex": 12, "stim.hex": 26, "midwrites.hex": 16, "verdict.hex": 8, "rows.hex": 80,
          "marks.hex": 64, "summary.hex": 8, "stats.hex": 72, "loop.hex": 20, "reads.hex": 28}
CASE_NAMES = ["workload", "errors", "swap_r1", "backpressure", "retrain", "frames12", "adapt_off", "snapshot"]
LOOP_NAMES = ["sat_errors", "sat_rows", "sat_retrains"]
EXTRA_FILES = {"snapshot": {"stats.hex"}, "sat_energy": {"reads.hex"},
               **{name: {"loop.hex", "reads.hex"} for name in LOOP_NAMES}}


def read_words(folder, name, file):
    with open(os.path.join(folder, name, file)) as handle:
        return [int(line, 16) for line in handle.read().splitlines()[1:-1]]


@pytest.mark.parametrize("root", FOLDERS)
@pytest.mark.parametrize("name", CASE_NAMES + ["sat_energy"] + LOOP_NAMES)
def test_case_files_parse(root, name):
    folder = os.path.join(root, name)
    expected = set(WIDTHS) - {"stats.hex", "loop.hex", "reads.hex"} | EXTRA_FILES.get(name, set())
    assert set(os.listdir(folder)) == expected
    for file in expected:
        with open(os.path.join(folder, file)) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == "// generated by model/gen_cases.py, do not edit"
        assert lines[-1] == "f" * WIDTHS[file]
        for line in lines[1:]:
            assert len(line) == WIDTHS[file], f"{file}: {line}"
            int(line, 16)


def test_summary_matches_verdicts():
    for name in CASE_NAMES:
        with open(os.path.join(CASES, name, "verdict.hex")) as handle:
            verdicts = [int(line, 16) >> 30 for line in handle.read().splitlines()[1:-1]]
        with open(os.path.join(CASES, name, "summary.hex")) as handle:
            summary = [int(line, 16) for line in handle.read().splitlines()[1:-1]]
        assert summary[0] == verdicts.count(0)
        assert summary[1] == verdicts.count(2)
        assert summary[2] == verdicts.count(1)


@pytest.mark.parametrize("root", FOLDERS)
@pytest.mark.parametrize("name", LOOP_NAMES)
def test_loop_summary_counts_every_pass(root, name):
    (loop,) = read_words(root, name, "loop.hex")
    first_line, passes = loop >> 64, loop & 0xFFFFFF
    verdicts = [word >> 30 for word in read_words(root, name, "verdict.hex")]
    weights = [passes if line >= first_line else 1 for line in range(len(verdicts))]
    summary = read_words(root, name, "summary.hex")
    assert summary[0] == sum(w for v, w in zip(verdicts, weights) if v == 0)
    assert summary[1] == min(sum(w for v, w in zip(verdicts, weights) if v == 2), 0xFFFF)


def test_loop_refuses_a_body_that_does_not_repeat():
    import gen_cases
    case = gen_cases.Case("bad", 1)
    for subband in range(64):
        case.send(2, subband == 0, subband, (0, 0), (0, 0), (0, 0))
    # BLOCK_FRAMES is 16, so the block start of the second pass comes in frame 1
    with pytest.raises(gen_cases.CaseError):
        case.repeat(0, 2)


def test_cases_match_generator():
    import gen_cases
    assert gen_cases.check() == 0


def test_relock_guard():
    model = hn.HearNet()
    model.write(hn.BLOCK_FRAMES, 4)
    feed_frame(model)
    assert model.sample(2, 0, 7, 0).verdict == hn.DROPPED
    assert model.sample(29, 1, 0, 0).verdict == hn.IGNORED
    assert model.sample(1, 1, 0, 0).verdict == hn.OVERRUN
    assert model.sample(2, 1, 0, 0).verdict == hn.ACCEPTED
