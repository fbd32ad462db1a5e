# ============================================================================
# test_engine_cases.py    Committed engine vectors match their generator
# ============================================================================

from model import gen_engine_cases


def test_committed_vectors_are_current():
    lines = gen_engine_cases.OUTPUT.read_text().splitlines()
    assert len(lines) == len(gen_engine_cases.CASES) * gen_engine_cases.WORDS_PER_CASE
    assert all(len(line) == 8 for line in lines)
    assert [int(line, 16) for line in lines] == gen_engine_cases.generate()
