# Hodder-GTL reference model

from dataclasses import dataclass, field

EVENT_WORDS = 12
EVENT_CANDIDATES = 24
WINDOW_CYCLES = 14
IDLE_CLOSE = 3
START_SPACING = 32
MENU_STEPS = 32
LATENCY_LIMIT = 52
MALFORMED_LATENCY_LIMIT = 84
VERSION = 0x02

# Nominal stage offsets from the first instruction's C0
OPERAND_SELECT_STAGE = 2
OUTPUT_STAGE = 13

# Register map
CTRL = 0x0000
STATUS = 0x0004
CONFIG = 0x0008
INFO = 0x000C
EVENT_COUNT = 0x0010
SHORT_COUNT = 0x0014
DROP_COUNT = 0x0018
STRAY_COUNT = 0x001C
REDUCE_BASE = 0x0100
INSTRUCTION_BASE = 0x1000
LOOKUP_BASE = 0x2000
PARAMETER_BASE = 0x8000

COSH = 0
COS = 1

CONFIG_RESET = 0x300
COUNTER_MAX = 0xFFFF


def reduce_address(bit):
    return REDUCE_BASE + 4 * bit


def instruction_address(index, half):
    return INSTRUCTION_BASE + 8 * index + 4 * half


def lookup_address(cluster, table, index):
    return LOOKUP_BASE + 0x800 * cluster + 0x400 * table + 4 * index


def parameter_address(unit, index):
    return PARAMETER_BASE + 0x400 * unit + 4 * index


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Candidate fields

@dataclass(frozen=True)
class Candidate:
    pt: int
    eta: int
    phi: int
    quality: int
    charge: int

    @staticmethod
    def decode(word):
        return Candidate(
            pt=word & 0xFFF,
            eta=signed(word >> 12, 8),
            phi=(word >> 20) & 0xFF,
            quality=(word >> 28) & 0x7,
            charge=(word >> 31) & 0x1,
        )

    def encode(self):
        assert 0 <= self.pt <= 0xFFF
        assert -128 <= self.eta <= 127
        assert 0 <= self.phi <= 0xFF
        assert 0 <= self.quality <= 7
        assert self.charge in (0, 1)
        return (self.pt
                | ((self.eta & 0xFF) << 12)
                | (self.phi << 20)
                | (self.quality << 28)
                | (self.charge << 31))


def candidate_word(pt, eta, phi, quality, charge):
    return Candidate(pt, eta, phi, quality, charge).encode()


# Instruction word

@dataclass(frozen=True)
class Instruction:
    select_a: tuple
    select_b: tuple
    mask: tuple
    fold: int
    group: int
    last: int

    @staticmethod
    def decode(word):
        return Instruction(
            select_a=(word & 0x1F, (word >> 10) & 0x1F),
            select_b=((word >> 5) & 0x1F, (word >> 15) & 0x1F),
            mask=((word >> 20) & 0x3FF, (word >> 30) & 0x3FF),
            fold=(word >> 40) & 1,
            group=(word >> 41) & 7,
            last=(word >> 44) & 1,
        )

    def encode(self):
        for value in self.select_a + self.select_b:
            assert 0 <= value < 32
        for value in self.mask:
            assert 0 <= value < 1024
        return (self.select_a[0]
                | (self.select_b[0] << 5)
                | (self.select_a[1] << 10)
                | (self.select_b[1] << 15)
                | (self.mask[0] << 20)
                | (self.mask[1] << 30)
                | (self.fold << 40)
                | (self.group << 41)
                | (self.last << 44))


def instruction_word(select_a0, select_b0, select_a1, select_b1, mask0, mask1,
                     fold=0, group=0, last=0):
    return Instruction((select_a0, select_a1), (select_b0, select_b1),
                       (mask0, mask1), fold, group, last).encode()


# Parameter word

MODE_SINGLE = 0
MODE_PAIR = 1
MODE_MASS = 2
MODE_NEVER = 3


def _count_fields(count, count_min):
    assert 0 <= count_min <= 15
    return (int(bool(count)) << 2) | (count_min << 3)


def param_single(pt_min, eta_max, quality_min=0, charge=0, count=0, count_min=0):
    assert 0 <= pt_min <= 0xFFF and 0 <= eta_max <= 0x7F
    assert 0 <= quality_min <= 7 and 0 <= charge <= 3
    return (MODE_SINGLE | _count_fields(count, count_min)
            | (pt_min << 7) | (eta_max << 19) | (quality_min << 26) | (charge << 29))


def param_pair(pt_min8, deta_max, dphi_max, opposite=0, count=0, count_min=0):
    assert 0 <= pt_min8 <= 0xFF and 0 <= deta_max <= 0xFF and 0 <= dphi_max <= 0xFF
    return (MODE_PAIR | _count_fields(count, count_min)
            | (pt_min8 << 7) | (deta_max << 15) | (dphi_max << 23) | (int(bool(opposite)) << 31))


def param_mass(threshold, shift, sense=0, quality_min=0, count=0, count_min=0):
    assert 0 <= threshold <= 0xFFFF and 0 <= shift <= 31 and 0 <= quality_min <= 7
    return (MODE_MASS | _count_fields(count, count_min)
            | (threshold << 7) | (shift << 23) | (int(bool(sense)) << 28) | (quality_min << 29))


def param_never(count=0, count_min=0):
    return MODE_NEVER | _count_fields(count, count_min)


def unit_pass(param, a, b, cosh_table, cos_table, lookup_use=None):
    """Return the pass bit of one unit for operands a and b (Candidate)."""
    mode = param & 3
    if mode == MODE_SINGLE:
        pt_min = (param >> 7) & 0xFFF
        eta_max = (param >> 19) & 0x7F
        quality_min = (param >> 26) & 0x7
        charge_rule = (param >> 29) & 0x3
        charge_ok = (charge_rule in (0, 3)
                     or (charge_rule == 1 and a.charge == 0)
                     or (charge_rule == 2 and a.charge == 1))
        return int(a.pt >= pt_min and abs(a.eta) <= eta_max
                   and a.quality >= quality_min and charge_ok)
    if mode == MODE_PAIR:
        pt_min = ((param >> 7) & 0xFF) * 16
        deta_max = (param >> 15) & 0xFF
        dphi_max = (param >> 23) & 0xFF
        opposite = (param >> 31) & 1
        d = (a.phi - b.phi) % 256
        dphi = min(d, 256 - d)
        return int(a.pt >= pt_min and b.pt >= pt_min
                   and abs(a.eta - b.eta) <= deta_max and dphi <= dphi_max
                   and (not opposite or a.charge != b.charge))
    if mode == MODE_MASS:
        threshold = (param >> 7) & 0xFFFF
        shift = (param >> 23) & 0x1F
        sense = (param >> 28) & 1
        quality_min = (param >> 29) & 0x7
        value = mass_value(a, b, shift, cosh_table, cos_table, lookup_use)
        compare = value < threshold if sense else value >= threshold
        return int(compare and a.quality >= quality_min and b.quality >= quality_min)
    return 0


def mass_product(a, b, cosh_table, cos_table, lookup_use=None):
    """Return pT1 * pT2 * max(0, COSH[|deta|] - COS[dphi]) as the 41-bit product."""
    eta_index = abs(a.eta - b.eta)
    phi_index = (a.phi - b.phi) % 256
    if lookup_use is not None:
        lookup_use.add((COSH, eta_index))
        lookup_use.add((COS, phi_index))
    cosh_value = cosh_table[eta_index]
    cos_value = cos_table[phi_index]
    if cosh_value is None or cos_value is None:
        raise LookupError("lookup entry used before it was loaded")
    difference = max(0, (cosh_value & 0xFFFF) - signed(cos_value, 16))
    return a.pt * b.pt * difference


def mass_value(a, b, shift, cosh_table, cos_table, lookup_use=None):
    value = mass_product(a, b, cosh_table, cos_table, lookup_use) >> shift
    return 0xFFFF if value > 0xFFFF else value


# Tables and configuration

class Tables:
    """Table contents as the APB map sees them; None marks an entry never loaded."""

    def __init__(self, units):
        assert units in (12, 16, 20)
        self.units = units
        self.instructions = [None] * 256
        self.parameters = [[None] * 256 for _ in range(units)]
        self.lookup = {(c, t): [None] * 256 for c in (0, 1) for t in (COSH, COS)}

    def copy(self):
        other = Tables(self.units)
        other.instructions = list(self.instructions)
        other.parameters = [list(row) for row in self.parameters]
        other.lookup = {key: list(row) for key, row in self.lookup.items()}
        return other

    def cluster_of(self, unit):
        return unit // (self.units // 2)


@dataclass
class Config:
    menu: int = 0
    enable: tuple = (1, 1)

    def encode(self):
        return self.menu | (self.enable[0] << 8) | (self.enable[1] << 9)

    @staticmethod
    def decode(word):
        return Config(word & 7, ((word >> 8) & 1, (word >> 9) & 1))


def reduce_field_mask(units):
    return ((1 << units) - 1) | (1 << 31)


READ_ONLY = (STATUS, INFO, EVENT_COUNT, SHORT_COUNT, DROP_COUNT, STRAY_COUNT)
COUNTERS = (EVENT_COUNT, SHORT_COUNT, DROP_COUNT, STRAY_COUNT)

# Version 0x02 wraps the decision count, so that a rate is a difference of two reads; the error counts saturate
WRAPPING = (EVENT_COUNT,)


def counter_value(name, count):
    """Return what a counter reads after `count` increments since the core reset."""
    if name in WRAPPING:
        return count % (COUNTER_MAX + 1)
    return min(count, COUNTER_MAX)


def decisions_between(previous, current):
    """Decisions between two EVENT_COUNT reads less than one wrap apart, with no core reset between them."""
    return (current - previous) % (COUNTER_MAX + 1)


class Registers:
    """APB view of the block: address decode, access rules, registers and tables."""

    def __init__(self, units, tables=None):
        self.units = units
        self.tables = tables if tables is not None else Tables(units)
        self.halves = {}
        self.core_reset()

    def core_reset(self):
        self.run = 0
        self.config = Config.decode(CONFIG_RESET)
        self.reduce = [0] * 64
        self.counters = {name: 0 for name in COUNTERS}

    def decode(self, address):
        """Return (kind, detail) for a byte address; paddr[1:0] is ignored."""
        address &= 0xFFFC
        if address in (CTRL, CONFIG) + READ_ONLY:
            return "register", address
        if REDUCE_BASE <= address < REDUCE_BASE + 4 * 64:
            return "reduce", (address - REDUCE_BASE) >> 2
        if INSTRUCTION_BASE <= address < INSTRUCTION_BASE + 8 * 256:
            offset = address - INSTRUCTION_BASE
            return "instruction", (offset >> 3, (offset >> 2) & 1)
        if LOOKUP_BASE <= address < LOOKUP_BASE + 0x1000:
            offset = address - LOOKUP_BASE
            return "lookup", ((offset >> 11) & 1, (offset >> 10) & 1, (offset >> 2) & 0xFF)
        if PARAMETER_BASE <= address < PARAMETER_BASE + 0x400 * self.units:
            offset = address - PARAMETER_BASE
            return "parameter", (offset >> 10, (offset >> 2) & 0xFF)
        return "unmapped", None

    def response(self, address, write, stopped):
        """Return 0 when an access completes with OKAY and 1 when it gets pslverr."""
        kind, detail = self.decode(address)
        if kind == "unmapped":
            return 1
        if kind == "register":
            if detail in READ_ONLY:
                return 1 if write else 0
            if detail == CTRL:
                return 0
            return 0 if stopped else 1
        if not stopped:
            return 1
        if kind == "lookup":
            return 0 if self.config.enable[detail[0]] else 1
        if kind == "parameter":
            return 0 if self.config.enable[self.tables.cluster_of(detail[0])] else 1
        return 0

    def write(self, address, data, stopped=True):
        """Apply an APB write; return its response (0 OKAY, 1 pslverr)."""
        response = self.response(address, True, stopped)
        if response:
            return response
        kind, detail = self.decode(address)
        data &= 0xFFFFFFFF
        if kind == "register":
            if detail == CTRL:
                self.run = data & 1
            else:
                self.config = Config.decode(data)
        elif kind == "reduce":
            self.reduce[detail] = data & reduce_field_mask(self.units)
        elif kind == "instruction":
            index, half = detail
            halves = self.halves.setdefault(index, [None, None])
            word = self.tables.instructions[index]
            if word is not None:
                halves = [word & 0xFFFFFFFF, word >> 32]
            halves[half] = data
            self.halves[index] = halves
            if None not in halves:
                self.tables.instructions[index] = halves[0] | (halves[1] << 32)
        elif kind == "lookup":
            cluster, table, index = detail
            self.tables.lookup[(cluster, table)][index] = data & 0xFFFF
        else:
            unit, index = detail
            self.tables.parameters[unit][index] = data
        return 0

    def read(self, address, stopped=True, status=1):
        """Return (response, data) of an APB read; pslverr reads as zero."""
        response = self.response(address, False, stopped)
        if response:
            return response, 0
        kind, detail = self.decode(address)
        if kind == "register":
            if detail == CTRL:
                return 0, self.run
            if detail == STATUS:
                return 0, status
            if detail == CONFIG:
                return 0, self.config.encode()
            if detail == INFO:
                return 0, self.units | (VERSION << 8)
            return 0, counter_value(detail, self.counters[detail])
        if kind == "reduce":
            return 0, self.reduce[detail]
        if kind == "instruction":
            index, half = detail
            word = self.tables.instructions[index]
            if word is not None:
                return 0, (word >> (32 * half)) & 0xFFFFFFFF
            value = self.halves.get(index, [None, None])[half]
            if value is None:
                raise LookupError("instruction %d read before it was loaded" % index)
            return 0, value
        if kind == "lookup":
            cluster, table, index = detail
            value = self.tables.lookup[(cluster, table)][index]
        else:
            unit, index = detail
            value = self.tables.parameters[unit][index]
        if value is None:
            raise LookupError("table entry at 0x%04x read before it was loaded" % address)
        return 0, value


# Event evaluation

def menu_length(tables, menu):
    """Number of instructions that one event of a menu issues."""
    for step in range(MENU_STEPS):
        word = tables.instructions[menu * MENU_STEPS + step]
        if word is None:
            raise LookupError("menu %d step %d used before it was loaded" % (menu, step))
        if Instruction.decode(word).last:
            return step + 1
    return MENU_STEPS


@dataclass
class Usage:
    """Table entries that decide an event, so that the bench loads exactly these."""
    instructions: set = field(default_factory=set)
    parameters: set = field(default_factory=set)
    lookup: set = field(default_factory=set)


def event_candidates(words):
    """Return the 24 candidates of an event; words never received read as zero."""
    padded = list(words) + [0] * (EVENT_WORDS - len(words))
    candidates = []
    for word in padded:
        candidates.append(Candidate.decode(word & 0xFFFFFFFF))
        candidates.append(Candidate.decode(word >> 32))
    return candidates


def unit_results(tables, config, candidates, usage=None, trace=None):
    """Yield (step, instruction, results) for every folding instruction of the menu."""
    units = tables.units
    local_units = units // 2
    zero = Candidate.decode(0)

    # Start every event with empty counts. The cases fold at the last step of
    # every menu, so an implementation that keeps counts across events agrees.
    hits = [0] * units
    length = menu_length(tables, config.menu)
    for step in range(length):
        address = config.menu * MENU_STEPS + step
        if usage is not None:
            usage.instructions.add(address)
        instruction = Instruction.decode(tables.instructions[address])
        results = 0
        for cluster in (0, 1):
            if not config.enable[cluster]:
                continue
            select_a = instruction.select_a[cluster]
            select_b = instruction.select_b[cluster]
            operand_a = candidates[select_a] if select_a < EVENT_CANDIDATES else zero
            operand_b = candidates[select_b] if select_b < EVENT_CANDIDATES else zero
            cosh_table = tables.lookup[(cluster, COSH)]
            cos_table = tables.lookup[(cluster, COS)]
            for local in range(local_units):
                unit = cluster * local_units + local
                enabled = (instruction.mask[cluster] >> local) & 1
                if not enabled and not instruction.fold:
                    continue
                param = tables.parameters[unit][address]
                if param is None:
                    raise LookupError("unit %d parameter %d used before it was loaded" % (unit, address))
                if usage is not None:
                    usage.parameters.add((unit, address))
                passed = 0
                if enabled:
                    lookup_use = set()
                    passed = unit_pass(param, operand_a, operand_b, cosh_table, cos_table, lookup_use)
                    if usage is not None and (param & 3) == MODE_MASS:
                        for table, index in lookup_use:
                            usage.lookup.add((cluster, table, index))
                    if trace is not None:
                        trace.append((step, unit, passed))
                hits[unit] = min(15, hits[unit] + passed)
                if instruction.fold:
                    count_mode = (param >> 2) & 1
                    count_min = (param >> 3) & 0xF
                    needed = count_min if count_mode else 1
                    if hits[unit] >= needed:
                        results |= 1 << unit
                    hits[unit] = 0
        if instruction.fold:
            yield step, instruction, results


def reduce_group(reduce, units, group, results):
    """Return the eight algorithm bits of one fold, in place in a 64-bit word."""
    bits = 0
    for position in range(8):
        bit = 8 * group + position
        entry = reduce[bit]
        mask = entry & ((1 << units) - 1)
        if entry >> 31:
            value = int(mask != 0 and (results & mask) == mask)
        else:
            value = int((results & mask) != 0)
        bits |= value << bit
    return bits


def evaluate_event(tables, reduce, config, words, usage=None, trace=None):
    """Return the 64-bit algorithm word of one event from its object words."""
    candidates = event_candidates(words)
    accumulator = 0
    for _, instruction, results in unit_results(tables, config, candidates, usage, trace):
        accumulator |= reduce_group(reduce, tables.units, instruction.group, results)
    return accumulator


# Framing of the object stream

@dataclass
class Opening:
    """One obj_first that the framer took, with what the pins decide about it."""
    number: int
    first: int
    words: list
    word_cycles: list
    close: int = None
    reason: str = None

    @property
    def last_word(self):
        return self.word_cycles[-1]

    @property
    def short(self):
        return len(self.words) < EVENT_WORDS


def frame_events(pins, resets=(), end=None):
    """Frame an object stream and return (openings, stray word cycles).

    pins maps a cycle to (valid, first, event, data) on the pins in that cycle.
    resets lists (assert_cycle, release_cycle) of core_rst_n: pins in cycles
    assert_cycle .. release_cycle + 2 are ignored and an open event is lost.
    """
    cycles = sorted(pins)
    if not cycles:
        return [], []
    if end is None:
        end = cycles[-1] + WINDOW_CYCLES + 2
    ignored = set()
    for assert_cycle, release_cycle in resets:
        ignored.update(range(assert_cycle, release_cycle + 3))
    openings = []
    strays = []
    current = None
    idle_run = 0
    for cycle in range(cycles[0], end + 1):
        if cycle in ignored:
            if current is not None:
                current.close = cycle
                current.reason = "reset"
                current = None
            continue
        valid, first, event, data = pins.get(cycle, (0, 0, 0, 0))
        if valid and first:
            if current is not None:
                current.close = cycle
                current.reason = "first"
            current = Opening(event, cycle, [data], [cycle])
            openings.append(current)
            idle_run = 0
        elif valid:
            if current is None:
                strays.append(cycle)
            else:
                current.words.append(data)
                current.word_cycles.append(cycle)
                idle_run = 0
        elif current is not None:
            # An obj_first without obj_valid counts as idle here; the cases
            # drive one only while no event is open
            idle_run += 1
        if current is not None:
            reason = None
            if len(current.words) == EVENT_WORDS:
                reason = "words"
            elif idle_run == IDLE_CLOSE:
                reason = "idle"
            elif cycle == current.first + WINDOW_CYCLES - 1:
                reason = "window"
            if reason is not None:
                current.close = cycle
                current.reason = reason
                current = None
    if current is not None:
        raise ValueError("stream ends with an open event from cycle %d" % current.first)
    return openings, strays


# Event-level timing

@dataclass(frozen=True)
class Offsets:
    """Cycles that an implementation adds to the nominal pipeline."""
    release: int = 0
    decision: int = 0


@dataclass
class Outcome:
    opening: Opening
    accepted: bool = False
    reason: str = None
    start: int = None
    length: int = None
    decision: int = None
    lost: bool = False


def schedule(openings, run_at, length_at, offsets=Offsets(), resets=()):
    """Decide acceptance, start and decision cycle of every opening.

    run_at(opening) gives the run bit seen at its first word, length_at(cycle)
    the menu length at a start. A core reset (assert_cycle, release_cycle) frees
    both banks and loses every decision not out by assert_cycle + 1.
    """
    effects = sorted(assert_cycle + 2 for assert_cycle, _ in resets)
    banks = [None, None]
    previous_start = None
    outcomes = []
    for opening in openings:
        while effects and effects[0] <= opening.first:
            effects.pop(0)
            banks = [None, None]
            previous_start = None
        outcome = Outcome(opening)
        outcomes.append(outcome)
        free = [index for index in (0, 1) if banks[index] is None or banks[index] < opening.first]
        if not run_at(opening):
            outcome.reason = "run"
            continue
        if not free:
            outcome.reason = "banks"
            continue
        outcome.accepted = True
        if opening.reason == "reset":
            outcome.lost = True
            banks[free[0]] = effects[0] if effects else opening.close
            continue
        start = opening.close + 1
        if previous_start is not None:
            start = max(start, previous_start + START_SPACING)
        length = length_at(start)
        outcome.start = start
        outcome.length = length
        outcome.decision = start + length - 1 + OUTPUT_STAGE + offsets.decision
        banks[free[0]] = start + length - 1 + OPERAND_SELECT_STAGE + offsets.release
        previous_start = start
        if effects and outcome.decision >= effects[0]:
            outcome.lost = True
    return outcomes


def nominal_latency(outcome):
    return outcome.decision - outcome.opening.last_word


def contract_flags(openings, quiet=96):
    """Return, for each opening, whether the stream kept the contract up to it.

    An event is inside the contract when it has 12 words within 14 cycles and
    every first word since the pipeline was last empty (a gap of `quiet` cycles)
    follows the one before by at least 32 cycles.
    """
    flags = []
    chain_ok = True
    previous = None
    for opening in openings:
        if previous is None or opening.first - previous.first >= quiet:
            chain_ok = True
        elif opening.first - previous.first < START_SPACING:
            chain_ok = False
        well_formed = (len(opening.words) == EVENT_WORDS
                       and opening.last_word - opening.first <= WINDOW_CYCLES - 1
                       and opening.reason == "words")
        flags.append(chain_ok and well_formed)
        previous = opening
    return flags
