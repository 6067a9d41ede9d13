#!/usr/bin/env python3
# Generates tests/cases/*.stim and *.exp from the reference model.
# Run from the repository root: python3 tests/gen_cases.py --test-phases 8

import argparse
import math
import random
import re
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cpr_model as model  # noqa: E402
from model.cpr_model import DEFAULT_SETTING, Setting  # noqa: E402

CASES = ROOT / "tests" / "cases"

# The core period sets where ring commands and reset releases land in core cycles. The locked vectors
# are written at 0.941 ns, and --core-period sets another for a speed grade (main() rebinds both values).
LOCKED_CORE_PERIOD = 0.941
CORE_PERIOD = LOCKED_CORE_PERIOD
RING_PERIOD = 10.0
RING_FIRST_EDGE = 3.3
RING_IN_CORE = RING_PERIOD / CORE_PERIOD
SYNC_RING_CYCLES = 4      # core status to ring copy
UPDATE_REACH = 64         # core cycles from ring_update edge, or the end of the hold-off, to certain use
HOLD_OFF = 65             # core cycles from a core reset's release (e1) to the end of the core's hold-off (e66)
MARGIN = 3                # core cycles added at each end of a window
DRAIN_EARLY = 4           # core cycles before E after the last word at which the slice may be drained
DRAIN_LATE = 8            # and after E at which it certainly is
ACK_RING_CYCLES = 10      # ring cycles from the core's acknowledge until an update is taken again
ACK_AFTER_OUTPUT = 2      # core edges from a setting's first output word to the edge that raises its acknowledge
REQUEST_FALL = 2          # ring edges from the first edge of a ring reset to the edge that clears the request
RACE_SPAN = 3             # core cycles after the request falls in which a start may still take the setting
GRID = 12                 # constellation unit, odd multiples of it on each axis
SHAPING = 0.0003          # Maxwell-Boltzmann weight exp(-SHAPING * a^2) per axis
INFINITY = float("inf")


# CHANNEL

def shaped_level(rng):
    amplitudes = [GRID * (2 * index + 1) for index in range(4)]
    weights = [math.exp(-SHAPING * a * a) for a in amplitudes]
    return rng.choices(amplitudes, weights)[0] * rng.choice((1, -1))


def nearest_point(value):
    index = min(max(round((abs(value) / GRID - 1) / 2), 0), 3)
    level = GRID * (2 * index + 1)
    return level if value >= 0 else -level


def rotation_sums(symbol, phase):
    """Rounded I and Q of rot(symbol, phase) before the 8-bit saturation."""
    i, q = symbol
    sine, cosine = model.sincos(phase)
    return model.rnd(i * cosine + q * sine), model.rnd(q * cosine - i * sine)


def turned_axes(quadrant):
    """Axes of rot(y, theta*) that the quadrant turn negates, 0 for I and 1 for Q."""
    return ((), (0,), (0, 1), (0, 1))[quadrant]


FULL_SCALE = tuple((i, q) for i in (127, -128) for q in (127, -128))


def full_scale(setting, test_phase_count, every):
    """Word rewrite that puts one lane of every `every`-th turned data word at a corner of the input range,
    picked so that a turned axis of its output rotation overflows 8 bits, alternately up and down."""
    def adjust(words):
        words = list(words)
        coarse, derotated = model.coarse_block(words, setting)
        selected = model.search_block(derotated, setting, test_phase_count)
        for w, (theta, _, quadrant) in enumerate(selected):
            if w % setting.spacing == 0 or quadrant == 0 or w % every:
                continue
            lane = (w // every) % model.LANES
            sign = 1 if (w // every) % 2 else -1
            axes = turned_axes(quadrant)

            def reach(symbol):
                sums = rotation_sums(model.rot(symbol, coarse[w][lane]), theta)
                return max(sign * sums[axis] for axis in axes)

            symbols = model.unpack_word(words[w])
            symbols[lane] = max(FULL_SCALE, key=reach)
            words[w] = model.pack_word(symbols)
        return words
    return adjust


@dataclass
class Channel:
    rng: random.Random
    noise: float = 3.0        # per axis, in input units
    walk: float = 0.25        # phase random walk per symbol, in phase units
    drift: float = 0.02       # frequency offset, phase units per symbol

    def send(self, symbol_words, phase=None, noise=None, walk=None, drift=None, excursion=0.0):
        """Received words of a block. An excursion is a half-sine phase bump, in phase units, that peaks
        halfway between the block's first and last word and is zero on both."""
        noise = self.noise if noise is None else noise
        walk = self.walk if walk is None else walk
        drift = self.drift if drift is None else drift
        angle = self.rng.uniform(0, model.TURN) if phase is None else phase
        bump_length = model.LANES * max(len(symbol_words) - 1, 1)
        words = []
        for w, symbols in enumerate(symbol_words):
            received = []
            for lane, (i, q) in enumerate(symbols):
                bump = excursion * math.sin(math.pi * min(model.LANES * w + lane, bump_length) / bump_length)
                radians = 2 * math.pi * (angle + bump) / model.TURN
                rotated_i = i * math.cos(radians) - q * math.sin(radians)
                rotated_q = i * math.sin(radians) + q * math.cos(radians)
                noisy_i = round(rotated_i + self.rng.gauss(0, noise)) if noise else round(rotated_i)
                noisy_q = round(rotated_q + self.rng.gauss(0, noise)) if noise else round(rotated_q)
                received.append((model.sat8(noisy_i), model.sat8(noisy_q)))
                angle += drift + (self.rng.gauss(0, walk) if walk else 0.0)
            words.append(model.pack_word(received))
        return words


# RING TIMING

def ring_edge_position(edge):
    """Ring rising edge in core-cycle coordinates (core cycle c samples at c)."""
    return (RING_FIRST_EDGE + RING_PERIOD * edge) / CORE_PERIOD - 0.5


def first_ring_edge_after(time):
    """First ring rising edge whose preceding falling edge comes after `time` (ns)."""
    return math.floor((time - RING_FIRST_EDGE + RING_PERIOD / 2) / RING_PERIOD) + 1


def ring_edges_between(low, high):
    """True if a ring rising edge falls after core position `low` and before `high`."""
    edge = first_ring_edge_after(CORE_PERIOD * low) - 1
    return any(low < ring_edge_position(n) < high for n in range(edge, edge + 3))


def earliest_ring_start(cycle):
    """Earliest first edge of a ring command that the core-side driver queues at `cycle`."""
    return first_ring_edge_after(CORE_PERIOD * (cycle - 1) - 0.1)


@dataclass
class RingCommand:
    kind: str
    args: tuple
    line: int
    first: tuple               # earliest and latest first active ring edge
    ignored: bool = False      # started before the ring accepts commands
    refused: bool = False      # update met an open request
    race: bool = False         # ring reset whose request fall meets a block start
    pending: bool = False      # capture that also checks the request
    expect: int = 0
    mask: int = 0
    other: int = None          # capture value under the second outcome of a race

    def edge(self, offset=0):
        return (ring_edge_position(self.first[0] + offset), ring_edge_position(self.first[1] + offset))

    @property
    def update(self):
        return self.edge(69 if self.kind == "rw" else 0)


@dataclass
class Block:
    start: int
    words: list                # words driven with the block's flags
    full: list                 # the whole block as planned
    spacing: int
    transmitted: list
    malformed: bool = False
    corner: bool = False
    unwrap: bool = False
    saturate: bool = False     # carries full-scale symbols for the turned-axis clamp
    kind: str = "x"
    settings: list = field(default_factory=list)

    @property
    def end(self):
        return self.start + len(self.words) - 1


@dataclass
class Change:
    low: float
    high: float
    value: object


# RUN BUILDER

class Run:
    def __init__(self, name, test_phase_count, seed, **channel):
        self.name = name
        self.test_phase_count = test_phase_count
        self.rng = random.Random(seed)
        self.channel = Channel(self.rng, **channel)
        self.lines = []
        self.cycle = 0
        self.valid = []
        self.blocks = []
        self.commands = []
        self.resets = []
        self.stray = []
        self.actions = []          # (cycle, action) taken when the driven stream reaches the cycle
        self.notes = []
        self.race_resets = []      # core resets right after an acknowledge
        self.outcome = 0           # outcome of a race: 0 the setting stays out, 1 it is applied

    # core side

    def emit(self, valid, start, word):
        self.lines.append(f"w {valid:d} {start:d} {word:016X}")
        self.valid.append(bool(valid))
        self.cycle += 1
        self.take_actions()

    def idle(self, count):
        while count > 0:
            due = [cycle for cycle, _ in self.actions if cycle > self.cycle]
            length = min([count] + [cycle - self.cycle for cycle in due])
            self.lines.append(f"i {length}")
            self.valid.extend([False] * length)
            self.cycle += length
            count -= length
            self.take_actions()

    def when(self, cycle, action):
        """Take `action` once the stream has been driven up to `cycle`, before its word."""
        assert cycle >= self.cycle, f"{self.name}: action at {cycle} is in the past"
        self.actions.append((cycle, action))
        self.take_actions()

    def take_actions(self):
        for entry in [entry for entry in self.actions if entry[0] <= self.cycle]:
            self.actions.remove(entry)
            entry[1]()

    def idle_until(self, cycle):
        self.idle(math.ceil(cycle) - self.cycle)

    def core_reset(self, count, race=False):
        self.lines.append(f"cr {count}")
        self.resets.append((self.cycle, self.cycle + count))
        if race:
            self.race_resets.append((self.cycle, self.cycle + count))
        self.valid.extend([False] * count)
        self.cycle += count

    def plan(self, length, spacing, data="shaped", **send):
        transmitted = []
        for w in range(length):
            if w % spacing == 0:
                transmitted.append(model.pilot_symbols(w // spacing))
            elif data == "corner":
                transmitted.append([(7 * GRID * self.rng.choice((1, -1)), 7 * GRID * self.rng.choice((1, -1)))
                                    for _ in range(model.LANES)])
            elif data == "uniform":
                transmitted.append([(GRID * self.rng.choice((-7, -5, -3, -1, 1, 3, 5, 7)),
                                     GRID * self.rng.choice((-7, -5, -3, -1, 1, 3, 5, 7)))
                                    for _ in range(model.LANES)])
            else:
                transmitted.append([(shaped_level(self.rng), shaped_level(self.rng))
                                    for _ in range(model.LANES)])
        return self.channel.send(transmitted, **send), transmitted

    def block(self, length, spacing, data="shaped", cut=None, gap=0, corner=False, unwrap=False, adjust=None,
              during=None, **send):
        """Drive one block. With `cut`, only its first words carry the block's flags, and the rest follow
        `gap` idle cycles later as stray words. `adjust` may rewrite the received words, and `during`
        is a word index and an action taken after that word."""
        words, transmitted = self.plan(length, spacing, data, **send)
        if adjust is not None:
            words = adjust(words)
        sent = words if cut is None else words[:cut]
        block = Block(self.cycle, sent, words, spacing, transmitted, corner=corner, unwrap=unwrap,
                      saturate=adjust is not None)
        block.malformed = not model.well_formed(len(sent), spacing)
        self.blocks.append(block)
        for index, word in enumerate(sent):
            self.emit(1, index == 0, word)
            if during is not None and index == during[0]:
                during[1]()
        if cut is not None and gap:
            self.idle(gap)
            for word in words[cut:]:
                self.stray.append(self.cycle)
                self.emit(1, 0, word)
        return block

    def traffic(self, until, spacing, pilots=(1, 2, 3, 4), gaps=(0,)):
        """Well-formed blocks of random pilot counts until the cycle `until` is reached."""
        while self.cycle < until:
            self.block(self.rng.choice(pilots) * spacing + 1, spacing)
            self.idle(self.rng.choice(gaps))

    def across(self, command, until, spacing, pilots=(1, 2, 3, 4)):
        """Back-to-back well-formed blocks until `until`. The block that spans the update window of a
        same-k `command` is stretched, so that no block starts in the window and none is two-way."""
        low, high = self.update_window(command)
        while self.cycle < until:
            if low <= self.cycle < high:
                raise AssertionError(f"{self.name}: block at {self.cycle} starts in the window {low:.0f} "
                                     f"to {high:.0f}")
            length = self.rng.choice(pilots) * spacing + 1
            while self.cycle < low and self.cycle + length >= low:
                if self.cycle + length >= high:
                    break
                length += spacing
            self.block(length, spacing)

    # ring side

    def ring(self, kind, *args, exact=False):
        early = earliest_ring_start(self.cycle)
        late = first_ring_edge_after(CORE_PERIOD * (self.cycle + 1)) + 1
        previous = self.commands[-1] if self.commands else None
        ignored = False
        if previous is None:
            first = (early, late)
        elif previous.kind == "rr":
            count, accept_edge = previous.args
            release = (previous.first[0] + count - 1, previous.first[1] + count - 1)
            if late <= release[0] + accept_edge:
                first = (release[0] + accept_edge, release[1] + accept_edge)
                ignored = accept_edge < 3
            elif early >= release[1] + 3:
                first = (early, late)
            else:
                raise AssertionError(f"{self.name}: command after a ring reset has no certain start")
        else:
            length = 70 if previous.kind in ("rw", "rc") else 1
            first = (max(early, previous.first[0] + length + 1), max(late, previous.first[1] + length + 2))
        if exact:
            # On an idle ring the driver starts a command on the first falling ring edge after the core-side
            # driver queues it, one core period before the cycle it has reached.
            queued = CORE_PERIOD * (self.cycle - 1)
            edge = first_ring_edge_after(queued)
            busy = previous is not None and previous.kind != "rr" and \
                previous.first[1] + (70 if previous.kind in ("rw", "rc") else 1) + 2 > edge
            if busy or first[0] != edge or \
                    {first_ring_edge_after(queued - 0.1), first_ring_edge_after(queued + 0.1)} != {edge}:
                raise AssertionError(f"{self.name}: ring command at {self.cycle} has no exact start")
            first = (edge, edge)
        command = RingCommand(kind, args, len(self.lines), first, ignored)
        if ignored and kind != "rc":
            raise AssertionError(f"{self.name}: only a capture may fall before the ring accepts commands")
        self.commands.append(command)
        self.lines.append(None)
        return command

    def ring_reset(self, count, accept_edge, race=False):
        command = self.ring("rr", count, accept_edge, exact=race)
        command.race = race
        self.lines[command.line] = f"rr {count} {accept_edge}"
        return command

    def ring_write(self, setting, exact=False):
        command = self.ring("rw", setting, exact=exact)
        self.lines[command.line] = f"rw {setting.pack():016X}"
        return command

    def ring_update(self):
        command = self.ring("ru")
        self.lines[command.line] = "ru"
        return command

    def ring_capture(self, pending=False):
        command = self.ring("rc")
        command.pending = pending
        return command

    def ring_capture_alone(self):
        command = self.ring("rk")
        self.lines[command.line] = "rk"
        return command

    def start(self):
        self.core_reset(4)
        self.ring_reset(2, 3)
        self.idle(12)

    def write_after(self, cycle):
        """First core cycle from now at which a ring write, on an idle ring, has its update after `cycle`."""
        issue = self.cycle
        while ring_edge_position(earliest_ring_start(issue) + 69) <= cycle:
            issue += 1
        return issue

    def hold_off_end(self, cycle):
        """End of the core's hold-off after the last core reset that starts before `cycle`."""
        return max((end + HOLD_OFF for start, end in self.resets if start < cycle), default=-INFINITY)

    def reach(self, begin, hold_off):
        """Starts that may take a same-k setting either way, for a request that the core may take from `begin`
        (earliest and latest position). The 64 cycles count from the later of `begin` and the end of the
        hold-off. The hold-off ends on a known core edge, so no margin is added to it."""
        return max(begin[0] - MARGIN, hold_off), max(begin[1] + UPDATE_REACH + MARGIN, hold_off + UPDATE_REACH)

    def update_window(self, command):
        return self.reach(command.update, self.hold_off_end(command.update[0]))

    # expectations

    def idle_runs(self):
        """Runs of cycles with no valid input word, as (first, last), the last run open-ended."""
        runs = []
        first = None
        for cycle, valid in enumerate(self.valid):
            if not valid and first is None:
                first = cycle
            elif valid and first is not None:
                runs.append((first, cycle - 1))
                first = None
        runs.append((len(self.valid) if first is None else first, INFINITY))
        return runs

    def drain_point(self, begin, latency):
        """Where a setting that waits for a drain is applied, from the cycles `begin` at which the core
        takes it: (earliest and latest cycle of the application, first block start that uses it)."""
        for first, last in self.idle_runs():
            if last < begin[0] - MARGIN or last - first < latency - DRAIN_EARLY:
                continue
            # A start within the 64-cycle reach may take either setting, and one that takes the old
            # setting makes the new one wait for the next drain, so no start may fall there.
            possible = max(first + latency - DRAIN_EARLY, begin[0])
            certain = max(first + latency + DRAIN_LATE, begin[1] + UPDATE_REACH + MARGIN)
            if certain > last:
                raise AssertionError(f"{self.name}: idle cycles {first} to {last} may or may not apply the "
                                     f"setting taken at {begin[0]:.0f}")
            return possible, certain, last + 1
        raise AssertionError(f"{self.name}: no drain after {begin[0]:.0f}")

    def first_start_from(self, cycle):
        for block in self.blocks:
            if block.start >= cycle:
                return block.start
        return INFINITY

    def applied_setting(self, low, high):
        """The setting applied from cycle `low` to `high`, which no application may cross."""
        setting = DEFAULT_SETTING
        for change in sorted(self.applications, key=lambda change: change.low):
            if change.high < low:
                setting = change.value
            elif change.low <= high:
                raise AssertionError(f"{self.name}: setting taken at {low:.0f} while another is applied")
        return setting

    def resolve(self):
        """Ring acceptance, setting windows and status timelines."""
        self.transitions = []
        self.applications = []
        self.status = {bit: [] for bit in range(63, 69)}
        self.ring_refused = []
        for reset_start, reset_end in self.resets:
            self.transitions.append(Change(reset_start, reset_end + 2, DEFAULT_SETTING))
            self.applications.append(Change(reset_start, reset_end + 2, DEFAULT_SETTING))
            self.status[model.STATUS_DEFAULTS].append(Change(reset_start, reset_end + MARGIN, 1))
            for bit in (63, 64, 65, 66):
                self.status[bit].append(Change(reset_start, reset_end + MARGIN, 0))
        requests = []              # each as the window in which it closes on the ring side
        self.request_spans = []    # each as (open, earliest close, latest close)
        settled = (-INFINITY, -INFINITY)
        fell = False               # the last applied request fell before its setting reached every unit
        shift = 0
        hold = None

        for command in self.commands:
            if command.kind in ("rr", "rc"):
                shift = 0
                continue
            if command.kind == "rk":
                if hold is None:
                    raise AssertionError(f"{self.name}: capture at line {command.line} loads an unknown HOLD")
                shift = hold
                continue
            if command.kind == "rw":
                shift = command.args[0].pack()
            update_low, update_high = command.update

            # ring side: an open request refuses the update
            states = set()
            for request in requests:
                if request.high < update_low:
                    states.add(False)
                elif request.low > update_high:
                    states.add(True)
                else:
                    raise AssertionError(f"{self.name}: update at line {command.line} may meet an open request")
            if True in states:
                command.refused = True
                self.ring_refused.append(command)
                continue
            hold = shift

            # The core takes the request only once its last applied setting has reached every unit, so no
            # block sees a third setting, and not before the hold-off after a core reset has ended. After a
            # ring reset in that span the slice may refuse it at once.
            begin = (max(update_low, settled[0]), max(update_high, settled[1]))
            hold_off = self.hold_off_end(begin[0])
            reach = self.reach(begin, hold_off)
            begin = (max(begin[0], hold_off), max(begin[1], hold_off))
            verdict = update_low if fell else begin[0]
            staged = Setting.unpack(shift)
            current = self.applied_setting(*begin)
            reset = min((c for c in self.commands if c.kind == "rr" and c.edge()[0] > update_high),
                        key=lambda c: c.edge()[0], default=None)
            dropped = reset.edge()[0] if reset else INFINITY

            # core side: refused, at the next block start, or after a drain
            if not model.accepted(staged, self.test_phase_count):
                self.status[model.STATUS_REFUSED].append(Change(verdict, begin[1] + UPDATE_REACH, 1))
                close = (verdict + 1, begin[1] + UPDATE_REACH + ACK_RING_CYCLES * RING_IN_CORE)
                requests.append(Change(*close, None))
                self.request_spans.append((update_low, *close))
                self.check_resets(verdict, begin[1] + UPDATE_REACH)
                continue
            if not model.needs_drain(current, staged):
                window = reach
                applied = (self.first_start_from(window[0]), self.first_start_from(window[1]))
                reached = (applied[0] + staged.latency - MARGIN, applied[1] + staged.latency + 8)
            else:
                possible, certain, switch = self.drain_point(begin, current.latency)
                window = (switch, switch)
                applied = (possible, certain)
                reached = (possible, certain + MARGIN)

            # The request falls once the reset has passed its synchronizer, and a start within RACE_SPAN
            # cycles after the fall may still take the setting. A race placed there on purpose leaves the
            # setting out in the first outcome and applies it at the racing start in the second.
            early = reset is not None and reset.edge(REQUEST_FALL)[1] + RACE_SPAN < applied[0]
            race = not early and dropped <= applied[1] + MARGIN and reset.race
            if early or race and self.outcome == 0:
                requests.append(Change(dropped, dropped + 20 * RING_IN_CORE, None))
                self.request_spans.append((update_low, dropped, dropped + 20 * RING_IN_CORE))
                continue
            if dropped <= applied[1] + MARGIN and not race:
                raise AssertionError(f"{self.name}: ring reset may meet the application of a setting")
            fell = dropped <= reached[1]
            self.check_resets(begin[0], reached[1])
            if any(change.low < window[1] and window[0] < change.high for change in self.transitions):
                raise AssertionError(f"{self.name}: update at line {command.line} overlaps another window")
            self.transitions.append(Change(window[0], window[1], staged))
            self.applications.append(Change(applied[0], applied[1], staged))
            self.status[model.STATUS_DEFAULTS].append(Change(applied[0], applied[1], 0))
            if fell:
                # The reset clears the request, and the core drops any acknowledge before the ring is
                # released, so an update right after the release is taken.
                release = next(c for c in self.commands if c.kind == "rr" and c.edge()[0] == dropped)
                requests.append(Change(dropped, release.edge(release.args[0])[1], None))
            else:
                requests.append(Change(reached[0], reached[1] + ACK_RING_CYCLES * RING_IN_CORE, None))
            self.request_spans.append((update_low, requests[-1].low, requests[-1].high))
            settled = reached

        # A core reset right after an acknowledge leaves the defaults in the first outcome. In the second the
        # ring has not seen the acknowledge, and the core takes the open request again after the hold-off.
        for reset_start, reset_end in self.race_resets:
            if any(c.update[1] > reset_start for c in self.commands if c.kind in ("rw", "ru")):
                raise AssertionError(f"{self.name}: update after the core reset at {reset_start}")
            if self.outcome == 0:
                continue
            staged = self.applied_setting(reset_start - 1, reset_start - 1)
            window = self.reach((reset_end, reset_end), reset_end + HOLD_OFF)
            applied = (self.first_start_from(window[0]), self.first_start_from(window[1]))
            if applied[0] != applied[1]:
                raise AssertionError(f"{self.name}: block starts while the request is taken again after {reset_end}")
            reached = (applied[0] + staged.latency - MARGIN, applied[1] + staged.latency + 8)
            self.transitions.append(Change(window[0], window[1], staged))
            self.applications.append(Change(applied[0], applied[1], staged))
            self.status[model.STATUS_DEFAULTS].append(Change(applied[0], applied[1], 0))
            self.request_spans.append((reset_start, reached[0], reached[1] + ACK_RING_CYCLES * RING_IN_CORE))

        self.transitions.sort(key=lambda change: change.low)

    def check_resets(self, low, high):
        for reset in self.resets:
            if low - 8 <= reset[0] <= high and reset not in self.race_resets:
                raise AssertionError(f"{self.name}: core reset while a setting is staged")

    def settings_at(self, cycle):
        """Settings that a block starting at `cycle` may use, the old one first."""
        settings = [DEFAULT_SETTING]
        for change in sorted(self.transitions, key=lambda change: change.low):
            if cycle >= change.high:
                settings = [change.value]
            elif cycle >= change.low:
                settings = [settings[-1], change.value]
        return settings

    def classify(self):
        windows = set()
        for block in self.blocks:
            settings = self.settings_at(block.start)
            if len(settings) == 2 and settings[0] == settings[1]:
                settings = settings[:1]
            block.kind = "x"
            if block.malformed:
                # A block that ends before its second pilot never leaves.
                counts = {model.output_words(len(block.words), setting.spacing) for setting in settings}
                if len(counts) > 1 and 0 in counts:
                    raise AssertionError(f"{self.name}: block at {block.start} has a second pilot under one "
                                         f"setting only")
                block.kind = "d" if counts == {0} else "m"
            for reset_start, reset_end in self.resets:
                latest = block.end + max(s.latency for s in settings)
                if reset_start <= block.start <= reset_end + 1:
                    block.kind = "d"
                    settings = [DEFAULT_SETTING]
                elif block.start < reset_start and latest >= reset_start - 2:
                    block.kind = "p"
            block.settings = settings
            if len(settings) == 2:
                windows.add(next(c.low for c in self.transitions if c.low <= block.start < c.high))
            if block.kind == "p" and len(settings) != 1:
                raise AssertionError(f"{self.name}: block at {block.start} is p with two settings")
            if block.malformed and block.kind == "p":
                raise AssertionError(f"{self.name}: malformed block at {block.start} next to a reset")
            for setting in settings:
                if block.kind == "x" and not model.well_formed(len(block.words), setting.spacing):
                    raise AssertionError(f"{self.name}: block at {block.start} not well-formed at P={setting.spacing}")

        # Once a block matches the new setting, later two-way blocks must too, so allow one window.
        if len(windows) > 1:
            raise AssertionError(f"{self.name}: blocks fall in {len(windows)} update windows")

        # short_block evidence
        longest = max(s.latency for b in self.blocks for s in b.settings)
        for block in self.blocks:
            if block.malformed or block.kind == "d":
                last = block.end + block.settings[-1].latency + 40
                self.status[model.STATUS_SHORT_BLOCK].append(Change(block.start, last, 1))
        for cycle in self.stray:
            self.status[model.STATUS_SHORT_BLOCK].append(Change(cycle, cycle + longest + 40, 1))
        for bit in self.status:
            self.status[bit].sort(key=lambda change: change.low)

    def possible(self, bit, first, last):
        initial = 1 if bit == model.STATUS_DEFAULTS else 0
        state = initial
        values = set()
        for change in self.status[bit]:
            if change.high < first:
                state = change.value
            elif change.low <= last:
                values.add(change.value)
        values.add(state)
        return values

    def expect_captures(self):
        for command in self.commands:
            if command.kind != "rc":
                continue
            full = (1 << model.RING_BITS) - 1
            if command.ignored:
                command.expect, command.mask = 0, full
                continue
            capture_low, capture_high = command.edge()
            expect = 0
            mask = 0
            hold = self.hold_at(command)
            if hold is not None:
                expect |= hold
                mask |= (1 << 63) - 1

            earlier = self.commands[:self.commands.index(command)]
            previous_resets = [c for c in earlier if c.kind == "rr"]
            last_ring_reset = previous_resets[-1] if previous_resets else None

            # Right after a ring reset the status synchronizers are still empty and no request is open.
            if earlier and earlier[-1] is last_ring_reset and last_ring_reset.args[1] in (3, 4) and \
                    command.first[0] == last_ring_reset.first[0] + sum(last_ring_reset.args) - 1:
                command.expect, command.mask = expect, mask | full ^ ((1 << 63) - 1)
                continue
            anomalies = [b.start for b in self.blocks if b.malformed or b.kind == "d"] + self.stray
            for bit in (model.STATUS_LATE_PILOT, model.STATUS_OVERFLOW, model.STATUS_SHORT_BLOCK,
                        model.STATUS_REFUSED, model.STATUS_DEFAULTS):
                values = self.possible(bit, capture_low - SYNC_RING_CYCLES * RING_IN_CORE - MARGIN, capture_high)
                if last_ring_reset is not None:
                    release = ring_edge_position(last_ring_reset.first[1] + last_ring_reset.args[0])
                    if capture_low - release < (SYNC_RING_CYCLES + 1) * RING_IN_CORE:
                        values.add(0)
                if bit == model.STATUS_REFUSED:
                    ring_values = self.ring_refused_values(command, last_ring_reset)
                    values = {a | r for a in values for r in ring_values}
                if bit == model.STATUS_LATE_PILOT and any(start < capture_high for start in anomalies):
                    values = {0, 1}
                if len(values) == 1:
                    mask |= 1 << bit
                    expect |= values.pop() << bit

            updates = [c for c in earlier if c.kind in ("rw", "ru")]
            if not updates:
                mask |= 1 << model.STATUS_PENDING
            elif command.pending:
                states = {0 if close_high < capture_low else 1 if close_low > capture_high else None
                          for opened, close_low, close_high in self.request_spans if opened <= capture_high}
                if None not in states:
                    mask |= 1 << model.STATUS_PENDING
                    expect |= (1 in states) << model.STATUS_PENDING
            command.expect, command.mask = expect, mask

    def hold_at(self, capture):
        hold = None
        shift = 0
        for command in self.commands:
            if command is capture:
                return hold
            if command.kind in ("rr", "rc"):
                shift = 0
            elif command.kind == "rk":
                shift = hold
            elif command.kind == "rw":
                shift = command.args[0].pack()
            if command.kind in ("rw", "ru") and not command.refused:
                hold = shift
        return hold

    def ring_refused_values(self, capture, last_ring_reset):
        earlier = self.commands[:self.commands.index(capture)]
        if last_ring_reset is not None:
            earlier = earlier[earlier.index(last_ring_reset) + 1:]
        refusals = [command for command in earlier if command in self.ring_refused]
        if not refusals:
            return {0}
        # Whether a core reset also clears the ring's own copy is left open, so accept either then.
        refused_at = refusals[-1].update[0]
        if any(refused_at < start < capture.edge()[1] for start, _ in self.resets):
            return {0, 1}
        return {1}

    # output files

    def finish(self):
        self.lines.append("end")
        outcomes = []
        for outcome in (0, 1):
            self.outcome = outcome
            self.resolve()
            self.classify()
            self.expect_captures()
            outcomes.append(([(block.kind, block.settings) for block in self.blocks],
                             [(command.expect, command.mask) for command in self.commands]))
        self.merge_outcomes(*outcomes)
        for command in self.commands:
            if command.kind == "rc":
                other = "" if command.other is None else f" {command.other:018X}"
                self.lines[command.line] = f"rc {command.expect:018X} {command.mask:018X}{other}"
        self.check_corners()
        self.check_unwrap()
        self.check_turned_saturation()

    def merge_outcomes(self, first, second):
        """Blocks and captures that differ between the two outcomes of a race take one alternative each."""
        for block, (kind, settings), (other_kind, other_settings) in zip(self.blocks, first[0], second[0]):
            if (kind, settings) == (other_kind, other_settings):
                continue
            if kind != "x" or other_kind != "x" or len(settings) != 1 or len(other_settings) != 1:
                raise AssertionError(f"{self.name}: block at {block.start} is {kind} or {other_kind} after a race")
            rows = [model.process_block(block.full, setting, self.test_phase_count)[:len(block.words)]
                    for setting in (settings[0], other_settings[0])]
            if rows[0] == rows[1] and settings[0].latency == other_settings[0].latency:
                raise AssertionError(f"{self.name}: block at {block.start} is the same after both outcomes")
            block.kind = "e"
            block.settings = [settings[0], other_settings[0]]
        raced = self.race_resets or any(command.race for command in self.commands)
        if raced and not any(block.kind == "e" for block in self.blocks):
            raise AssertionError(f"{self.name}: the race shows in no block")
        for command, (expect, mask), (other, other_mask) in zip(self.commands, first[1], second[1]):
            if command.kind != "rc":
                continue
            command.mask = mask & other_mask
            command.expect = expect & command.mask
            command.other = None if other & command.mask == command.expect else other & command.mask
        self.outcome = 0

    def alternatives(self, block):
        result = []
        for setting in block.settings:
            if block.kind in ("x", "p", "e"):
                rows = model.process_block(block.full, setting, self.test_phase_count)
                if block.kind in ("x", "e"):
                    rows = rows[:len(block.words)]
                result.append((setting.latency, [f"{data:016X} {phase:010X}" for data, phase in rows]))
            else:
                count = model.output_words(len(block.words), setting.spacing)
                if block.kind == "d":
                    count = len(block.words)
                result.append((setting.latency, ["- -"] * count))
        return result

    def check_corners(self):
        """Outputs of the noise-light corner blocks must re-slice to the transmitted points."""
        failures = []
        for block in self.blocks:
            if not block.corner:
                continue
            for setting in block.settings:
                rows = model.process_block(block.full, setting, self.test_phase_count)
                for w, (data, _) in enumerate(rows):
                    sliced = [(nearest_point(i), nearest_point(q)) for i, q in model.unpack_word(data)]
                    if w % setting.spacing and sliced != block.transmitted[w]:
                        failures.append((block.start, w, sliced, block.transmitted[w]))
        if failures:
            starts = sorted({start for start, *_ in failures})
            start, w, sliced, sent = failures[0]
            raise AssertionError(f"{self.name}: {len(failures)} words in blocks {starts} do not re-slice, "
                                 f"first at block {start} word {w}: {sliced} for {sent}")

    def check_unwrap(self):
        """The blocks that drift past the edge of the search must turn some words by a quarter turn."""
        checked = [block for block in self.blocks if block.unwrap]
        if not checked:
            return
        turned = 0
        words = 0
        for block in checked:
            assert block.kind == "x" and len(block.settings) == 1, f"{self.name}: block {block.start}"
            setting = block.settings[0]
            _, derotated = model.coarse_block(block.full, setting)
            quadrants = [q for _, _, q in model.search_block(derotated, setting, self.test_phase_count)]
            turned += sum(q != 0 for q in quadrants)
            words += len(quadrants)
        if turned == 0:
            raise AssertionError(f"{self.name}: the unwrap never acts in {len(checked)} blocks")
        self.notes.append(f"q != 0 on {turned} of {words} words at s = {checked[0].settings[0].step}")

    def check_turned_saturation(self):
        """Blocks that carry full-scale symbols must overflow a turned axis at the output rotation, both ways."""
        checked = [block for block in self.blocks if block.saturate]
        if not checked:
            return
        high = low = words = 0
        for block in checked:
            assert block.kind == "x" and len(block.settings) == 1, f"{self.name}: block {block.start}"
            setting = block.settings[0]
            _, derotated = model.coarse_block(block.full, setting)
            selected = model.search_block(derotated, setting, self.test_phase_count)
            for symbols, (theta, _, quadrant) in zip(derotated, selected):
                sums = [rotation_sums(y, theta)[axis] for y in symbols for axis in turned_axes(quadrant)]
                high += sum(value > 127 for value in sums)
                low += sum(value < -128 for value in sums)
                words += any(value > 127 or value < -128 for value in sums)
        if high == 0 or low == 0:
            raise AssertionError(f"{self.name}: turned axes overflow {high} times above 127 and {low} times "
                                 f"below -128")
        self.notes.append(f"turned axis beyond 8 bits in {words} words, {high} above 127 and {low} below -128")

    def write(self, folder, command_line, suffix=""):
        header = f"# generated by tests/gen_cases.py ({command_line}), do not edit"
        stim = [header] + self.lines
        expected = [header, f"k {DEFAULT_SETTING.residency}"]
        for block in self.blocks:
            alternatives = self.alternatives(block)
            expected.append(f"b {block.start} {block.kind} {len(alternatives)}")
            for latency, rows in alternatives:
                expected.append(f"a {latency} {len(rows)}")
                expected.extend(rows)
        (folder / f"{self.name}{suffix}.stim").write_text("\n".join(stim) + "\n")
        (folder / f"{self.name}{suffix}.exp").write_text("\n".join(expected) + "\n")
        return stim, expected


# RUNS

def workload(test_phase_count):
    run = Run("workload", test_phase_count, seed=11)
    run.start()
    run.traffic(run.cycle + 900, 16)
    return run


def corners(test_phase_count):
    run = Run("corners", test_phase_count, seed=12, noise=0.0, walk=0.0, drift=0.0)
    run.start()
    for phase in (0, 64, 128, 384, 960):
        run.block(33, 16, data="corner", corner=True, phase=phase)
        run.block(33, 16, data="uniform", corner=True, phase=phase)
        run.block(33, 16, data="uniform", corner=True, phase=phase, noise=2.0)
    return run


def envelope(test_phase_count):
    run = Run("envelope", test_phase_count, seed=13)
    positive = Setting(spacing_code=0, offset=45)
    negative = Setting(spacing_code=0, offset=-393)
    outside = Setting(spacing_code=0, offset=-397)
    too_close = Setting(spacing_code=0, residency=4)
    closest = Setting(spacing_code=0, residency=5)
    assert positive.buffer_delay == positive.spacing + model.ceil_div(positive.offset, 4) + model.PILOT_LEAD
    assert negative.buffer_delay + model.ceil_div(-negative.offset, 4) == 15 * (negative.spacing + 1)
    assert closest.buffer_delay == closest.spacing + model.PILOT_LEAD
    assert model.accepted(positive, test_phase_count) and model.accepted(negative, test_phase_count)
    assert model.accepted(closest, test_phase_count)
    assert not model.accepted(outside, test_phase_count) and not model.accepted(too_close, test_phase_count)

    run.start()
    first = run.ring_write(positive)
    near = run.ring_write(too_close)
    run.traffic(run.update_window(first)[0], 16)
    run.idle_until(run.update_window(first)[1])

    # D = 20 is refused, and the blocks keep k = 8
    run.traffic(near.update[1] + UPDATE_REACH + 4 * RING_IN_CORE + MARGIN, 8, pilots=(1,))
    run.ring_capture()
    second = run.ring_write(negative)
    third = run.ring_write(outside)
    last = run.ring_write(closest)

    run.idle_until(run.update_window(second)[0] - 150)
    run.traffic(run.update_window(second)[1] + 150, 8, pilots=(1,))

    run.idle_until(third.update[0] - 100)
    run.traffic(run.update_window(third)[1] + 100, 8, pilots=(1,))

    # D = P + G at f = 0, applied after a drain
    run.idle_until(last.update[1] + UPDATE_REACH + 2 * MARGIN)
    run.traffic(run.cycle + 250, 8, pilots=(1,))
    run.idle(20)
    run.ring_capture()
    run.idle(20)
    return run


def short_block(test_phase_count):
    run = Run("short_block", test_phase_count, seed=14)
    run.start()
    write = run.ring_write(Setting(spacing_code=0))
    run.traffic(run.update_window(write)[0], 16)
    run.idle_until(run.update_window(write)[1])

    run.block(9, 8)
    run.block(1, 8)
    run.block(9, 8)

    run.block(17, 8)
    run.block(5, 8)
    run.block(9, 8)

    run.block(25, 8, cut=12, gap=3)
    run.idle(4)
    run.block(17, 8)
    run.block(13, 8)
    run.block(9, 8)
    run.block(25, 8)
    run.idle(100)
    run.ring_capture()
    run.idle(20)
    return run


def update(test_phase_count):
    run = Run("update", test_phase_count, seed=15)
    run.start()
    first = Setting(window_code=3, step=6, offset=8, prior_12=1, prior_36=3, prior_60=8, prior_84=16)
    write = run.ring_write(first)
    run.ring_update()
    run.ring_capture()
    run.traffic(run.update_window(write)[1] + 200, 16)

    # W from 4 to 8, to 1 and back to 8, each change between back-to-back blocks
    wide = replace(first, window_code=7)
    narrow = replace(first, window_code=0)
    for setting in (wide, narrow, wide):
        change = run.ring_write(setting)
        run.across(change, run.update_window(change)[1] + 300, 16)

    # A second same-k update, shifted in while blocks under two older settings are in the buffer
    base = Setting(spacing_code=5, residency=191)
    later = replace(base, offset=300, step=7, window_code=2, prior_12=1, prior_36=3, prior_60=7, prior_84=15)
    last = replace(base, offset=120, step=4, window_code=5, prior_12=2, prior_36=1, prior_60=4, prior_84=10)
    assert base.buffer_delay + base.spacing == model.ADDRESS_WORDS
    assert all(model.accepted(setting, test_phase_count) for setting in (base, later, last))
    assert not model.needs_drain(base, later) and not model.needs_drain(later, last)
    deep = run.ring_write(base)
    run.traffic(deep.update[0] - 100, 16)
    run.idle_until(deep.update[1] + UPDATE_REACH + 2 * MARGIN)
    begin = len(run.blocks)

    # The middle update falls in the fourth block, so that the buffer is full of the first setting.
    commands = []
    run.when(run.write_after(run.cycle + 3 * (base.spacing + 1) + MARGIN),
             lambda: commands.append(run.ring_write(later)))
    while not commands:
        run.block(base.spacing + 1, base.spacing)
    run.across(commands[0], run.update_window(commands[0])[1], 256, pilots=(1,))

    # Its request closes at the latest this long after its first block has left.
    close = run.cycle + later.latency + 8 + ACK_RING_CYCLES * RING_IN_CORE
    run.when(run.write_after(close), lambda: commands.append(run.ring_write(last)))
    while len(commands) < 2:
        run.block(base.spacing + 1, base.spacing)
    run.across(commands[1], run.update_window(commands[1])[1] + 3 * (base.spacing + 1), 256, pilots=(1,))

    # Each block must come out differently under the other two settings, so that a wrong one shows.
    for block in run.blocks[begin:]:
        rows = [model.process_block(block.full, setting, test_phase_count) for setting in (base, later, last)]
        assert rows[0] != rows[1] and rows[1] != rows[2] and rows[0] != rows[2], \
            f"{run.name}: block at {block.start} is the same under two settings"
    run.idle(20)
    run.ring_capture()
    run.idle(20)
    return run


def core_reset(test_phase_count):
    run = Run("core_reset", test_phase_count, seed=16)
    held = Setting(window_code=3, step=7, prior_12=1, prior_36=2, prior_60=5, prior_84=12)
    run.start()
    write = run.ring_write(held)
    run.traffic(run.update_window(write)[0], 16)
    run.idle_until(run.update_window(write)[1])
    run.traffic(run.cycle + 200, 16)

    # reset in the middle of a block, then a start one cycle early
    cut = run.block(49, 16, cut=30)
    cut.malformed = False
    run.core_reset(4)
    run.idle(1)
    run.block(17, 16)
    run.block(17, 16)
    run.traffic(run.cycle + 150, 16)

    # idle reset, then a start at the first accepted cycle
    run.idle(20)
    run.core_reset(4)
    run.idle(2)
    run.block(33, 16)
    run.traffic(run.cycle + 100, 16)

    run.idle(80)
    again = run.ring_update()
    capture = run.ring_capture()
    run.idle_until(capture.edge()[1] + 2)
    run.traffic(run.update_window(again)[1] + 150, 16)

    # HOLD again after an idle core reset. A capture cycle alone puts HOLD back in SR, and the update
    # on a later edge applies it.
    run.idle(80)
    run.core_reset(4)
    run.ring_capture_alone()
    repeat = run.ring_update()
    run.idle(20)
    run.traffic(run.update_window(repeat)[0], 16)
    run.idle_until(run.update_window(repeat)[1])
    run.traffic(run.cycle + 200, 16)
    capture = run.ring_capture()
    run.idle_until(capture.edge(70)[1] + 20)

    # The read-out shifted zeros in, so an update alone after a core reset copies them and the core
    # refuses k = 0. The blocks after it keep the defaults.
    run.core_reset(4)
    run.idle(20)
    zeros = run.ring_update()
    run.traffic(run.update_window(zeros)[1] + 150, 16)
    run.idle(20)
    run.ring_capture()
    run.idle(20)

    # P = 8 written so that its update is the first ring edge after a core reset's release. The write starts
    # on an exact ring edge once the ring is idle, and the reset is released 0.25 to 1 core cycle before the
    # update edge. The core takes the request only after the hold-off, so the P = 8 blocks start 64 cycles
    # after it, on the 130th edge after the release. A P = 16 block inside the hold-off keeps the defaults.
    eight = Setting(spacing_code=0)
    assert not model.needs_drain(DEFAULT_SETTING, eight)
    previous = run.commands[-1]
    issue = run.cycle
    while True:
        queued = CORE_PERIOD * (issue - 1)
        edge = first_ring_edge_after(queued)
        update = ring_edge_position(edge + 69)
        idle = previous.first[1] + 72 <= edge
        exact = {first_ring_edge_after(queued - 0.1), first_ring_edge_after(queued + 0.1)} == {edge}
        if idle and exact and (update + 0.5) % 1 >= 0.25:
            break
        issue += 1
    run.idle_until(issue)
    write = run.ring_write(eight, exact=True)
    release = math.floor(update + 0.5)
    assert write.update == (update, update) and ring_edge_position(edge + 68) < release - 0.5 < update
    run.idle_until(release - 4)
    run.core_reset(4)
    run.idle(2)
    run.block(33, 16)
    run.idle_until(run.update_window(write)[1])
    assert run.cycle == release + HOLD_OFF + UPDATE_REACH
    run.block(9, 8)
    run.block(17, 8)
    run.traffic(run.cycle + 250, 8, pilots=(1, 2, 3))
    run.idle(20)
    run.ring_capture()
    run.idle(20)

    # A core reset 1.4 ns after the edge that acknowledges a same-k setting. The block is placed so that no
    # ring edge samples the acknowledge before the reset acts. Either the ring has seen the acknowledge and
    # the defaults stay, or the request is still open, shows as pending and is applied again.
    raced = Setting(window_code=2, step=5, prior_12=1, prior_36=3, prior_60=7, prior_84=15)
    assert not model.needs_drain(DEFAULT_SETTING, raced)
    write = run.ring_write(raced)
    run.idle_until(run.update_window(write)[1])
    acknowledge = run.cycle + raced.latency + ACK_AFTER_OUTPUT
    while ring_edges_between(acknowledge, acknowledge + 4):
        acknowledge += 1
    run.idle_until(acknowledge - raced.latency - ACK_AFTER_OUTPUT)
    run.block(33, 16)
    run.idle_until(acknowledge + 2)
    run.core_reset(4, race=True)
    run.idle(round(ACK_RING_CYCLES * RING_IN_CORE))
    run.ring_capture(pending=True)
    run.idle(HOLD_OFF + UPDATE_REACH)
    run.traffic(run.cycle + 400, 16)
    run.idle(20)
    run.ring_capture(pending=True)
    run.idle(20)
    return run


def ring_reset(test_phase_count):
    run = Run("ring_reset", test_phase_count, seed=17)
    run.start()
    write = run.ring_write(Setting(residency=12))
    run.traffic(write.update[1] + 150, 16)
    run.ring_reset(2, 3)
    run.ring_capture()
    run.traffic(run.cycle + 150, 16)

    run.idle(200)
    run.traffic(run.cycle + 200, 16)
    run.idle(20)
    run.ring_reset(2, 2)
    run.ring_capture()
    run.traffic(run.cycle + 100, 16)

    # The largest residency at P = 64 keeps a setting in flight for longer than a ring reset and a write.
    deep = Setting(spacing_code=3, residency=239)
    first = replace(deep, window_code=3, step=6, prior_36=3, prior_60=8, prior_84=16)
    second = replace(deep, window_code=5, step=5, prior_12=1, prior_84=12)
    assert model.accepted(deep, test_phase_count) and deep.buffer_delay + deep.spacing == model.ADDRESS_WORDS
    assert not model.needs_drain(deep, first) and not model.needs_drain(first, second)
    base = run.ring_write(deep)
    run.traffic(base.update[0] - 150, 16)
    run.idle_until(base.update[1] + UPDATE_REACH + 2 * MARGIN)

    # no start near the first update, so that the block after it certainly takes the setting
    early = run.ring_write(first)
    run.traffic(early.update[0] - MARGIN - 2 * deep.spacing - 2, 64, pilots=(1, 2))
    run.idle_until(early.update[1] + UPDATE_REACH + MARGIN + 1)
    applied = run.cycle
    commands = []

    # The reset drops the request before the setting has reached every unit, and the next update
    # must wait for it. Starts keep coming, so a block would show a setting taken early.
    def reset_and_write():
        commands.append(run.ring_reset(2, 3))
        commands.append(run.ring_write(second))

    run.block(deep.spacing + 1, 64, during=(2 * MARGIN, reset_and_write))
    late = commands[-1]
    run.traffic(late.update[1] + MARGIN, 64, pilots=(1, 2))
    run.traffic(applied + deep.latency + UPDATE_REACH + 400, 64, pilots=(1,))
    run.ring_capture()
    run.idle(20)

    # A same-k setting waits for a start, and a ring reset drops its request. With the next start well after
    # the request falls, the blocks keep S2. Written again and dropped the same way, it races the next block,
    # which starts on the third core edge after the fall, within the 3 cycles in which it may still take the
    # setting. That block and every block after it must show the same one of the two settings.
    raced = replace(deep, window_code=2, step=4, prior_12=2, prior_36=1, prior_60=4, prior_84=10)
    assert not model.needs_drain(second, raced)
    write = run.ring_write(raced)
    run.traffic(run.update_window(write)[0], 64, pilots=(1,))
    run.idle_until(run.update_window(write)[1] + 10)
    reset = run.ring_reset(2, 3)
    run.idle_until(reset.edge(REQUEST_FALL)[1] + RACE_SPAN + 20)
    run.traffic(run.cycle + 300, 64, pilots=(1,))

    write = run.ring_write(raced)
    run.traffic(run.update_window(write)[0], 64, pilots=(1,))
    run.idle_until(run.update_window(write)[1] + 10)
    reset = run.ring_reset(2, 3, race=True)
    fall = ring_edge_position(reset.first[0] + REQUEST_FALL)
    start = math.ceil(fall) + 2
    assert 0 < start - fall <= RACE_SPAN
    run.idle_until(start)
    run.traffic(run.cycle + 700, 64, pilots=(1,))
    run.idle(20)
    run.ring_capture(pending=True)
    run.idle(20)
    return run


def idle_reset(test_phase_count):
    run = Run("idle_reset", test_phase_count, seed=18)
    run.start()
    run.traffic(run.cycle + 300, 16)
    run.block(33, 16, cut=20, gap=2)
    run.idle(100)
    run.core_reset(4)
    run.idle(20)
    run.traffic(run.cycle + 300, 16)
    return run


def step(test_phase_count):
    run = Run("step", test_phase_count, seed=19)
    largest = model.largest_step(test_phase_count)
    wide = Setting(spacing_code=5, residency=67, step=largest)
    assert model.accepted(wide, test_phase_count) and (test_phase_count - 1) * largest > model.MAX_TEST_SPAN // 2
    run.start()
    write = run.ring_write(wide)
    run.traffic(write.update[0] - 150, 16)

    # The residency change is applied on an idle slice, so its request closes at once and a repeat is taken.
    run.idle_until(write.update[1] + UPDATE_REACH + ACK_RING_CYCLES * RING_IN_CORE + 2 * MARGIN)
    run.ring_update()
    run.ring_capture()

    # bumps past both edges of the search, with full-scale symbols on turned words
    clip = full_scale(wide, test_phase_count, every=16)
    for excursion in (170, -170, 200, -200):
        run.block(257, 256, unwrap=True, excursion=excursion, adjust=clip)

    # Only from B = 10 on does the 5-bit step reach past the span limit.
    if largest < 31:
        over = replace(wide, step=largest + 1)
        assert not model.accepted(over, test_phase_count)
        refuse = run.ring_write(over)
        run.idle_until(refuse.update[0] - 100)
        run.block(257, 256, unwrap=True, excursion=170)
        assert run.cycle > refuse.update[1] + UPDATE_REACH + 4 * RING_IN_CORE + MARGIN
        run.ring_capture()
    run.idle(20)
    return run


def spacing(test_phase_count):
    run = Run("spacing", test_phase_count, seed=20)
    eight = Setting(spacing_code=0, window_code=0)
    widest = Setting(spacing_code=5, residency=67)
    unaddressable = Setting(spacing_code=5, residency=192)
    assert not model.accepted(unaddressable, test_phase_count)
    assert unaddressable.buffer_delay + unaddressable.spacing == model.ADDRESS_WORDS + 4
    assert model.accepted(replace(unaddressable, residency=191), test_phase_count)
    run.start()
    first = run.ring_write(eight)
    second = run.ring_write(widest)
    third = run.ring_write(unaddressable)
    run.traffic(run.update_window(first)[0], 16, gaps=(1, 2, 5, 17, 40))
    run.idle_until(run.update_window(first)[1])
    run.traffic(second.update[0] - 150, 8, pilots=(1, 2, 3), gaps=(0, 1, 3, 9, 30))

    # residency change waits for the drain
    run.idle_until(second.update[1] + UPDATE_REACH + 2 * MARGIN)
    run.block(257, 256)
    run.block(257, 256)
    run.idle(7)
    run.block(257, 256)

    # refused by the address rule alone, and P = 256 stays
    run.idle_until(third.update[0] - 100)
    run.block(257, 256)
    run.idle_until(third.update[1] + UPDATE_REACH + 4 * RING_IN_CORE + MARGIN)
    run.ring_capture()
    run.block(257, 256)
    return run


def offset(test_phase_count):
    run = Run("offset", test_phase_count, seed=21)
    trailing = Setting(offset=-500)
    leading = Setting(spacing_code=0, offset=48)
    assert not model.needs_drain(DEFAULT_SETTING, trailing) and model.needs_drain(trailing, leading)
    run.start()
    run.ring_write(trailing)
    second = run.ring_write(leading)
    run.traffic(second.update[1] + UPDATE_REACH + 200, 16, pilots=(1, 2, 3, 4), gaps=(0, 0, 3, 17, 40))

    # The P = 8 setting waits for this drain, because the old pilots would not fit the queue beside it.
    run.idle(DEFAULT_SETTING.latency + 30)
    run.traffic(run.cycle + 250, 8, pilots=(2, 3, 4, 6))

    # With f = -6 the second word of a block straddles its first pilot, and the pilot two
    # ahead of it is not yet measured when the word is read. Neither may count as late.
    straddle = run.ring_write(Setting(offset=-6))
    run.traffic(run.update_window(straddle)[0], 8, pilots=(2, 3, 4, 6))
    run.idle_until(run.update_window(straddle)[1])
    run.traffic(run.cycle + 300, 16, pilots=(1, 2, 3, 4))
    run.idle(100)
    run.ring_capture()
    run.idle(20)
    return run


def overflow(test_phase_count):
    run = Run("overflow", test_phase_count, seed=22, drift=0.1)
    # The offset and the drift leave a residual near -10 after the coarse derotation, so that most words
    # select test phase 0 (-6) and depend on that bank entry.
    leading = Setting(spacing_code=2, residency=100, step=2, offset=96)
    other = replace(leading, step=4, window_code=3, prior_36=3)
    eight = Setting(spacing_code=0, residency=32)
    assert model.accepted(leading, test_phase_count) and not model.needs_drain(leading, other)
    assert model.accepted(eight, test_phase_count) and model.needs_drain(other, eight)
    run.start()
    run.ring_write(leading)
    second = run.ring_write(other)

    # Thirty-three blocks of one word at the defaults, then a well-formed block, back to back. The random
    # state is put back afterwards, so that the traffic after them does not depend on them.
    state = run.rng.getstate()
    run.idle(20)
    for _ in range(33):
        run.block(1, 16)
    run.block(17, 16)
    run.rng.setstate(state)
    run.idle_until(second.update[0] - 350)
    run.traffic(run.update_window(second)[1] + 2 * 65, 32, pilots=(1, 2))

    # A ring reset after the same-k setting is applied, while the old blocks are still in the buffer,
    # then an update of the cleared shift register, which the envelope refuses.
    run.ring_reset(2, 3)
    run.ring_update()
    run.traffic(run.cycle + 300, 32, pilots=(1, 2))

    # The residency change is taken while P = 32 traffic goes on, and waits for the gap after it.
    third = run.ring_write(eight)
    run.traffic(third.update[1] + UPDATE_REACH + 100, 32, pilots=(1, 2))
    run.idle(other.latency + 40)

    # Forty blocks without a second pilot between two well-formed ones, back to back, then with one idle
    # cycle between them, then forty blocks of P words. Before short blocks gave their queue entries
    # back, the first forty filled the queue.
    run.block(9, 8)
    for _ in range(40):
        run.block(1, 8)
    run.block(9, 8)
    run.traffic(run.cycle + 100, 8, pilots=(1, 2))

    run.block(9, 8)
    for index in range(40):
        run.block(1, 8)
        run.idle(1 if index < 39 else 0)
    run.block(9, 8)
    run.traffic(run.cycle + 100, 8, pilots=(1, 2))

    run.block(9, 8)
    for _ in range(40):
        run.block(8, 8)
    run.block(9, 8)
    run.traffic(run.cycle + 300, 8, pilots=(1, 2))

    # back-to-back blocks of P + 1 words, which fill the queue up to its bound
    run.traffic(run.cycle + 2 * eight.buffer_delay + 100, 8, pilots=(1,))
    run.idle(20)
    run.ring_capture()
    run.idle(20)
    return run


RUNS = (workload, corners, envelope, short_block, update, core_reset, ring_reset, idle_reset, step, spacing, offset,
        overflow)


# MODEL CHECK

def check_identity(test_phase_count):
    """With no noise and no carrier phase every block must come out as sent, at phase 0."""
    rng = random.Random(1)
    for spacing_code in (0, 1, 2):
        setting = Setting(spacing_code=spacing_code)
        for length in (setting.spacing + 1, 3 * setting.spacing + 1):
            sent = []
            for w in range(length):
                if w % setting.spacing == 0:
                    sent.append(model.pilot_symbols(w // setting.spacing))
                else:
                    sent.append([(rng.choice(model.GRID_LEVELS) * rng.choice((1, -1)),
                                  rng.choice(model.GRID_LEVELS) * rng.choice((1, -1)))
                                 for _ in range(model.LANES)])
            rows = model.process_block([model.pack_word(symbols) for symbols in sent], setting, test_phase_count)
            for symbols, (data, phase) in zip(sent, rows):
                assert model.unpack_word(data) == symbols and phase == 0, "model changes a clean block"


# FORMAT CHECK

STIM_PATTERNS = (
    re.compile(r"w [01] [01] [0-9A-F]{16}"),
    re.compile(r"i [1-9][0-9]*"),
    re.compile(r"cr [1-9][0-9]*"),
    re.compile(r"rr [1-9][0-9]* [0-9]+"),
    re.compile(r"rw [0-7][0-9A-F]{15}"),
    re.compile(r"ru"),
    re.compile(r"rk"),
    re.compile(r"rc [0-9A-F]{18} [0-9A-F]{18}( [0-9A-F]{18})?"),
    re.compile(r"end"),
)


def check_files(name, stim, expected):
    """Assert the invariants of the vector format on one run's files."""
    assert stim[0].startswith("# ") and expected[0].startswith("# "), name
    lines = stim[1:]
    assert lines[0].startswith("cr ") and lines[1].startswith("rr "), name
    assert lines[-1] == "end" and lines.count("end") == 1, name
    cycles = []
    for line in lines:
        assert any(pattern.fullmatch(line) for pattern in STIM_PATTERNS), f"{name}: bad line {line!r}"
        fields = line.split()
        if fields[0] == "w":
            cycles.append((fields[1] == "1", fields[2] == "1"))
        elif fields[0] in ("i", "cr"):
            cycles.extend([(False, False)] * int(fields[1]))
        elif fields[0] == "rc":
            mask = int(fields[2], 16)
            for value in fields[1:2] + fields[3:]:
                assert mask < 1 << model.RING_BITS and int(value, 16) & ~mask == 0, f"{name}: {line}"
        assert not (cycles and cycles[-1][1] and not cycles[-1][0]), f"{name}: start without valid"
    starts = [c for c, (valid, start) in enumerate(cycles) if valid and start]

    assert re.fullmatch(r"k [0-9]+", expected[1]), name
    row = 2
    seen = []
    busy = {}
    while row < len(expected):
        header = expected[row].split()
        assert header[0] == "b" and len(header) == 4 and header[2] in "xmdpe", f"{name}: {expected[row]}"
        start, kind, count = int(header[1]), header[2], int(header[3])
        assert 1 <= count <= 2 and (kind != "p" or count == 1) and (kind != "e" or count == 2), \
            f"{name}: block {start}"
        assert not seen or start > seen[-1], f"{name}: block {start} out of order"
        assert cycles[start] == (True, True), f"{name}: block {start} has no start word"
        seen.append(start)
        row += 1
        run_length = 1
        while start + run_length < len(cycles) and cycles[start + run_length] == (True, False):
            run_length += 1
        for alternative in range(count):
            latency, words = (int(value) for value in expected[row].split()[1:])
            assert expected[row].startswith("a ") and (latency - 26) % 4 == 0 and 26 <= latency <= 4 * 255 + 26
            row += 1
            for line in expected[row:row + words]:
                if kind in "md":
                    assert line == "- -", f"{name}: block {start}"
                elif kind == "p" and line == "- -":
                    pass
                else:
                    assert re.fullmatch(r"[0-9A-F]{16} [0-9A-F]{10}", line), f"{name}: block {start}"
            if kind in "xe":
                assert words == run_length, f"{name}: block {start} has {words} words, sent {run_length}"
            if kind in "xme":
                for cycle in range(start + latency, start + latency + words):
                    owner = busy.setdefault((alternative, cycle), start)
                    assert owner == start, f"{name}: blocks {owner} and {start} overlap at the output"
            row += words
    assert seen == starts, f"{name}: start words and expected blocks differ"
    return len(cycles)


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors from the reference model.")
    parser.add_argument("--test-phases", type=int, required=True, help="TEST_PHASES (B), 6 to 12")
    parser.add_argument("--only", nargs="+", help="write only these runs")
    parser.add_argument("--core-period", type=float, default=LOCKED_CORE_PERIOD,
                        help="core clock period in ns that the bench runs at (default 0.941)")
    parser.add_argument("--suffix", default="",
                        help="appended to each run's file names, as in NAME_1g125.stim")
    args = parser.parse_args()
    if not 6 <= args.test_phases <= 12:
        parser.error("--test-phases must lie from 6 to 12")
    if not 0.5 <= args.core_period < RING_PERIOD:
        parser.error("--core-period must lie from 0.5 ns to below the ring period")
    if args.core_period != LOCKED_CORE_PERIOD and not args.suffix:
        parser.error("vectors at another core period than 0.941 ns need a --suffix, beside the locked ones")

    global CORE_PERIOD, RING_IN_CORE
    CORE_PERIOD = args.core_period
    RING_IN_CORE = RING_PERIOD / CORE_PERIOD

    check_identity(args.test_phases)
    CASES.mkdir(parents=True, exist_ok=True)
    command_line = f"--test-phases {args.test_phases}"
    if args.core_period != LOCKED_CORE_PERIOD or args.suffix:
        command_line += f" --core-period {args.core_period:g} --suffix {args.suffix}"
    for builder in RUNS:
        if args.only and builder.__name__ not in args.only:
            continue
        run = builder(args.test_phases)
        run.finish()
        stim, expected = run.write(CASES, command_line, args.suffix)
        cycles = check_files(run.name, stim, expected)
        kinds = "".join(block.kind for block in run.blocks)
        two_way = sum(len(block.settings) == 2 and block.kind != "e" for block in run.blocks)
        print(f"{run.name:12s} {cycles:5d} cycles {len(run.blocks):4d} blocks "
              f"x{kinds.count('x')} m{kinds.count('m')} d{kinds.count('d')} p{kinds.count('p')} "
              f"e{kinds.count('e')} two-way {two_way} ring {len(run.commands)}")
        for note in run.notes:
            print(f"{'':12s} {note}")


if __name__ == "__main__":
    main()
