"""Several frames in a row: maps built by the DBA and FS frames sent with them."""

from dataclasses import dataclass, field

from builder import build_map, empty_map
from dba import Config, Tables, run_passes
from framer import SduQueue, build_frame


@dataclass
class Block:
    tables: Tables = field(default_factory=Tables)
    config: Config = field(default_factory=Config)
    fixed_half: int = 0
    rotation: int = 0
    queue: SduQueue = field(default_factory=SduQueue)

    def build(self, map_number, build_phase=0, reports=()):
        """Reports arrive outside the DBA window, then the passes and the builder make the map."""
        for index, bufocc in reports:
            self.tables.report(index, bufocc)
        if not self.config.dba_enable:
            return empty_map(self.tables, self.config, map_number, self.rotation)
        run_passes(self.tables, self.config, map_number, build_phase, self.fixed_half)
        built = build_map(self.tables, self.config, map_number, build_phase, self.fixed_half, self.rotation)
        self.rotation = built.next_rotation
        return built

    def send(self, built_map, ploams=()):
        words = [entry.word for entry in built_map.entries]
        return build_frame(words, list(ploams), self.queue)
