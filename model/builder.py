"""Map builder: fixed windows, ONU groups, rotation, trimming and owner groups."""

from dataclasses import dataclass, field

import hec
from dba import Descriptor, active_windows, credit_grant, credit_tag, owner_tag

GROUP_MEMBERS_MAX = 16
MAP_ENTRIES_MAX = 256


@dataclass
class MapEntry:
    index: int
    word: int

    @property
    def start(self):
        return (self.word >> 32) & 0xFFFF

    @property
    def grant(self):
        return (self.word >> 16) & 0xFFFF


@dataclass
class BuiltMap:
    number: int
    entries: list = field(default_factory=list)
    placed: dict = field(default_factory=dict)
    next_rotation: int = 0


def walk_groups(descriptors, alloc_ids, rotation):
    """Groups in walk order, starting at index rotation and wrapping once."""
    order = list(range(rotation, alloc_ids)) + list(range(0, rotation))
    groups = []
    current = []
    for i in order:
        if current and (i == 0 or len(current) == GROUP_MEMBERS_MAX
                        or descriptors[i].onu_id != descriptors[current[-1]].onu_id):
            groups.append(current)
            current = []
        current.append(i)
    if current:
        groups.append(current)
    return groups


class Builder:
    def __init__(self, tables, config, map_number, build_phase, fixed_half):
        self.tables = tables
        self.config = config
        self.parity = map_number & 1
        self.descriptors = [Descriptor.from_word(word) for word in tables.desc[:config.alloc_ids]]
        self.windows = active_windows(tables, fixed_half, build_phase)
        self.next_window = 0
        self.acc = 0
        self.result = BuiltMap(map_number)

    def grant(self, index):
        return credit_grant(self.tables.cred[index])

    def gap_end(self):
        if self.next_window < len(self.windows):
            return self.windows[self.next_window].start
        return self.config.frame_words

    def emit(self, index, alloc_id, start, grant, dynamic):
        word = hec.allocation(alloc_id, start, grant, dbru=1 if dynamic else 0)
        self.result.entries.append(MapEntry(index, word))
        if dynamic:
            self.result.placed[index] = grant

    def place_window(self):
        window = self.windows[self.next_window]
        self.next_window += 1
        owner = self.descriptors[window.owner]
        self.emit(window.owner, owner.alloc_id, window.start, window.size, dynamic=False)
        self.acc = window.start + window.size + self.config.guard_words
        tag = credit_tag(self.tables.cred[window.group_first])
        if tag == owner_tag(self.parity, window.entry):
            members = [window.group_first + k for k in range(window.group_length)]
            members = [i for i in members if i < self.config.alloc_ids]
            self.place_group(members, owner_group=True)

    def place_group(self, members, owner_group=False):
        grants = [(i, self.grant(i)) for i in members if self.grant(i) > 0]
        if not grants:
            return
        guard = self.config.guard_words
        total = sum(grant for _, grant in grants) + guard
        while True:
            gap = max(0, self.gap_end() - self.acc)
            if total <= gap:
                self.place_run(grants, gap)
                self.acc += total
                return
            if gap >= self.config.min_burst + guard:
                self.place_run(grants, gap - guard)
                self.acc += gap
                return
            if owner_group or self.next_window >= len(self.windows):
                return
            self.place_window()

    def place_run(self, grants, room):
        start = self.acc
        for index, grant in grants:
            taken = min(grant, room)
            if taken == 0:
                break
            self.emit(index, self.descriptors[index].alloc_id, start, taken, dynamic=True)
            start += taken
            room -= taken

    def build(self, rotation):
        groups = walk_groups(self.descriptors, self.config.alloc_ids, rotation)
        for members in groups:
            tag = credit_tag(self.tables.cred[members[0]])
            if tag >> 9 and (tag >> 8 & 1) == self.parity:
                continue
            self.place_group(members)

        while self.next_window < len(self.windows):
            self.place_window()

        if len(self.result.entries) > MAP_ENTRIES_MAX:
            raise ValueError(f"map {self.result.number} has {len(self.result.entries)} entries")

        # History half of this map
        for i in range(self.config.alloc_ids):
            self.tables.write_history(i, self.parity, self.result.placed.get(i, 0))

        self.result.next_rotation = (rotation + len(groups[0])) % self.config.alloc_ids
        return self.result


def build_map(tables, config, map_number, build_phase, fixed_half, rotation):
    return Builder(tables, config, map_number, build_phase, fixed_half).build(rotation)


def empty_map(tables, config, map_number, rotation):
    """The map of a frame with dba_enable low. The history half is still cleared."""
    for i in range(config.alloc_ids):
        tables.write_history(i, map_number & 1, 0)
    return BuiltMap(map_number, next_rotation=rotation)
