from .engine import run_law
from .law import APERTURE

SETS = 2
ENTRIES = 1024
ENTRY_WORDS = APERTURE
SET_WORDS = ENTRIES * ENTRY_WORDS       # 32,768 words, 64 KiB

CONTROL_SET = 1                         # TRIM_CONTROL bit 0, requested set
CONTROL_ENABLE = 2                      # TRIM_CONTROL bit 1

TRIM_MIN = -(1 << 15)
TRIM_MAX = (1 << 15) - 1


def address(base, trim_set, entry, position=0):
    """SDRAM word address of one trim: TRIM_BASE + 32,768 * set + 32 * entry + position."""
    if base & 0x1F or not 0 <= base < 1 << 24:
        raise ValueError("TRIM_BASE is a 24-bit word address with bits 4:0 zero")
    if trim_set not in range(SETS) or entry not in range(ENTRIES) or position not in range(APERTURE):
        raise ValueError("trim set, entry or aperture position out of range")
    return base + SET_WORDS * trim_set + ENTRY_WORDS * entry + position


def image(base, sets):
    """(address, 16-bit word) pairs of the trim sets. sets maps a set number to its entries,
    each a list of 32 signed trims in aperture order."""
    words = []
    for trim_set, entries in sorted(sets.items()):
        for entry, trims in enumerate(entries):
            if len(trims) != APERTURE:
                raise ValueError(f"set {trim_set} entry {entry} has {len(trims)} trims, not 32")
            for position, trim in enumerate(trims):
                if not TRIM_MIN <= trim <= TRIM_MAX:
                    raise ValueError(f"trim {trim} does not fit 16 bits signed")
                words.append((address(base, trim_set, entry, position), trim & 0xFFFF))
    return words


def read_entry(memory, base, trim_set, entry):
    """The 32 trims of one entry from an SDRAM image (a mapping of word address to word)."""
    trims = []
    for position in range(APERTURE):
        word = memory[address(base, trim_set, entry, position)]
        trims.append(word - (1 << 16) if word & 0x8000 else word)
    return trims


def event_trims(sets, control, entry):
    """Trims that the event of one sequence entry plays, given the TRIM_CONTROL value that its
    pass took at entry 0. With the enable clear the pass plays zero trims."""
    if not control & CONTROL_ENABLE:
        return [0] * APERTURE
    return list(sets[control & CONTROL_SET][entry])


def pass_of(event, length):
    return event // length


def expected_events(laws, calibration, sets, controls, events, options=None):
    """Engine result of events 0 to events - 1 of a run from entry 0. laws holds one law per
    sequence entry, controls one TRIM_CONTROL value per pass."""
    length = len(laws)
    results = []
    for k in range(events):
        entry = k % length
        control = controls[pass_of(k, length)]
        results.append(run_law(laws[entry], calibration, options, event_trims(sets, control, entry)))
    return results
