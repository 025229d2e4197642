import math

import numpy as np
import pytest

from model import engine
from model.engine import EngineOptions, run_law
from model.law import Law, MODE_FOCUS, MODE_VIRTUAL_SOURCE
from model.lawgen import largest_delay_law, make_law, steered


def test_seed_table_formula():
    for j in range(16, 64):
        assert abs(engine.SEED_TABLE[j] - 2 ** 35 / math.sqrt((j + 0.5) / 16)) < 0.5
    assert engine.SEED_TABLE[:16] == [0] * 16


def test_normalization_range():
    for square in (1, 3, 4, 2 ** 34, 2 ** 35 + 1, 2 ** 36 - 1, 2 ** 65 + 12345):
        exponent, mantissa = engine.normalize(square)
        assert 4 ** exponent <= square < 4 ** (exponent + 1)
        assert 2 ** 34 <= mantissa < 2 ** 36


def test_second_differences_match_direct_squares():
    law = steered("x", 0.7, 3.1, 20, -35.0, 40.0).law
    direct = [((law.first_element + i) * law.pitch - law.xf) ** 2 + law.zf ** 2 for i in range(32)]
    assert engine.geometry(law) == direct


def test_rotation_onto_channels():
    law = steered("x", 0.6, 3.24, 45, 10.0, 30.0, gains=list(range(32)), slots=[i % 4 for i in range(32)]).law
    result = run_law(law, [0] * 128)
    assert result.accepted
    for i in range(32):
        e = 45 + i
        assert result.select[e % 32] == e // 32
        assert result.gains[e % 32] == i
        assert result.slots[e % 32] == i % 4
        assert result.words[e % 32] == result.focal[i] + 2048


def test_focus_and_virtual_source_reference():
    focus = run_law(steered("f", 0.6, 3.24, 0, 20.0, 30.0).law, [0] * 128)
    virtual = run_law(steered("v", 0.6, 3.24, 0, 20.0, 30.0, MODE_VIRTUAL_SOURCE).law, [0] * 128)
    assert min(focus.focal) == 0 and min(virtual.focal) == 0
    assert focus.focal.index(0) == focus.roots.index(max(focus.roots))
    assert virtual.focal.index(0) == virtual.roots.index(min(virtual.roots))


@pytest.mark.parametrize("changes, reason", [
    (dict(zf=0), engine.REJECT_GEOMETRY),
    (dict(zf=-(1 << 32)), engine.REJECT_GEOMETRY),
    (dict(first_element=97), engine.REJECT_GEOMETRY),
])
def test_geometry_rejects(changes, reason):
    law = steered("x", 0.6, 3.24, 10, 0.0, 30.0).law
    result = run_law(Law(**{**law.__dict__, **changes}), [0] * 128)
    assert result.reasons == reason
    assert result.words == [0] * 32 and result.select == [0] * 32


def test_focal_range_limit():
    law = largest_delay_law(0).law
    assert max(run_law(law, [0] * 128).focal) == engine.FOCAL_MAX
    closer = Law(**{**law.__dict__, "zf": law.zf - 1})
    assert run_law(closer, [0] * 128).reasons == engine.REJECT_FOCAL


def test_correction_range_limit():
    law = steered("x", 0.6, 3.24, 0, 0.0, 30.0).law
    calibration = [0] * 128
    calibration[31] = 2048
    calibration[0] = -2048
    result = run_law(law, calibration)
    assert result.accepted
    assert result.words[31] == result.focal[31] + 4096 and result.words[0] == result.focal[0]
    calibration[5] = -2049
    assert run_law(law, calibration).reasons == engine.REJECT_CORRECTION


def test_trim_adds_to_the_calibration_by_aperture_position():
    law = steered("x", 0.6, 3.24, 40, 0.0, 30.0).law
    calibration = [e - 64 for e in range(128)]
    trims = [3 * i - 40 for i in range(32)]
    plain = run_law(law, calibration)
    trimmed = run_law(law, calibration, trims=trims)
    assert trimmed.corrections == [calibration[40 + i] + trims[i] for i in range(32)]
    for i in range(32):
        assert trimmed.words[(40 + i) % 32] == plain.words[(40 + i) % 32] + trims[i]


def test_trim_range_is_checked_on_the_sum():
    law = steered("x", 0.6, 3.24, 0, 0.0, 30.0).law
    calibration = [0] * 128
    calibration[0], calibration[31] = -2048, 2048
    trims = [0] * 32
    trims[0], trims[31] = 4096, -4096
    result = run_law(law, calibration, trims=trims)
    assert result.accepted and result.corrections[0] == 2048 and result.corrections[31] == -2048
    trims[31] = -4097
    assert run_law(law, calibration, trims=trims).reasons == engine.REJECT_CORRECTION
    with pytest.raises(ValueError):
        run_law(law, calibration, trims=[0] * 31)


def near_field_law():
    return make_law("DR-3", 0.6, 3.24, 0, 8 * 0.6, 0.6, MODE_FOCUS)


def test_seed_check_refuses_near_field_candidate():
    generated = near_field_law()
    result = run_law(generated.law, [0] * 128)
    assert result.accepted
    assert "refused" in result.seed_sources
    exact = engine.exact_delays_physical(0.6, 3.24, 0, 8 * 0.6, 0.6, MODE_FOCUS)
    assert np.abs(np.array(result.focal) - exact).max() < 0.6


def test_without_seed_check_near_field_law_is_rejected_not_fired():
    result = run_law(near_field_law().law, [0] * 128, EngineOptions(skip_seed_check=True))
    assert result.reasons & engine.REJECT_RESIDUAL


def test_residual_limit_boundary():
    law = steered("x", 0.6, 3.24, 0, 25.0, 40.0).law
    worst = max(run_law(law, [0] * 128).residuals)
    assert run_law(law, [0] * 128, EngineOptions(residual_limit=worst)).accepted
    assert run_law(law, [0] * 128, EngineOptions(residual_limit=worst - 1)).reasons == engine.REJECT_RESIDUAL


def test_several_reasons_together():
    generated = make_law("x", 1.5, 1.48, 0, 31 * 1.5, 3.0, MODE_FOCUS)
    calibration = [0] * 128
    calibration[3] = 3000
    result = run_law(generated.law, calibration)
    assert result.reasons == engine.REJECT_FOCAL | engine.REJECT_CORRECTION


def test_largest_word_and_negative_correction_on_farthest_element():
    law = largest_delay_law(96).law
    calibration = [0] * 128
    calibration[96] = -3
    calibration[127] = 2048
    result = run_law(law, calibration)
    assert result.accepted
    assert result.words[96 % 32] == 2045 and result.words[127 % 32] == 86015
    assert result.select[0] == 3 and result.select[31] == 3
