import os
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases  # noqa: E402
import klang_model as km  # noqa: E402
from panel import Panel  # noqa: E402
from segment_labels import label_capture, matches_definition  # noqa: E402


def flat_frame(level=300):
    return np.full((km.ROWS, km.LINES), level, dtype=np.int64)


def normal_capture(frame, baseline_frame, config=None):
    config = config or km.Config()
    baseline = np.asarray(baseline_frame, dtype=np.int64) << 8
    history = np.zeros((km.ROWS, km.LINES), dtype=np.int64)
    return km.post_process(frame, baseline, history, False, config)


def test_decode_recovers_panel_image():
    image = Panel(1).frame([(10.3, 20.7, 1200, 1.5)])
    assert np.array_equal(km.decode(km.encode(image)), image)


def test_decode_rounds_half_up_and_reaches_full_scale():
    values = np.zeros((km.SYMBOLS, km.LINES), dtype=np.int64)
    values[5, 0] = 32
    values[:, 1] = 32767
    values[:, 2] = -32768
    frame = km.decode(values)
    assert list(frame[:, 0]) == [1 if km.HADAMARD[5][i] > 0 else 0 for i in range(km.ROWS)]
    assert frame[0, 1] == 32767 and not frame[1:, 1].any()
    assert frame[0, 2] == -32768 and not frame[1:, 2].any()


def test_decode_rejects_value_outside_16_bits():
    values = np.zeros((km.SYMBOLS, km.LINES), dtype=np.int64)
    values[3, 7] = 32768
    with pytest.raises(ValueError):
        km.decode(values)


def test_common_mode_rounds_toward_minus_infinity():
    delta = [-3, -2, -2] + [1000] * 29
    median, count, total, common = km.row_common_mode(delta, 100, 1)
    assert median == 1000 and count == 29 and common == 1000
    median, count, total, common = km.row_common_mode([-7, -7, -7, -7] + [-9] * 28, 3, 1)
    assert (count, total) == (32, -280)
    assert common == (-280 * km.RECIP[32] + 32768) >> 16 == -9
    assert km.RECIP[1] == 65536 and km.RECIP[3] == 21845


def test_common_mode_saturates_below_17_bits():
    delta = [-65535] * 18 + [-33000] * 14
    median, count, total, common = km.row_common_mode(delta, 100, 8)
    assert (median, count) == (-65535, 18)
    assert (total * km.RECIP[18] + 32768) >> 16 == -65537
    assert common == -65536


def test_common_mode_needs_minimum_count():
    delta = [0] * 10 + [5000] * 7 + [9000] * 15
    assert km.row_common_mode(delta, 100, 8) == (5000, 7, 35000, 0)
    assert km.row_common_mode(delta, 100, 7)[3] == 5000


def test_display_noise_row_is_not_flagged_and_touch_survives():
    baseline = flat_frame()
    frame = flat_frame()
    frame[17] -= 500
    frame[17, 9] -= 900
    _, _, nodes = normal_capture(frame, baseline)
    flagged = [(row, line, cd) for row, line, cd, flag in nodes if flag]
    assert flagged == [(17, 9, 900)]


def test_lower_median_with_half_the_row_touched():
    baseline = flat_frame()
    frame = flat_frame()
    frame[4, 0::2] -= 800
    _, _, nodes = normal_capture(frame, baseline)
    assert sum(flag for _, _, _, flag in nodes) == 16
    frame[4, 1] -= 800
    _, _, nodes = normal_capture(frame, baseline)
    assert sum(flag for _, _, _, flag in nodes) == 0


def test_baseline_tracks_untouched_and_freezes_touched():
    config = km.Config([(km.BASELINE_SHIFT, 2)])
    baseline = flat_frame()
    frame = flat_frame()
    frame[:, 3] += 40
    frame[8, 20] -= 1000
    new, history, _ = normal_capture(frame, baseline, config)
    # row 0: common mode (-40 x 2048 + 2^15) >> 16 = -1
    assert new[0, 3] == (300 << 8) - ((-39 * 256) >> 2)
    assert new[0, 0] == (300 << 8) - ((1 * 256) >> 2)
    assert new[8, 20] == 300 << 8
    assert history[8, 20] == 1 and history[0, 0] == 0


def test_baseline_saturates_at_24_bits():
    config = km.Config([(km.BASELINE_SHIFT, 0), (km.CM_MIN_COUNT, 33)])
    baseline = np.full((km.ROWS, km.LINES), 32767, dtype=np.int64)
    frame = np.full((km.ROWS, km.LINES), -32768, dtype=np.int64)
    frame[:, 0] = 32767
    new, _, nodes = normal_capture(frame, baseline, config)
    assert nodes[0][2] == 0
    assert nodes[1][2] == 32767 and nodes[1][3]
    config = km.Config([(km.BASELINE_SHIFT, 0)])
    baseline = np.full((km.ROWS, km.LINES), 32767, dtype=np.int64)
    frame = np.full((km.ROWS, km.LINES), 32767 - 50, dtype=np.int64)
    frame[:, 0] = 32767
    new, _, nodes = normal_capture(frame, baseline, config)
    assert nodes[0][2] == -48
    assert new[0, 0] == (1 << 23) - 1


def components_of(pattern):
    nodes = [(row, line, pattern.get((row, line), 0), (row, line) in pattern)
             for row in range(km.ROWS) for line in range(km.LINES)]
    return km.components(nodes)


def test_arch_of_case_c4_keeps_the_separate_blob():
    pattern = {node: depth for node, depth in gen_cases.arch_pattern().items() if 19 <= node[0] <= 24}
    found = components_of(pattern)
    sets = sorted(sorted(c["nodes"]) for c in found)
    blob = [(22, 12), (22, 13), (22, 14), (23, 12), (23, 13)]
    assert blob in sets
    arch = [node for node in pattern if node not in blob]
    assert sorted(arch) in sets and len(found) == 2


def test_label_freed_in_the_current_row():
    pattern = {node: depth for node, depth in gen_cases.arch_pattern().items() if 40 <= node[0] <= 43}
    found = components_of(pattern)
    sets = [set(c["nodes"]) for c in found]
    assert {(42, 14), (43, 14)} in sets
    assert any((43, 0) in s and (40, 10) in s for s in sets)
    assert len(found) == 2


def test_specks_and_finger_overflow_in_report_order():
    found = components_of(gen_cases.speck_pattern())
    assert len(found) == 17
    words, _ = km.segment([(r, l, d, True) for (r, l), d in gen_cases.speck_pattern().items()], 5, False)
    assert words[1] == 0x8000 | 10
    weights = [c["w"] for c in found]
    assert weights == sorted(weights, reverse=True)
    assert found[0]["peak"] == 1500 and found[0]["peak_position"] == 6 * 32 + 15
    tied = [c["peak_position"] for c in found if c["w"] == 700]
    assert tied == sorted(tied) and len(tied) == 4


def test_ten_split_top_touches_open_sixteen_labels():
    pattern = gen_cases.split_top_pattern()
    assert len(components_of(pattern)) == 10
    assert label_capture(pattern_nodes(pattern))[2] == 16


def pattern_nodes(pattern):
    return [(row, line, pattern.get((row, line), 0), (row, line) in pattern)
            for row in range(km.ROWS) for line in range(km.LINES)]


def labelled(pattern, **variant):
    try:
        return label_capture(pattern_nodes(pattern), **variant)[0]
    except KeyError:
        return None


def test_cases_catch_labels_left_stale_after_a_merge():
    arch = {node: depth for node, depth in gen_cases.arch_pattern().items() if 19 <= node[0] <= 24}
    current = {node: depth for node, depth in gen_cases.arch_pattern().items() if 40 <= node[0] <= 43}
    assert labelled(arch, replace_previous=False) != labelled(arch)
    assert labelled(current, replace_current=False) != labelled(current)


def test_raster_labelling_equals_the_definition_on_random_fields():
    rng = np.random.default_rng(11)
    for _ in range(40):
        density = rng.uniform(0.05, 0.6)
        nodes = [(row, line, int(rng.integers(400, 2000)), bool(rng.random() < density))
                 for row in range(km.ROWS) for line in range(km.LINES)]
        assert matches_definition(nodes, km.components(nodes))


def test_centroid_and_weight_words():
    pattern = {(0, 0): 1000, (0, 1): 500, (1, 0): 500}
    words, _ = km.segment([(r, l, d, True) for (r, l), d in pattern.items()], 0, False)
    assert words[2:6] == [500 * 256 // 2000, 500 * 256 // 2000, 1000, 2000 >> 8]


def test_listen_values_give_the_exact_energy():
    rng = np.random.default_rng(1)
    for energy in [(10 << 20) + (1 << 18) - 1000, (10 << 20) + 5000 + (64 << 16)]:
        values = gen_cases.energy_values(energy, rng)
        assert values.shape == (2, km.LINES) and np.abs(values).max() < 32768
        assert int((values * values).sum()) == energy


def test_hop_decision_hysteresis_ties_and_outside_candidates():
    assert km.hop_decision([5, 3, 3, 9], 0, 0) == 1
    assert km.hop_decision([5 + (1 << 16), 5, 9, 9], 0, 1) == 0
    assert km.hop_decision([5 + (1 << 16) + 1, 5, 9, 9], 0, 1) == 1
    assert km.hop_decision([9, 9, 9, 9], 6, 0xFFFF) == 0


def test_learn_timing_check_fails_on_a_capture_that_differs():
    run = gen_cases.Run("bad", [(km.CAPTURE_PERIOD, 0)], ctrl_start=1, limit=10)
    panel = Panel(3)
    run.captures.append(gen_cases.Capture(panel.link(panel.frame())))
    run.captures.append(gen_cases.Capture(panel.link(panel.frame([(8.0, 8.0, 1200, 1.5)])),
                                          timing=gen_cases.EITHER))
    with pytest.raises(AssertionError):
        gen_cases.simulate(run)


def test_equal_touches_are_ordered_by_peak_position():
    _, _, _, _, results = gen_cases.simulate(gen_cases.hop())
    found = [r for r in results if r["capture"] == 3][0]["components"]
    assert len(found) == 13 and len({c["w"] for c in found}) == 1
    positions = [c["peak_position"] for c in found]
    assert positions == sorted(positions)


def test_committed_cases_match_the_model():
    result = subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_writes_during_a_capture_follow_the_interface():
    run = gen_cases.Run("writes", [(km.CAPTURE_PERIOD, 13000)], ctrl_start=1, limit=10)
    panel = Panel(5)
    for touches in ([], [(8.0, 8.0, 900, 1.5)], [], [(8.0, 8.0, 900, 1.5)]):
        run.captures.append(gen_cases.Capture(panel.link(panel.frame(touches))))
    run.actions = [(1, 30, km.CTRL, 0x0005), (3, 30, km.TOUCH_THRESHOLD, 0x7FFF)]
    records, _, _, _, _ = gen_cases.simulate(run)
    assert [r[1] & 0x4000 for r in records] == [0x4000, 0, 0x4000, 0]
    assert records[1][1] & 0xF == 1 and records[3][1] & 0xF == 0


def test_learn_written_in_an_abandoned_capture_applies_to_the_next():
    run = gen_cases.Run("abandoned", [(km.CAPTURE_PERIOD, 13000)], ctrl_start=1, limit=10)
    panel = Panel(7)
    for inject in (0, 1, 0, 0):
        run.captures.append(gen_cases.Capture(panel.link(panel.frame()), inject=inject))
    run.actions = [(1, 5, km.CTRL, 0x0005)]
    records, _, _, _, _ = gen_cases.simulate(run)
    assert [r[1] & 0x4000 for r in records] == [0x4000, 0x4000, 0]


def test_settings_write_that_changes_nothing_is_refused():
    run = gen_cases.Run("same", [], ctrl_start=1, limit=10)
    panel = Panel(6)
    run.captures.append(gen_cases.Capture(panel.link(panel.frame())))
    run.captures.append(gen_cases.Capture(panel.link(panel.frame())))
    run.actions = [(1, 30, km.TOUCH_THRESHOLD, 500)]
    with pytest.raises(AssertionError):
        gen_cases.simulate(run)
