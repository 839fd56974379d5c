"""The fold unit's adder schedule over every input sequence."""

from fold_schedule import FIXED_TILE, RELEASED, Windows, search, step


def test_fixed_tile_never_misses():
    states, miss = search(FIXED_TILE)
    assert miss is None
    assert states == 147


def test_released_schedule_misses():
    _, miss = search(RELEASED)
    assert miss is not None


def test_shorter_windows_miss():
    # Each holding register of the fixed tile is needed: without any one of them an add misses
    for windows in (Windows(first=0), Windows(second=1), Windows(final=0), Windows(line=2 * 4 + 1)):
        _, miss = search(windows)
        assert miss is not None


def test_four_term_keys_back_to_back():
    # Keys of four terms, one a cycle, as in a pass over four runs of the same keys
    state = (0, ())
    tokens = ["new", "same", "same", "same"] * 8 + ["end"] + ["bubble"] * 12
    for token in tokens:
        state, miss = step(FIXED_TILE, state, token)
        assert miss is None
    assert state == (0, ())
