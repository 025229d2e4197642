import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).parents[2]
SEED = int((ROOT / "flow" / "seed").read_text())
SEEDS = [SEED, SEED + 1, SEED + 2, SEED + 3]
CHECKS = ["synth", "golden", "seeds-report", "crossings", "io-figures", "io-figures-golden", "placement",
          "images", "flash-check", "hold-golden"]


# Fake results of make full: per seed the closing lines of timing.txt and hold.txt, and
# one result file per check
def fake(build, setup, hold, failed_checks=(), missing_checks=()):
    for seed in SEEDS:
        folder = build / "pnr" / f"seed-{seed}"
        folder.mkdir(parents=True)
        if setup.get(seed) is not None:
            (folder / "timing.txt").write_text(f"clk_dp ...\ntiming_report: {setup[seed]}\n")
        if hold.get(seed) is not None:
            (folder / "hold.txt").write_text(f"hold of routed.json\nhold: {hold[seed]}\n")
    (build / "full").mkdir()
    for check in CHECKS:
        if check in missing_checks:
            continue
        verdict = "FAILED" if check in failed_checks else "passed"
        (build / "full" / f"{check}.result").write_text(f"{check} {verdict}\n")


def verdict(build):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "full-verdict",
                             f"BUILD={build}"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def all_pass():
    return {seed: "PASS" for seed in SEEDS}


def test_bar_met_with_a_failing_seed(tmp_path):
    hold = all_pass()
    hold[SEED + 3] = "FAIL"
    fake(tmp_path, all_pass(), hold)
    code, output = verdict(tmp_path)
    assert code == 0, output
    assert f"seeds that failed: {tmp_path}/pnr/seed-{SEED + 3}" in output
    assert "full: PASS" in output


def test_committed_seed_alone_fails(tmp_path):
    setup = {seed: "FAIL" for seed in SEEDS}
    setup[SEED] = "PASS"
    fake(tmp_path, setup, all_pass())
    code, output = verdict(tmp_path)
    assert code != 0
    assert "no other seed meets setup and hold" in output


def test_setup_on_one_seed_and_hold_on_another_fails(tmp_path):
    setup, hold = all_pass(), all_pass()
    setup[SEED + 2] = setup[SEED + 3] = "FAIL"
    hold[SEED + 1] = "FAIL"
    fake(tmp_path, setup, hold)
    assert verdict(tmp_path)[0] != 0


def test_committed_seed_failing_hold_fails(tmp_path):
    hold = all_pass()
    hold[SEED] = "FAIL"
    fake(tmp_path, all_pass(), hold)
    code, output = verdict(tmp_path)
    assert code != 0
    assert "the committed seed misses setup or hold" in output


@pytest.mark.parametrize("case", ["failed check", "missing check", "missing hold report"])
def test_check_that_fails_or_cannot_run(tmp_path, case):
    hold = all_pass()
    if case == "missing hold report":
        hold[SEED] = None
    fake(tmp_path, all_pass(), hold, failed_checks=["io-figures"] if case == "failed check" else (),
         missing_checks=["crossings"] if case == "missing check" else ())
    code, output = verdict(tmp_path)
    assert code != 0
    assert "full: FAIL" in output
