#!/usr/bin/env python3
# Leda-SLC reference model

import pathlib
import sys

SETS = 256
WAYS = 8
LINE_DWORDS = 16
BEAT_DWORDS = 8
CORES = 4
MASK32 = 0xFFFFFFFF

IO_READ, IO_WRITE, IO_CONFIG = 0, 1, 2
SIZE_BYTE, SIZE_HALF, SIZE_BEAT, SIZE_LINE = 0, 1, 2, 3


def line_of(addr):
    return addr >> 6


def set_of(line):
    return (line >> 2) & 0xFF


def init_line(line):
    # Untouched memory holds a pattern of its address
    return [((0x2A << 26) | ((line & 0x3FFFFF) << 4) | d) & MASK32 for d in range(LINE_DWORDS)]


def counting_line(value):
    return [(value + d) & MASK32 for d in range(LINE_DWORDS)]


def dword_mask_to_bytes(mask):
    result = 0
    for d in range(LINE_DWORDS):
        if mask >> d & 1:
            result |= 0xF << (4 * d)
    return result


def merge(base, value, mask):
    return [value[d] if mask >> d & 1 else base[d] for d in range(LINE_DWORDS)]


def merge_bytes(base, value_bytes, byte_mask):
    raw = bytearray(b"".join(d.to_bytes(4, "little") for d in base))
    for b in range(64):
        if byte_mask >> b & 1:
            raw[b] = value_bytes[b]
    return [int.from_bytes(raw[4 * d:4 * d + 4], "little") for d in range(LINE_DWORDS)]


class Way:
    def __init__(self):
        self.valid = False
        self.line = 0
        self.presence = 0
        self.dirty = 0
        self.data = [0] * LINE_DWORDS


class CaseError(Exception):
    pass


class Slice:
    """Cache state, memory and the CPU cluster as seen at the slice ports."""

    def __init__(self):
        self.memory = {}
        self.snoops = []
        self.memory_reads = []
        self.memory_writes = []
        self.responses = {}
        self.reset()

    def reset(self):
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.way_mask = 0xFF
        self.allocate_enable = True
        self.held = {}
        self.snooped = set()

    # Memory
    def memory_line(self, line):
        return list(self.memory.get(line, init_line(line)))

    def write_memory(self, line, byte_mask, value_bytes):
        self.memory[line] = merge_bytes(self.memory_line(line), value_bytes, byte_mask)
        self.memory_writes.append((line, byte_mask))

    def write_memory_dwords(self, line, mask, data):
        raw = b"".join(d.to_bytes(4, "little") for d in data)
        self.write_memory(line, dword_mask_to_bytes(mask), raw)

    def read_memory(self, line):
        self.memory_reads.append(line)
        return self.memory_line(line)

    # Pseudo-LRU tree: bit set means the upper half goes next
    def plru_touch(self, set_index, way):
        tree = self.plru[set_index]
        upper, middle, low = way >> 2 & 1, way >> 1 & 1, way & 1

        def put(bit, value):
            nonlocal tree
            tree = (tree & ~(1 << bit)) | (value << bit)

        put(0, 1 - upper)
        put(1 + upper, 1 - middle)
        put(3 + (upper << 1 | middle), 1 - low)
        self.plru[set_index] = tree

    def plru_victim(self, set_index, allowed):
        tree = self.plru[set_index]
        upper = tree & 1
        if not upper and allowed & 0x0F == 0:
            upper = 1
        if upper and allowed & 0xF0 == 0:
            upper = 0
        half = allowed >> 4 if upper else allowed & 0x0F
        middle = tree >> (2 if upper else 1) & 1
        if not middle and half & 0x3 == 0:
            middle = 1
        if middle and half & 0xC == 0:
            middle = 0
        pair = half >> 2 if middle else half & 0x3
        low = tree >> (3 + (upper << 1 | middle)) & 1
        if not low and not pair & 1:
            low = 1
        if low and not pair & 2:
            low = 0
        return upper << 2 | middle << 1 | low

    def find(self, line):
        for way, entry in enumerate(self.ways[set_of(line)]):
            if entry.valid and entry.line == line:
                return way
        return None

    # Cluster answers a snoop with the dwords its cores hold modified
    def snoop(self, line, cores):
        strobes = 0
        data = [0] * LINE_DWORDS
        for core in range(CORES):
            if not cores >> core & 1:
                continue
            copy = self.held.pop((core, line), None)
            if copy is not None:
                values, modified = copy
                data = merge(data, values, modified)
                strobes |= modified
                self.snooped.add((core, line))
        self.snoops.append((line, cores, strobes))
        return strobes, data

    def snoop_hit(self, entry):
        if entry.presence:
            strobes, data = self.snoop(entry.line, entry.presence)
            entry.data = merge(entry.data, data, strobes)
            entry.dirty |= strobes
            entry.presence = 0

    def evict(self, entry):
        if not entry.valid:
            return
        strobes = entry.dirty
        data = entry.data
        if entry.presence:
            snoop_strobes, snoop_data = self.snoop(entry.line, entry.presence)
            data = merge(data, snoop_data, snoop_strobes)
            strobes |= snoop_strobes
        if strobes:
            self.write_memory_dwords(entry.line, strobes, data)
        entry.valid = False
        entry.presence = 0
        entry.dirty = 0

    def allocate(self, line, allowed):
        set_index = set_of(line)
        ways = self.ways[set_index]
        free = [w for w in range(WAYS) if allowed >> w & 1 and not ways[w].valid]
        way = free[0] if free else self.plru_victim(set_index, allowed)
        self.evict(ways[way])
        entry = ways[way]
        entry.valid = True
        entry.line = line
        entry.presence = 0
        entry.dirty = 0
        self.plru_touch(set_index, way)
        return entry

    def respond(self, port, ident, data):
        self.responses[(port, ident)] = data

    # I/O port requests
    def io_read(self, ident, addr, size):
        line = line_of(addr)
        way = self.find(line)
        if way is not None:
            entry = self.ways[set_of(line)][way]
            self.snoop_hit(entry)
            self.plru_touch(set_of(line), way)
            data = list(entry.data)
        elif self.allocate_enable and self.way_mask:
            entry = self.allocate(line, self.way_mask)
            entry.data = self.read_memory(line)
            data = list(entry.data)
        else:
            data = self.read_memory(line)
        if size != SIZE_LINE:
            beat = addr >> 5 & 1
            data = [data[d] if d // BEAT_DWORDS == beat else None for d in range(LINE_DWORDS)]
        self.respond("io", ident, data)

    def io_write(self, ident, addr, size, mask, data):
        line = line_of(addr)
        if size == SIZE_BEAT:
            mask = (mask & 0xFF) << (8 if addr >> 5 & 1 else 0)
        way = self.find(line)
        if way is not None:
            entry = self.ways[set_of(line)][way]
            self.snoop_hit(entry)
            entry.data = merge(entry.data, data, mask)
            entry.dirty |= mask
            self.plru_touch(set_of(line), way)
        elif self.allocate_enable and self.way_mask:
            entry = self.allocate(line, self.way_mask)
            base = self.read_memory(line) if mask != 0xFFFF else [0] * LINE_DWORDS
            entry.data = merge(base, data, mask)
            entry.dirty = mask
        else:
            self.write_memory_dwords(line, mask, data)
        self.respond("io", ident, None)

    def io_subword(self, ident, addr, size, value):
        line = line_of(addr)
        way = self.find(line)
        if way is not None:
            self.plru_touch(set_of(line), way)
            self.evict(self.ways[set_of(line)][way])
        raw = bytearray(64)
        if size == SIZE_BYTE:
            byte_mask = 1 << (addr & 0x3F)
            raw[addr & 0x3F] = value & 0xFF
        else:
            offset = addr & 0x3E
            byte_mask = 0x3 << offset
            raw[offset] = value & 0xFF
            raw[offset + 1] = value >> 8 & 0xFF
        self.write_memory(line, byte_mask, bytes(raw))
        self.respond("io", ident, None)

    def io_config(self, ident, way_mask, allocate_enable):
        self.way_mask = way_mask & 0xFF
        self.allocate_enable = bool(allocate_enable)
        self.respond("io", ident, None)

    # CPU port requests
    def cpu_read(self, ident, core, addr):
        line = line_of(addr)
        way = self.find(line)
        if way is not None:
            entry = self.ways[set_of(line)][way]
            self.plru_touch(set_of(line), way)
        else:
            entry = self.allocate(line, 0xFF)
            entry.data = self.read_memory(line)
        entry.presence |= 1 << core
        self.held[(core, line)] = (list(entry.data), 0)
        self.snooped.discard((core, line))
        self.respond("cpu", ident, list(entry.data))

    def cpu_writeback(self, ident, core, addr, keep):
        line = line_of(addr)
        copy = self.held.get((core, line))
        if copy is None:
            # A write-back racing a snoop carries what the snoop already returned
            if (core, line) not in self.snooped:
                raise CaseError(f"core {core} writes back line {line:x} that it does not hold")
            values, modified = [0] * LINE_DWORDS, 0
        else:
            values, modified = copy
            if keep:
                self.held[(core, line)] = (values, 0)
            else:
                del self.held[(core, line)]
        way = self.find(line)
        if way is not None:
            entry = self.ways[set_of(line)][way]
            self.plru_touch(set_of(line), way)
            if entry.presence >> core & 1:
                entry.data = merge(entry.data, values, modified)
                entry.dirty |= modified
                if not keep:
                    entry.presence &= ~(1 << core)
        self.respond("cpu", ident, None)

    def cpu_evict(self, ident, core, addr):
        line = line_of(addr)
        self.held.pop((core, line), None)
        way = self.find(line)
        if way is not None:
            entry = self.ways[set_of(line)][way]
            self.plru_touch(set_of(line), way)
            entry.presence &= ~(1 << core)
        self.respond("cpu", ident, None)

    def core_modify(self, core, addr, mask, value):
        line = line_of(addr)
        copy = self.held.get((core, line))
        if copy is None:
            raise CaseError(f"core {core} modifies line {line:x} that it does not hold")
        values, modified = copy
        self.held[(core, line)] = (merge(values, counting_line(value), mask), modified | mask)


def run_case(path):
    model = Slice()
    failures = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#") or fields[0] == "latency":
            continue
        try:
            if fields[0] == "expect":
                failure = check(model, fields[1:])
                if failure:
                    failures.append(f"line {number}: {failure}")
                continue
            apply(model, fields[1:])
        except (CaseError, IndexError, ValueError) as error:
            raise CaseError(f"{path.name} line {number}: {error}") from None
    summary = f"{len(model.snoops)} snoops, {len(model.memory_reads)} memory reads, {len(model.memory_writes)} memory writes"
    return failures, summary


def apply(model, fields):
    kind = fields[0]
    if kind == "io":
        action, ident, addr = fields[1], int(fields[2]), int(fields[3], 16)
        if action == "read":
            model.io_read(ident, addr, int(fields[4]))
        elif action == "write":
            model.io_write(ident, addr, int(fields[4]), int(fields[5], 16), counting_line(int(fields[6], 16)))
        elif action == "subword":
            model.io_subword(ident, addr, int(fields[4]), int(fields[5], 16))
        elif action == "config":
            model.io_config(ident, addr, int(fields[4]))
        elif action == "reserved":
            model.respond("io", ident, None)
        else:
            raise CaseError(f"unknown I/O action {action}")
    elif kind == "cpu":
        action, ident, core = fields[1], int(fields[2]), int(fields[3])
        addr = int(fields[4], 16)
        if action == "read":
            model.cpu_read(ident, core, addr)
        elif action == "writeback":
            model.cpu_writeback(ident, core, addr, int(fields[5]))
        elif action == "evict":
            model.cpu_evict(ident, core, addr)
        elif action == "reserved":
            model.respond("cpu", ident, None)
        else:
            raise CaseError(f"unknown CPU action {action}")
    elif kind == "core":
        model.core_modify(int(fields[1]), int(fields[3], 16), int(fields[4], 16), int(fields[5], 16))
    elif kind == "reset":
        model.reset()
    elif kind in ("ready", "drain", "latency"):
        pass
    elif kind == "check":
        # Writes in flight depend on timing, which the model does not keep
        pass
    else:
        raise CaseError(f"unknown command {kind}")


def check(model, fields):
    what = fields[0]
    if what == "memory":
        line, dword, value = line_of(int(fields[1], 16)), int(fields[2]), int(fields[3], 16)
        seen = model.memory_line(line)[dword]
        if seen != value:
            return f"memory line {line:x} dword {dword} is {seen:08x}, expected {value:08x}"
    elif what == "core":
        core, line = int(fields[1]), line_of(int(fields[2], 16))
        dword, value = int(fields[3]), int(fields[4], 16)
        copy = model.held.get((core, line))
        if copy is None:
            return f"core {core} does not hold line {line:x}"
        if copy[0][dword] != value:
            return f"core {core} line {line:x} dword {dword} is {copy[0][dword]:08x}, expected {value:08x}"
    elif what == "absent":
        core, line = int(fields[1]), line_of(int(fields[2], 16))
        if (core, line) in model.held:
            return f"core {core} still holds line {line:x}"
    elif what in ("io_rsp", "cpu_rsp"):
        port = what[:-4]
        ident, dword, value = int(fields[1]), int(fields[2]), int(fields[3], 16)
        data = model.responses.get((port, ident))
        if data is None or data[dword] is None:
            return f"{what} id {ident} returns no dword {dword}"
        if data[dword] != value:
            return f"{what} id {ident} dword {dword} is {data[dword]:08x}, expected {value:08x}"
    elif what == "overtaken_reads":
        # Timing of memory answers is the bench's, the model has none
        pass
    elif what in ("snoops", "memory_reads", "memory_writes"):
        count = {"snoops": model.snoops, "memory_reads": model.memory_reads,
                 "memory_writes": model.memory_writes}[what]
        if len(count) != int(fields[1]):
            return f"{len(count)} {what}, expected {fields[1]}"
    else:
        return f"unknown expectation {what}"
    return None


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    paths = [pathlib.Path(p) for p in sys.argv[1:]] or sorted((root / "tests" / "cases").glob("*.txt"))
    if not paths:
        print("no case files found")
        return 1
    status = 0
    for path in paths:
        try:
            failures, summary = run_case(path)
        except CaseError as error:
            print(f"case {path.name}: ERROR {error}")
            status = 1
            continue
        if failures:
            status = 1
            for failure in failures:
                print(f"case {path.name}: MISMATCH {failure}")
        else:
            print(f"case {path.name}: pass ({summary})")
    return status


if __name__ == "__main__":
    sys.exit(main())
