"""DBA tables and the four grant passes that build the credit words of one map."""

from dataclasses import dataclass, field

ALLOC_IDS = 512
FIXED_ENTRIES = 256
FRAME_WORDS = 38880
ESTIMATE_MAX = (1 << 14) - 1
GRANT_MAX = (1 << 16) - 1

CLASS_FIXED = 0
CLASS_ASSURED = 1
CLASS_NON_ASSURED = 2
CLASS_BEST_EFFORT = 3


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def place(word, high, low, value):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


# Descriptor word

def descriptor(alloc_id, onu_id, service_class, assured=0, maximum=0, share=0, poll=0, enable=1):
    word = 0
    word = place(word, 63, 63, enable)
    word = place(word, 62, 49, alloc_id)
    word = place(word, 48, 39, onu_id)
    word = place(word, 38, 37, service_class)
    word = place(word, 36, 24, assured)
    word = place(word, 23, 11, maximum)
    word = place(word, 10, 8, share)
    word = place(word, 7, 5, poll)
    return word


@dataclass
class Descriptor:
    enable: int
    alloc_id: int
    onu_id: int
    service_class: int
    assured: int
    maximum: int
    share: int
    poll: int

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 63, 63), bits(word, 62, 49), bits(word, 48, 39), bits(word, 38, 37),
                   bits(word, 36, 24), bits(word, 23, 11), bits(word, 10, 8), bits(word, 7, 5))


# Credit word

def credit(report=0, grant=0, estimate=0, tag=0):
    word = 0
    word = place(word, 63, 40, report)
    word = place(word, 39, 24, grant)
    word = place(word, 23, 10, estimate)
    word = place(word, 9, 0, tag)
    return word


def credit_report(word):
    return bits(word, 63, 40)


def credit_grant(word):
    return bits(word, 39, 24)


def credit_estimate(word):
    return bits(word, 23, 10)


def credit_tag(word):
    return bits(word, 9, 0)


def owner_tag(parity, entry):
    return (1 << 9) | ((parity & 1) << 8) | (entry & 0xFF)


# Fixed entry

def fixed_entry(start, size, owner, group_first, group_length=1, phase_mask=0xFF, valid=1):
    word = 0
    word = place(word, 63, 63, valid)
    word = place(word, 62, 55, phase_mask)
    word = place(word, 54, 39, start)
    word = place(word, 38, 23, size)
    word = place(word, 22, 14, owner)
    word = place(word, 13, 5, group_first)
    word = place(word, 4, 0, group_length - 1)
    return word


@dataclass
class Window:
    entry: int
    start: int
    size: int
    owner: int
    group_first: int
    group_length: int


def active_windows(tables, fixed_half, build_phase):
    windows = []
    for entry in range(FIXED_ENTRIES):
        word = tables.fixed[fixed_half * FIXED_ENTRIES + entry]
        if not bits(word, 63, 63):
            continue
        if not bits(word, 62, 55) >> build_phase & 1:
            continue
        windows.append(Window(entry, bits(word, 54, 39), bits(word, 38, 23), bits(word, 22, 14),
                              bits(word, 13, 5), bits(word, 4, 0) + 1))
    return windows


@dataclass
class Config:
    frame_words: int = FRAME_WORDS
    guard_words: int = 0
    min_burst: int = 16
    fixed_cycle: int = 1
    dba_enable: int = 1
    alloc_ids: int = ALLOC_IDS


@dataclass
class Tables:
    desc: list = field(default_factory=lambda: [0] * ALLOC_IDS)
    cred: list = field(default_factory=lambda: [0] * ALLOC_IDS)
    fixed: list = field(default_factory=lambda: [0] * (2 * FIXED_ENTRIES))
    hist: list = field(default_factory=lambda: [0] * ALLOC_IDS)

    def report(self, index, bufocc):
        self.cred[index] = place(self.cred[index], 63, 40, bufocc)

    def history(self, index):
        word = self.hist[index]
        return bits(word, 31, 16) + bits(word, 15, 0)

    def write_history(self, index, parity, grant):
        if parity:
            self.hist[index] = place(self.hist[index], 31, 16, grant)
        else:
            self.hist[index] = place(self.hist[index], 15, 0, grant)


@dataclass
class PassResult:
    fixed_count: int
    fixed_words: int
    words_left: int
    entries_left: int


def run_passes(tables, config, map_number, build_phase, fixed_half):
    """Passes 1 to 4 of the frame before map_number. Leaves the final grants in the credit words."""
    parity = map_number & 1
    windows = active_windows(tables, fixed_half, build_phase)
    descriptors = [Descriptor.from_word(tables.desc[i]) for i in range(config.alloc_ids)]
    cred = tables.cred

    # Pass 1, fixed windows and owner tags
    fixed_count = len(windows)
    fixed_words = 0
    for window in windows:
        fixed_words += window.size + config.guard_words
        index = window.group_first
        cred[index] = place(cred[index], 9, 0, owner_tag(parity, window.entry))
    words_left = max(0, config.frame_words - fixed_words)
    entries_left = FIXED_ENTRIES - fixed_count

    # Pass 2, estimate and assured grants
    for i in range(config.alloc_ids):
        word = cred[i]
        tag = credit_tag(word)
        if tag >> 9 and (tag >> 8 & 1) != parity:
            word = place(word, 9, 0, 0)
        estimate = min(ESTIMATE_MAX, max(0, credit_report(word) - tables.history(i)))
        word = place(word, 23, 10, estimate)
        d = descriptors[i]
        grant = 0
        if d.enable and d.service_class in (CLASS_ASSURED, CLASS_NON_ASSURED):
            if entries_left > 0:
                grant = min(estimate, d.assured, words_left)
            words_left -= grant
            if grant:
                entries_left -= 1
        cred[i] = place(word, 39, 24, grant)

    # Pass 3, non-assured share
    pass_start_words = words_left
    for i in range(config.alloc_ids):
        d = descriptors[i]
        if not (d.enable and d.service_class == CLASS_NON_ASSURED):
            continue
        words_left, entries_left = grow_grant(cred, i, d, words_left, entries_left,
                                              pass_start_words >> d.share)

    # Pass 4, best effort and polling
    pass_start_words = words_left
    for i in range(config.alloc_ids):
        d = descriptors[i]
        if not (d.enable):
            continue
        if d.service_class == CLASS_BEST_EFFORT:
            words_left, entries_left = grow_grant(cred, i, d, words_left, entries_left,
                                                  pass_start_words >> d.share)
        if d.service_class == CLASS_FIXED or credit_grant(cred[i]):
            continue
        if (map_number + i) % (1 << d.poll) == 0 and entries_left > 0 and words_left > 0:
            cred[i] = place(cred[i], 39, 24, 1)
            words_left -= 1
            entries_left -= 1

    return PassResult(fixed_count, fixed_words, words_left, entries_left)


def grow_grant(cred, i, d, words_left, entries_left, cap):
    word = cred[i]
    granted = credit_grant(word)
    if granted == 0 and entries_left == 0:
        return words_left, entries_left
    extra = min(credit_estimate(word) - granted, max(0, d.maximum - granted), words_left, cap)
    extra = max(0, extra)
    if extra == 0:
        return words_left, entries_left
    if granted == 0:
        entries_left -= 1
    cred[i] = place(word, 39, 24, min(GRANT_MAX, granted + extra))
    return words_left - extra, entries_left
