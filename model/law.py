from dataclasses import dataclass, field

LAW_WORDS = 64
APERTURE = 32
NUM_ELEMENTS = 128
MAX_FIRST_ELEMENT = NUM_ELEMENTS - APERTURE

MODE_FOCUS = 0
MODE_VIRTUAL_SOURCE = 1


@dataclass
class Law:
    mode: int = MODE_FOCUS
    first_element: int = 0
    pitch: int = 0                 # 2^-14 step
    xf: int = 0                    # 2^-14 step, from element 0
    zf: int = 0                    # 2^-14 step
    slots: list = field(default_factory=lambda: [0] * APERTURE)
    templates: list = field(default_factory=lambda: [0, 1, 2, 3])
    gains: list = field(default_factory=lambda: [128] * APERTURE)


def _unsigned(value, bits):
    return value & ((1 << bits) - 1)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _split(value, words):
    return [(value >> (16 * k)) & 0xFFFF for k in range(words)]


def _join(words):
    return sum(word << (16 * k) for k, word in enumerate(words))


def pack(law):
    if law.mode not in (0, 1):
        raise ValueError("mode must be 0 or 1")
    if not 0 <= law.first_element <= 255:
        raise ValueError("first element does not fit 8 bits")
    if not 0 <= law.pitch < 1 << 32:
        raise ValueError("pitch does not fit 32 bits unsigned")
    for name in ("xf", "zf"):
        if not -(1 << 47) <= getattr(law, name) < 1 << 47:
            raise ValueError(f"{name} does not fit 48 bits signed")

    words = [0] * LAW_WORDS
    words[0] = law.mode | (law.first_element << 8)
    words[1:3] = _split(law.pitch, 2)
    words[3:6] = _split(_unsigned(law.xf, 48), 3)
    words[6:9] = _split(_unsigned(law.zf, 48), 3)

    for i, slot in enumerate(law.slots):
        words[9 + i // 8] |= (slot & 3) << (2 * (i % 8))
    words[13] = (law.templates[0] & 0xFF) | ((law.templates[1] & 0xFF) << 8)
    words[14] = (law.templates[2] & 0xFF) | ((law.templates[3] & 0xFF) << 8)

    for i, gain in enumerate(law.gains):
        words[16 + i // 2] |= (gain & 0xFF) << (8 * (i % 2))
    return words


def unpack(words):
    if len(words) != LAW_WORDS:
        raise ValueError("a law record is 64 words")
    law = Law()
    law.mode = words[0] & 1
    law.first_element = words[0] >> 8
    law.pitch = _join(words[1:3])
    law.xf = _signed(_join(words[3:6]), 48)
    law.zf = _signed(_join(words[6:9]), 48)
    law.slots = [(words[9 + i // 8] >> (2 * (i % 8))) & 3 for i in range(APERTURE)]
    law.templates = [words[13] & 0xFF, words[13] >> 8, words[14] & 0xFF, words[14] >> 8]
    law.gains = [(words[16 + i // 2] >> (8 * (i % 2))) & 0xFF for i in range(APERTURE)]
    return law
