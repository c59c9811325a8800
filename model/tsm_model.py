from collections import deque
from dataclasses import dataclass, field
import re

TRACKS = 16
SET_BYTES = 512
ROWS = 128
SET_WORDS = 2048
NOMINAL_INTERVAL = 3072
RESTORE_CYCLES = 4
RESET_EDGES = 5
RESET_HOLD = 5
ESTIMATE_CYCLES = 12
WINDOW_RESET = 32
ID_VALUE = 0x4B540001

# STIMULUS EVENT KINDS
BYTE = 0
DROPOUT = 1
RESYNC = 2
SYNC = 3
READY = 4
CORE_RESET = 5
AXI_RESET = 6

# M_READY MODES
READY_LOW = 0
READY_HIGH = 1
READY_FOLLOWS_VALID = 2

# AXI OPERATIONS
OP_WRITE = 0
OP_READ = 1
OP_READ_RECORD = 2
OP_CHECK_ORDER = 3
OP_WAIT_IRQ = 4

FLAG_TIMED = 1
FLAG_CORE_RESET = 2
FLAG_AXI_RESET = 4
FLAG_SLOW_RESPONSE = 8

# REGISTER OFFSETS
REG_ID = 0x00
REG_WINDOW = 0x04
REG_ROTATION = 0x08
REG_STATUS = 0x0C
REG_IRQ_STATUS = 0x10
REG_IRQ_ENABLE = 0x14
REG_LAGGED = 0x18
REG_LED_OUT = 0x1C
REG_DROPOUTS = 0x40

IRQ_DRAIN_DONE = 1
IRQ_TABLE_FULL = 2
IRQ_LAG_OUT = 4
IRQ_LEAD_OUT = 8
IRQ_BYTES_DROPPED = 16

# Cycles from an AXI operation's start to the moment the model lets a write act in the core.
WRITE_LANDING = 10
# Timing assumptions of the stream model, used only for estimates and margins.
READ_LATENCY = 6
READS_IN_FLIGHT = 8
CLEAR_DELAY = 4
# Cycles from the reference's saturation after which the model takes the bounds as exact.
STANDING_MARGIN = 12

MASK32 = 0xFFFFFFFF


class ScenarioError(Exception):
    """A case whose outcome would hang on cycle timing that the specification leaves open."""


def byte_value(track, count):
    """Value of the count-th byte driven on a track (the bench computes the same)."""
    x = (count * 0x9E3779B1 + track * 0x85EBCA6B + 0x165667B1) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return (x ^ (x >> 16)) & 0xFF


def frag_entries_from_rtl(path):
    """Default of FRAG_ENTRIES as declared on the top module."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"parameter\s+(?:int\s+)?FRAG_ENTRIES\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"no FRAG_ENTRIES default in {path}")
    return int(match.group(1))


@dataclass(order=True)
class Event:
    cycle: int
    kind: int
    track: int = 0
    data: int = 0


@dataclass
class AxiOp:
    cycle: int
    op: int
    address: int = 0
    data: int = 0
    strobe: int = 0xF
    mask: int = MASK32
    expect: int = 0
    alternative: int = None
    flags: int = 0
    timeout: int = 64
    label: str = ""


@dataclass
class Scenario:
    name: str
    end_cycle: int
    events: list
    axi_ops: list = field(default_factory=list)
    exact: bool = True
    workload: bool = False


@dataclass
class Entry:
    start: int
    end: int
    erased: bool = False


class TrackState:
    def __init__(self):
        self.position = 0
        self.in_dropout = False
        self.dropout_cycle = 0
        self.dropout_position = 0
        self.saved_state = 0
        self.estimate_cycle = None
        self.estimate_position = 0
        self.queue = []
        self.queue_breaks = set()
        self.dropped = []
        self.lagged = False
        self.led_out = False
        self.run_open = False
        self.run_bank = None
        self.run_entry = None
        self.packer = []
        self.resync_break = False      # a resync's break waits for the next byte
        self.waiting = None            # the word that waits for a frozen half
        self.waiting_dropped = False   # a word dropped behind it
        self.last_write_cycle = -1000
        self.last_write_keys = []
        self.last_write_new_bank = False
        self.uncertain_until = -1
        self.recent = deque(maxlen=8)

    def compare_position(self):
        if self.in_dropout or self.estimate_cycle is not None:
            return self.dropout_position
        return self.position


@dataclass
class Drain:
    epoch: int
    set_index: int
    half: int
    rotation: int
    start: int
    issued: int = 0
    clear: int = None
    first_accept: int = None
    last_accept: int = None


@dataclass
class ModelResult:
    words: list
    accept_cycles: list
    epochs: list
    restores: list
    drains: list
    completions: list
    snapshots: dict
    uncertain_bytes: int


class TsmModel:
    def __init__(self, frag_entries):
        self.frag_entries = frag_entries

    # RESET STATE
    def reset_core(self):
        self.tracks = [TrackState() for _ in range(TRACKS)]
        self.check_on = False
        self.sync_count = 0
        self.last_sync = None
        self.interval = NOMINAL_INTERVAL
        self.reference_base = 0
        self.reference_byte = 0
        self.standing_since = None
        self.accumulator = 0
        self.window = WINDOW_RESET
        self.window_register = WINDOW_RESET
        self.rotation_register = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.dropout_counts = [0] * TRACKS
        self.drained_sets = 0
        self.oldest_incomplete = 0
        self.frozen = [None, None]
        self.clear_times = [None, None]
        self.drain_queue = deque()
        self.drain = None
        self.pending_clear = None

    def reference(self):
        return self.reference_base + self.reference_byte

    # A reference saturated by a late ds_sync stands still, so the block's bounds are exact
    # however its pipeline lags the model.
    def reference_standing(self):
        return self.standing_since is not None and self.cycle - self.standing_since >= STANDING_MARGIN

    # ENTRY POINT
    def run(self, scenario):
        self.exact = scenario.exact
        self.epoch = 0
        self.placed = {}
        self.banks = {}
        self.uncertain = set()
        self.restores = []
        self.drains = []
        self.completions = []
        self.erasure_marks = []
        self.late_words = []
        self.snapshots = {}
        self.stream = deque()
        self.accepted = []
        self.ready_mode = READY_HIGH
        self.previous_valid = False
        self.in_reset = False
        self.reset_start = None
        self.reset_effect = None
        self.release_cycle = None
        self.epoch_word_marks = []
        self.epoch_accept_base = 0
        self.reset_core()

        self.check_reset_margins(scenario.events)
        self.rotation_landings = []
        self.window_landings = []
        self.sync_cycles = []
        by_cycle = {}
        for event in sorted(scenario.events):
            by_cycle.setdefault(event.cycle, []).append(event)
        landings = {}
        snapshot_cycles = {}
        for index, op in enumerate(scenario.axi_ops):
            if op.op == OP_WRITE:
                landings.setdefault(op.cycle + WRITE_LANDING, []).append(op)
            if op.op in (OP_READ, OP_READ_RECORD):
                snapshot_cycles.setdefault(op.cycle - 10, []).append((index, 0))
                snapshot_cycles.setdefault(op.cycle + 60, []).append((index, 1))

        for cycle in range(scenario.end_cycle + 1):
            self.cycle = cycle
            events = by_cycle.get(cycle, [])
            if cycle == self.release_cycle:
                self.leave_reset()
            for event in events:
                if event.kind == CORE_RESET:
                    self.core_reset_edge(event.data)
                elif event.kind == READY:
                    self.ready_mode = event.data
            if self.in_reset:
                self.restore_before_reset(events)
            else:
                for op in landings.get(cycle, []):
                    self.land_write(op)
                self.step_estimates()
                for event in events:
                    if event.kind == SYNC:
                        self.sync()
                if not any(event.kind == SYNC for event in events):
                    self.advance_reference()
                for kind in (DROPOUT, RESYNC, BYTE):
                    for event in events:
                        if event.kind == kind:
                            self.channel_event(event)
                self.evaluate_window()
                self.evaluate_completion()
                self.step_merge()
            self.step_stream()
            for index, which in snapshot_cycles.get(cycle, []):
                self.snapshots.setdefault(index, [None, None])[which] = self.register_snapshot()

        self.check_register_margins()
        return self.build_result()

    # RESETS
    def check_reset_margins(self, events):
        windows = []
        for kind, name, period in ((CORE_RESET, "rst_n", 1), (AXI_RESET, "s_axi_aresetn", 2)):
            edges = sorted((event.cycle, event.data) for event in events if event.kind == kind)
            for (cycle, level) in edges:
                if level == 0:
                    low = cycle
                    continue
                if cycle - low < RESET_HOLD * period:
                    raise ScenarioError(f"{name} held low from {low} to {cycle} only")
                if kind == CORE_RESET:
                    windows.append((low, cycle))
        for event in events:
            if event.kind not in (DROPOUT, BYTE, SYNC):
                continue
            for low, high in windows:
                if low > 0 and low - 2 <= event.cycle <= low + RESET_EDGES + 3:
                    raise ScenarioError(f"channel event {event} at the start of a core reset")

    def check_register_margins(self):
        for landing in self.rotation_landings:
            for drain in self.drains:
                if abs(drain.start - landing) < 60:
                    raise ScenarioError(f"rotation write at {landing} near the drain start at {drain.start}")
        for landing in self.window_landings:
            for cycle in self.sync_cycles:
                if abs(cycle - landing) < 40:
                    raise ScenarioError(f"window write at {landing} near ds_sync at {cycle}")

    # The core reset acts on the fourth edge after the one that samples rst_n low, the fifth
    # after it is driven, so a resync driven with it or one cycle later is still restored.
    # Inputs driven up to three cycles after the release are sampled while the core is still
    # in reset and are ignored.
    def core_reset_edge(self, level):
        if level == 0 and not self.in_reset:
            self.in_reset = True
            self.release_cycle = None
            self.reset_start = self.cycle
            self.reset_effect = self.cycle + RESET_EDGES
            self.epoch_word_marks.append(len(self.accepted) - self.epoch_accept_base)
            self.stream.clear()
            self.drain = None
            self.drain_queue.clear()
        elif level == 1 and self.in_reset:
            self.release_cycle = self.cycle + RESET_EDGES - 1

    def restore_before_reset(self, events):
        if self.cycle + RESTORE_CYCLES > self.reset_effect:
            return
        for event in events:
            if event.kind == RESYNC:
                state = self.tracks[event.track].saved_state
                self.restores.append((self.cycle + RESTORE_CYCLES, event.track, state))

    def leave_reset(self):
        self.in_reset = False
        self.release_cycle = None
        if self.reset_start > 0:
            self.epoch += 1
        self.epoch_accept_base = len(self.accepted)
        self.reset_core()

    # REGISTER WRITES
    def land_write(self, op):
        address = op.address & 0xFC
        data = op.data
        strobe = op.strobe
        if address == REG_WINDOW and strobe & 1:
            self.window_register = data & 0x3F
            self.window_landings.append(self.cycle)
        elif address == REG_ROTATION and strobe & 1:
            self.rotation_register = data & 0xF
            self.rotation_landings.append(self.cycle)
        elif address == REG_IRQ_STATUS and strobe & 1:
            self.irq_status &= ~data & 0x1F
        elif address == REG_IRQ_ENABLE and strobe & 1:
            self.irq_enable = data & 0x1F
        elif REG_DROPOUTS <= address < REG_DROPOUTS + 4 * TRACKS:
            track = (address - REG_DROPOUTS) // 4
            value = self.dropout_counts[track]
            if strobe & 1:
                value = (value & 0xFF00) | (data & 0xFF)
            if strobe & 2:
                value = (value & 0x00FF) | (data & 0xFF00)
            self.dropout_counts[track] = value

    def register_snapshot(self):
        frozen = sum(1 << half for half in range(2) if self.frozen[half] is not None)
        status = frozen | (4 if self.check_on else 0) | ((self.drained_sets & 0xFF) << 8)
        values = {
            REG_ID: ID_VALUE,
            REG_WINDOW: self.window_register,
            REG_ROTATION: self.rotation_register,
            REG_STATUS: status,
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_LAGGED: sum(1 << t for t in range(TRACKS) if self.tracks[t].lagged),
            REG_LED_OUT: sum(1 << t for t in range(TRACKS) if self.tracks[t].led_out),
        }
        for track in range(TRACKS):
            values[REG_DROPOUTS + 4 * track] = self.dropout_counts[track]
        values["irq"] = int(bool(self.irq_status & self.irq_enable))
        return values

    # REFERENCE
    def sync(self):
        if self.sync_count == 0:
            self.reference_base = 0
            self.interval = NOMINAL_INTERVAL
        else:
            self.reference_base = SET_BYTES * self.sync_count
            self.interval = min(max(self.cycle - self.last_sync, NOMINAL_INTERVAL), 65535)
        self.reference_byte = 0
        self.standing_since = None
        self.accumulator = 0
        self.sync_cycles.append(self.cycle)
        self.last_sync = self.cycle
        self.sync_count += 1
        self.check_on = True
        self.window = self.window_register

    def advance_reference(self):
        if not self.check_on:
            return
        self.accumulator += SET_BYTES
        if self.accumulator >= self.interval:
            self.accumulator -= self.interval
            self.reference_byte = min(self.reference_byte + 1, 1023)
            if self.reference_byte == 1023 and self.standing_since is None:
                self.standing_since = self.cycle

    # CHANNELS
    def channel_event(self, event):
        track = self.tracks[event.track]
        if event.kind == DROPOUT:
            self.dropout(event.track, track, event.data)
        elif event.kind == RESYNC:
            self.resync(event.track, track)
        elif event.kind == BYTE:
            self.byte(event.track, track, event.data)

    def dropout(self, index, track, state):
        self.dropout_counts[index] = min(self.dropout_counts[index] + 1, 65535)
        if not track.in_dropout:
            if track.estimate_cycle is not None:
                raise ScenarioError(f"dropout on track {index} before its estimate returned")
            if track.packer:
                self.hand_off(index, track)
            track.run_open = False
            track.resync_break = False
            track.in_dropout = True
            track.dropout_position = track.position
            track.dropout_cycle = self.cycle
        track.saved_state = state & MASK32

    def resync(self, index, track):
        self.restores.append((self.cycle + RESTORE_CYCLES, index, track.saved_state))
        # While bytes wait for an estimate, the break lies after them
        if not track.in_dropout and track.estimate_cycle is not None:
            track.queue_breaks.add(len(track.queue))
            return
        # A resync alone hands no word on: the packer's word waits for the next byte, which
        # carries the break. The word still belongs to the fragment before the break, and a
        # lag-out or lead-out meanwhile marks nothing.
        if not track.in_dropout:
            if track.packer:
                track.resync_break = True
            else:
                track.run_open = False
            return
        track.run_open = False
        elapsed = min(self.cycle - track.dropout_cycle, 65535)
        frequency = track.saved_state & 0xFFFF
        lost = (elapsed * frequency + 32768) >> 16
        track.in_dropout = False
        track.estimate_cycle = self.cycle + ESTIMATE_CYCLES
        track.estimate_position = track.dropout_position + lost
        track.queue = []
        track.queue_breaks = set()
        track.dropped = []

    def step_estimates(self):
        for index, track in enumerate(self.tracks):
            if track.estimate_cycle is not None and track.estimate_cycle <= self.cycle:
                track.estimate_cycle = None
                track.position = track.estimate_position
                lag = self.lag_condition(track)
                if track.lagged and not lag:
                    self.lag_end(index, track)
                elif lag and not track.lagged:
                    self.lag_in(index, track)
                queued = track.queue
                track.queue = []
                for count, (value, was_lagged) in enumerate(queued):
                    if count in track.queue_breaks:
                        self.queue_break(index, track)
                    key = self.place(index, track, value)
                    if was_lagged and key is not None:
                        self.uncertain.add(key)
                if len(queued) in track.queue_breaks:
                    self.queue_break(index, track)
                track.queue_breaks = set()
                if track.dropped:
                    self.drop_early_bytes(index, track)

    def queue_break(self, index, track):
        if track.packer:
            self.hand_off(index, track)
        track.run_open = False

    # Early bytes beyond the queue of two are dropped and their positions counted. The
    # estimate may return before some of them, so they are uncertain.
    def drop_early_bytes(self, index, track):
        if track.packer:
            self.hand_off(index, track)
        track.run_open = False
        for value in track.dropped:
            position = track.position
            track.position += 1
            key = (self.epoch, index, position // SET_BYTES, position % SET_BYTES)
            self.placed[key] = value
            self.uncertain.add(key)
        track.dropped = []

    def byte(self, index, track, value):
        if track.in_dropout:
            return
        if track.estimate_cycle is not None:
            if len(track.queue) >= 2:
                if self.cycle > track.estimate_cycle - ESTIMATE_CYCLES + 4:
                    raise ScenarioError(f"third early byte on track {index} near its estimate")
                track.dropped.append(value)
                self.irq_status |= IRQ_BYTES_DROPPED
                return
            track.queue.append((value, track.lagged))
            return
        self.place(index, track, value)

    def place(self, index, track, value):
        if track.resync_break:
            track.resync_break = False
            if track.packer:
                self.hand_off(index, track)
            track.run_open = False
        position = track.position
        track.position += 1
        key = (self.epoch, index, position // SET_BYTES, position % SET_BYTES)
        self.placed[key] = value
        track.recent.append((self.cycle, key))
        if self.cycle <= track.uncertain_until:
            self.uncertain.add(key)
        if track.lagged or track.led_out:
            return key
        if track.packer and track.packer[0][0] // 4 != position // 4:
            self.hand_off(index, track)
        track.packer.append((position, key))
        if position % 4 == 3:
            self.hand_off(index, track)
        return key

    # WORDS AND TABLES
    def hand_off(self, index, track):
        word = track.packer
        track.packer = []
        first = word[0][0]
        last = word[-1][0]
        keys = [key for _, key in word]
        if self.check_on:
            distance = first - self.reference()
            exact = self.reference_standing()
            if distance > self.window:
                if distance - self.window < 3 and not exact:
                    raise ScenarioError(f"track {index} leads by {distance} at cycle {self.cycle}, at the bound")
                self.lead_out(index, track)
                return
            if distance > self.window - 3 and not exact:
                raise ScenarioError(f"track {index} leads by {distance} at cycle {self.cycle}, near the bound")
        bank = first // SET_BYTES
        half = bank % 2
        # A track lagged out at its set's completion has lost the rest of that set
        if bank < self.oldest_incomplete:
            self.late_words.append((self.epoch, index, bank, self.cycle))
            track.run_open = False
            return
        state = self.half_state(half, bank)
        if state == "blocked":
            if self.exact:
                raise ScenarioError(f"track {index} writes into frozen half {half} at cycle {self.cycle}")
            # The first word waits in the holding register and is written once the half is
            # cleared; the words behind it are dropped.
            if track.waiting is None:
                track.waiting = (bank, first, last, keys)
                track.waiting_dropped = False
                return
            self.uncertain.update(keys)
            self.irq_status |= IRQ_BYTES_DROPPED
            track.waiting_dropped = True
            track.run_open = False
            return
        if state == "uncertain":
            if self.exact:
                raise ScenarioError(f"track {index} writes near the clear of half {half} at cycle {self.cycle}")
            self.uncertain.update(keys)
            track.run_open = False
            return
        self.write(index, track, bank, first, last, keys)

    def half_state(self, half, bank):
        frozen = self.frozen[half]
        clear = self.clear_times[half]
        if frozen is not None:
            return "blocked"
        if clear is not None and self.cycle < clear + (100 if self.exact else 40):
            return "uncertain"
        return "free"

    def write(self, index, track, bank, first, last, keys):
        entries = self.banks.setdefault((self.epoch, index, bank), [])
        start = first - bank * SET_BYTES
        end = last - bank * SET_BYTES
        new_bank = False
        if track.run_open and track.run_bank == bank:
            if track.run_entry is not None:
                if start != track.run_entry.end + 1:
                    raise ScenarioError(f"gap inside an open fragment of track {index}")
                track.run_entry.end = end
        else:
            new_bank = track.run_open
            if len(entries) < self.frag_entries + 1:
                track.run_entry = Entry(start, end)
                entries.append(track.run_entry)
            else:
                track.run_entry = None
                self.irq_status |= IRQ_TABLE_FULL
            track.run_open = True
            track.run_bank = bank
        track.last_write_cycle = self.cycle
        track.last_write_keys = keys
        track.last_write_new_bank = new_bank

    # WINDOW
    def lag_condition(self, track):
        if not self.check_on:
            return False
        return track.compare_position() - self.reference() < -self.window

    def evaluate_window(self):
        if not self.check_on:
            return
        reference = self.reference()
        for index, track in enumerate(self.tracks):
            position = track.compare_position()
            lag = position - reference < -self.window
            held = track.in_dropout or track.estimate_cycle is not None
            if abs(position - reference) > 400 and not (held and track.lagged):
                raise ScenarioError(f"track {index} is {position - reference} bytes from the reference")
            if held:
                new = track.lagged or lag
            else:
                new = lag
            if new and not track.lagged:
                self.lag_in(index, track)
            elif track.lagged and not new:
                self.lag_end(index, track)
            if track.led_out and position - reference <= self.window:
                track.led_out = False
                self.mark_recent(track)

    def lag_in(self, index, track):
        self.drop_waiting(track)
        track.lagged = True
        self.irq_status |= IRQ_LAG_OUT
        if self.cycle - track.last_write_cycle <= 12:
            if track.run_open and track.last_write_new_bank:
                raise ScenarioError(f"track {index} lags out just after entering a new half")
            self.uncertain.update(track.last_write_keys)
        track.packer = []
        self.mark_erased(index, track)

    def lag_end(self, index, track):
        track.lagged = False
        self.mark_recent(track)

    def lead_out(self, index, track):
        self.drop_waiting(track)
        track.led_out = True
        self.irq_status |= IRQ_LEAD_OUT
        self.mark_erased(index, track)
        track.packer = []

    # A frozen bank is final, so the open fragment is marked only while its bank is not frozen.
    def mark_erased(self, index, track):
        if track.resync_break:
            track.resync_break = False
        elif track.run_open and track.run_entry is not None:
            bank = track.run_bank
            frozen = self.frozen[bank % 2] == bank
            for epoch, set_index, cycle in self.completions:
                if epoch == self.epoch and set_index == bank and abs(self.cycle - cycle) <= 12:
                    raise ScenarioError(f"track {index} leaves the window at the completion of set {bank}")
            if not frozen:
                track.run_entry.erased = True
                self.erasure_marks.append((self.epoch, bank, self.cycle, index))
        track.run_open = False

    # The block decides a return into the window a few cycles away from the model, so the bytes
    # placed around that moment may go either way and are checked only for their value.
    def mark_recent(self, track):
        for cycle, key in track.recent:
            if cycle >= self.cycle - 6:
                self.uncertain.add(key)
        track.uncertain_until = self.cycle + 12

    # COMPLETION AND MERGE
    def evaluate_completion(self):
        target = self.oldest_incomplete
        boundary = SET_BYTES * (target + 1)
        if self.reference() < boundary:
            return
        for track in self.tracks:
            if track.lagged:
                continue
            if track.compare_position() < boundary:
                return
            if any(position < boundary for position, _ in track.packer):
                return
        half = target % 2
        if self.frozen[half] is not None:
            raise ScenarioError(f"set {target} completes while half {half} is still frozen")
        for epoch, bank, cycle, index in self.erasure_marks:
            if epoch == self.epoch and bank == target and self.cycle - cycle <= 12:
                raise ScenarioError(f"track {index} leaves the window at the completion of set {target}")
        self.frozen[half] = target
        self.clear_times[half] = None
        self.completions.append((self.epoch, target, self.cycle))
        self.drain_queue.append(target)
        self.oldest_incomplete += 1

    def step_merge(self):
        pending = self.pending_clear
        if pending is not None and pending.clear <= self.cycle:
            self.frozen[pending.half] = None
            self.clear_times[pending.half] = self.cycle
            self.write_waiting(pending.half)
            self.drained_sets += 1
            self.irq_status |= IRQ_DRAIN_DONE
            self.pending_clear = None
        if self.drain is None and self.drain_queue:
            set_index = self.drain_queue.popleft()
            self.drain = Drain(self.epoch, set_index, set_index % 2, self.rotation_register, self.cycle)
            self.drains.append(self.drain)
        drain = self.drain
        if drain is None:
            return
        if drain.issued < SET_WORDS and len(self.stream) < READS_IN_FLIGHT:
            self.stream.append((self.cycle + READ_LATENCY, drain, drain.issued))
            drain.issued += 1
            if drain.issued == SET_WORDS:
                drain.clear = self.cycle + CLEAR_DELAY
                self.pending_clear = drain
                self.drain = None

    # A waiting word is written after the clear and starts a new fragment. One that fell so far
    # behind the reference that it may have been led out is uncertain.
    def write_waiting(self, half):
        for index, track in enumerate(self.tracks):
            if track.waiting is None or track.waiting[0] % 2 != half:
                continue
            bank, first, last, keys = track.waiting
            track.waiting = None
            if self.reference() - first > SET_BYTES - self.window - 24:
                self.uncertain.update(keys)
                track.run_open = False
                continue
            track.run_open = False
            self.write(index, track, bank, first, last, keys)
            if track.waiting_dropped:
                track.run_open = False

    def drop_waiting(self, track):
        if track.waiting is not None:
            self.uncertain.update(track.waiting[3])
            track.waiting = None

    def step_stream(self):
        valid = bool(self.stream) and self.stream[0][0] <= self.cycle
        if self.ready_mode == READY_FOLLOWS_VALID:
            ready = self.previous_valid
        else:
            ready = self.ready_mode == READY_HIGH
        if valid and ready:
            _, drain, index = self.stream.popleft()
            self.accepted.append(self.cycle)
            if index == 0:
                drain.first_accept = self.cycle
            if index == SET_WORDS - 1:
                drain.last_accept = self.cycle
        self.previous_valid = valid

    # RESULT
    def classify(self, epoch, track, set_index, byte):
        entries = self.banks.get((epoch, track, set_index), [])
        good = any(entry.start <= byte <= entry.end and not entry.erased for entry in entries)
        key = (epoch, track, set_index, byte)
        value = self.placed.get(key, 0)
        return value, not good, key in self.uncertain

    def build_result(self):
        words = []
        epochs = [[0, 0] for _ in range(self.epoch + 1)]
        uncertain_bytes = 0
        for drain in self.drains:
            for later in range(drain.epoch + 1, self.epoch + 1):
                epochs[later][0] = len(words) + SET_WORDS
            for row in range(ROWS):
                for pair in range(TRACKS):
                    track = (pair + drain.rotation) % TRACKS
                    data = 0
                    erase = 0
                    uncertain = 0
                    for lane in range(4):
                        value, erased, unsure = self.classify(drain.epoch, track, drain.set_index, 4 * row + lane)
                        data |= value << (8 * lane)
                        erase |= int(erased) << lane
                        uncertain |= int(unsure) << lane
                        uncertain_bytes += int(unsure)
                    words.append((data, erase, uncertain))
        for index, mark in enumerate(self.epoch_word_marks[1:]):
            epochs[index][1] = max(0, mark - 40)
        return ModelResult(
            words=words,
            accept_cycles=list(self.accepted),
            epochs=[tuple(epoch) for epoch in epochs],
            restores=sorted(self.restores),
            drains=self.drains,
            completions=self.completions,
            snapshots=self.snapshots,
            uncertain_bytes=uncertain_bytes,
        )
