from dataclasses import replace

from model import engine, figures
from model.engine import EngineOptions, run_law


def test_delay_accuracy_over_the_law_set(accuracy_stats):
    assert figures.check_delay_accuracy(accuracy_stats) == []
    assert accuracy_stats.accepted >= 10000
    assert accuracy_stats.worst_quantization < 0.01
    assert accuracy_stats.seed_sources["refused"] > 0


def test_every_review_case_is_in_the_set(accuracy_laws):
    labels = " ".join(g.label for g in accuracy_laws)
    for tag in ("DR-1 0.6 mm 3.24", "DR-1 1.0 mm 5.92", "DR-3 focus", "DR-3 virtual source", "DR-10",
                "e0=0", "e0=96", "+70 deg", "-70 deg"):
        assert tag in labels


def test_rejects_are_counted(accuracy_stats):
    assert accuracy_stats.laws == accuracy_stats.accepted + sum(accuracy_stats.rejects.values())
    assert set(accuracy_stats.rejects) <= {"geometry", "focal range", "correction range"}


def one_step_late(law, calibration, options=None, trims=None):
    result = run_law(law, calibration, options, trims)
    if result.accepted:
        result.words = list(result.words)
        result.words[7] += 1
    return result


def root_off(law, calibration, options=None, trims=None):
    result = run_law(law, calibration, options, trims)
    result.roots = [root + 11 for root in result.roots]
    return result


def trims_by_channel(law, calibration, options=None, trims=None):
    """The trim of aperture position i added to channel i in place of element e0 + i's channel."""
    channel_order = [trims[(c - law.first_element) % 32] for c in range(32)]
    return run_law(law, calibration, options, channel_order)


def test_delay_check_catches_a_wrong_delay(accuracy_laws):
    stats = figures.delay_accuracy(accuracy_laws[:200], runner=one_step_late)
    failures = figures.check_delay_accuracy(stats, minimum_laws=0)
    assert any("delay error" in f for f in failures)


def test_root_check_catches_a_root_error(accuracy_laws):
    stats = figures.delay_accuracy(accuracy_laws[:200], runner=root_off)
    failures = figures.check_delay_accuracy(stats, minimum_laws=0)
    assert any("root error" in f for f in failures) and not any("delay error" in f for f in failures)


# TRIMS

def test_trim_limits_are_in_the_set(accuracy_stats):
    assert figures.check_trim_limits(accuracy_stats) == []
    assert accuracy_stats.at_limit[2048] >= 1000 and accuracy_stats.at_limit[-2048] >= 1000
    assert accuracy_stats.rejects["correction range"] > 0


def test_delay_check_catches_a_trim_on_the_wrong_channel(accuracy_laws):
    sample = [g for g in accuracy_laws[:400] if g.first_element % 32]
    stats = figures.delay_accuracy(sample, runner=trims_by_channel)
    assert any("delay error" in f for f in figures.check_delay_accuracy(stats, minimum_laws=0))


def test_trim_limit_check_catches_a_set_without_limits(accuracy_laws):
    sample = [replace(g, trims=[0] * 32) for g in accuracy_laws[:200]]
    stats = figures.delay_accuracy(sample, calibration=[0] * 128)
    assert len(figures.check_trim_limits(stats)) == 3


def test_set_size_check():
    assert figures.check_delay_accuracy(figures.DelayStats(accepted=9999)) != []


# RESIDUAL

def test_normal_recursion_stays_inside_the_residual_limit(accuracy_stats):
    assert accuracy_stats.worst_residual <= engine.RESIDUAL_LIMIT
    assert "residual" not in accuracy_stats.rejects


def test_corrupted_seed_rejects_the_law(accuracy_laws):
    rejected, total = figures.forced_residual(accuracy_laws[:100], EngineOptions(seed_table=figures.corrupted_table()))
    geometry = sum(1 for g in accuracy_laws[:100] if run_law(g.law, [0] * 128).reasons & 1)
    assert rejected == total - geometry


def test_limited_passes_reject_the_law(accuracy_laws):
    rejected, _ = figures.forced_residual(accuracy_laws[:100], EngineOptions(passes=3))
    assert rejected > 0


def test_residual_check_catches_a_missing_limit(accuracy_laws):
    options = EngineOptions(passes=3, residual_limit=1 << 40)
    rejected, _ = figures.forced_residual(accuracy_laws[:100], options)
    assert rejected == 0


def test_residual_bound_check_catches_too_few_passes(accuracy_laws):
    stats = figures.delay_accuracy(accuracy_laws[:300], options=EngineOptions(passes=5, residual_limit=1 << 40))
    assert stats.worst_residual > engine.RESIDUAL_LIMIT


# OPERAND WIDTHS

def test_engine_operands_fit_36_bits(accuracy_stats):
    assert figures.check_engine_operands(accuracy_stats.operands) == []
    assert {"Y*Y.left", "m*T.right", "Y*H.right", "m*Y5.left"} <= set(accuracy_stats.operands)


def test_engine_operand_check_catches_a_wide_seed(accuracy_laws):
    table = [v * 3 for v in engine.SEED_TABLE]
    stats = figures.delay_accuracy(accuracy_laws[:50], options=EngineOptions(seed_table=table))
    assert figures.check_engine_operands(stats.operands)
