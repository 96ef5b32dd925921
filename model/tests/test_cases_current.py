import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import gen_cases  # noqa: E402

REVIEW_STEMS = [
    "r1_hits_with_misses", "r2_same_id_miss_then_hit", "r3_single_id_hit_stream", "r4_walk_with_traffic",
    "r4_three_commands", "r5_reassign_then_activate", "r6_w_lags_aw", "r8_misses_one_bank", "r9_concurrent_walks",
    "r10_tag_errors", "r10_data_errors", "r11_reset_mid_traffic", "r12_command_then_write", "r15_latency",
    "review2_1_install_gap", "review2_2_rbuffer_order", "review2_3_walk_entries", "review2_4_side_starvation",
    "review2_5_activate_more", "review2_6_walk_w_buffer",
]


def test_committed_cases_match_the_generator():
    for builder in gen_cases.CASE_BUILDERS:
        case = builder()
        path = os.path.join(gen_cases.CASES, f"{case.name}.txt")
        with open(path) as committed:
            assert committed.read() == "\n".join(case.lines) + "\n", f"{path} is stale, run model/gen_cases.py"


def test_every_review_finding_has_its_case():
    names = {builder().name for builder in gen_cases.CASE_BUILDERS}
    assert set(REVIEW_STEMS) <= names


def test_generator_refuses_a_timing_dependent_command():
    case = gen_cases.Case("probe", "probe")
    case.config(1, gen_cases.ACTIVATE, p=1, mask=0x000F)
    try:
        case.config(2, gen_cases.DEACTIVATE, p=1)
    except ValueError:
        return
    raise AssertionError("a command whose answer depends on a handoff was accepted")
