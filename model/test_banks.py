from tx_ifft import BankConflict, bank_check, bank_of, old_bank_of
from tx_ifft.banks import check_mapping, transpose_beats, walk_schedule


def expect_conflict(**options):
    try:
        bank_check(**options)
    except BankConflict as conflict:
        return str(conflict)
    raise AssertionError("bank_check passed %s" % options)


def test_schedule_has_no_conflict_at_either_size():
    summary = bank_check()
    assert [run["lanes"] for run in summary["runs"]] == [4, 3]
    for run in summary["runs"]:
        assert run["streams"] == 7
        assert {numerology for numerology, _ in run["periods"]} == {0, 1}
        assert run["accesses"]["twiddle"] > 0
        assert run["accesses"]["symbol"] > 0


def test_pairs_fall_in_different_banks():
    for m in range(256):
        assert bank_of(m) != bank_of(m + 256)
        assert bank_of(2 * m) != bank_of(2 * m + 1)
    for half in (0, 256):
        for m in range(128):
            assert bank_of(half + m) != bank_of(half + m + 128)


def test_old_rule_is_caught():
    message = expect_conflict(rule=old_bank_of)
    assert "NR1 pass 0" in message and "bank" in message


def test_full_rate_1024_point_passes_are_caught():
    message = expect_conflict(half_rate=False)
    assert "twiddle" in message


def test_rule_with_shared_rows_is_caught():
    try:
        check_mapping(lambda word: (word >> 1) & 1)
    except BankConflict:
        return
    raise AssertionError("a rule that maps two words to one place passed")


def test_transpose_groups_give_four_quarters():
    assert transpose_beats([g * 64 + 5 + p * 256 for g in range(4) for p in (0, 1)], 2048, 0) \
        == [40, 104, 168, 232]
    try:
        transpose_beats(list(range(8)), 2048, 0)
    except BankConflict:
        return
    raise AssertionError("a wrong unload group passed")


def test_stream_periods():
    walk, cycles, periods = walk_schedule(bank_of, 4, (0, 0, 1, 1))
    assert not walk.conflicts
    fifteen = [period for numerology, period in periods if numerology == 0]
    thirty = [period for numerology, period in periods if numerology == 1]
    assert all(6500 < period < 6800 for period in fifteen)
    assert all(6900 < period < 7300 for period in thirty)
