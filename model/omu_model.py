import heapq
from dataclasses import dataclass, field

import numpy as np

# SIZES AND TIMING
COLUMNS = 2048
ROWS = 32
BEATS = 512
POINT_LATENCY = 22
OBJECT_CAPACITY = 128
ID_VALUE = 0x4F4D5501

# Bounds the bench schedule is built around (core cycles).
REGISTER_ACCESS_MAX = 300
CAL_COMMAND_MAX = 2100 + 300
CAL_FILL_EXTRA = 2048
IDLE_WORK_MAX = 6000
QUIET_MARGIN = 40
RESET_ACCESS_END = 60      # an access that a core reset ends with an error is over by then
RESET_INSIDE_LEAD = (40, 120)  # cycles from an access's planned start to the core reset it meets

# Core reset contract of the APB unit. Under '1.0' an access that ends with apb_pslverr after a core reset
# shorter than two pclk cycles plus three clk_core cycles may still take effect. Under 'fixed' it never does,
# and rst_core_n must stay high for six pclk cycles between two core resets. The fixed contract keeps the
# 1.0 rule for the first access after a reset only from two pclk cycles plus one clk_core cycle on, because
# four clk_core cycles are shorter than a pclk cycle. Cycle counts are taken at 800 MHz, which needs the most
# clk_core cycles for a pclk time.
CONTRACTS = ('1.0', 'fixed')
RESET_CONTRACT = '1.0'
RESET_GAP_MIN = 48
RESET_FOURTH_EDGE_MIN = 17

# APB timing (pclk cycles with apb_pready low after the setup phase). A core access set up right after
# another one ends waits one cycle more for the core's busy level to cross, also after a calibration command.
CORE_ACCESS_WAITS = 3
CHAINED_ACCESS_WAITS = CORE_ACCESS_WAITS + 1
PCLK_ACCESS_WAITS = 0

# Column c reads the calibration table in cycle t0 + 11 + c, and a command that waits for the point window
# gets the table in the cycle after the last read. The core's flip-flops are first reset RESET_EDGE cycles
# after rst_core_n falls.
TABLE_RELEASE = 11 + COLUMNS
RESET_EDGE = 3

# REGISTER MAP
ADDRESS = {
    'ID': 0x000, 'CTRL': 0x004, 'PEAK_THRESHOLD': 0x008, 'PEAK_WIDTH_MAX': 0x00C,
    'PEAK_SUM_MIN': 0x010, 'PEAK_SUM_MAX': 0x014, 'BELT_THRESHOLD': 0x018,
    'STATUS': 0x020, 'FRAME_ERRORS': 0x024, 'LABEL_OVERFLOW': 0x028, 'COLOR_LATE': 0x02C,
    'PROFILE': 0x030, 'OPEN_OBJECTS': 0x034, 'CAL_INDEX': 0x040, 'CAL_WORD0': 0x044,
    'CAL_WORD1': 0x048, 'CAL_WORD2': 0x04C, 'CAL_COMMAND': 0x050,
}
CONFIG = {  # address: (name, mask, reset)
    0x004: ('cal_bypass', 0x1, 0x1),
    0x008: ('peak_threshold', 0x3FF, 0x40),
    0x00C: ('width_max', 0xF, 0x8),
    0x010: ('sum_min', 0x1FFF, 0x1),
    0x014: ('sum_max', 0x1FFF, 0x1FFF),
    0x018: ('belt_threshold', 0xFFFF, 0x100),
}
CAL_MASK = {0x040: 0x7FF, 0x044: 0xFFFFFFFF, 0x048: 0xFFFFFFFF, 0x04C: 0x3FFF}

# FRAMING AND CONTROL EVENTS
EVENT_GAP = 1          # one idle cycle inside a row, before the given beat
EVENT_SOP_EARLY = 2    # the profile stops before the given row, the next pix_sop comes there
EVENT_SOL_MISSING = 3  # pix_sol low at beat 0 of the given row
EVENT_SOL_EXTRA = 4    # pix_sol high at the given beat
EVENT_CORE_RESET = 5   # rst_core_n low for length cycles from the given beat on; the profile is dropped
EVENT_SOP_MISSING = 6  # pix_sop low at row 0 beat 0

# REC_READY MODES
READY_LOW, READY_HIGH, READY_RANDOM_75, READY_RANDOM_50, READY_RANDOM_25 = range(5)


def default_config():
    return {name: reset for name, _, reset in CONFIG.values()}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# PIXEL DESCRIPTION
# A column is one 64-bit word: [9:0] background level, then two segments of 27 bits
# (segment A at bit 10, segment B at bit 37), each start[4:0], width[5:0], level[9:0],
# step[5:0] signed. Row r of a segment (start <= r < start + width) has the value
# clamp(level + step * (r - start), 0, 1023); segment B is applied after segment A.

def segment_bits(start, width, level, step):
    assert 0 <= start < 32 and 0 <= width <= 32 and 0 <= level < 1024 and -32 <= step < 32
    return start | width << 5 | level << 11 | (step & 0x3F) << 21


def column_word(background=0, a=None, b=None):
    word = background & 0x3FF
    if a:
        word |= segment_bits(*a) << 10
    if b:
        word |= segment_bits(*b) << 37
    return word


def expand_columns(words):
    words = np.asarray(words, dtype=np.uint64)
    rows = np.arange(ROWS)[:, None]
    pixels = np.broadcast_to((words & np.uint64(0x3FF)).astype(np.int64), (ROWS, len(words))).copy()
    for shift in (10, 37):
        segment = (words >> np.uint64(shift)).astype(np.int64)
        start = segment & 0x1F
        width = (segment >> 5) & 0x3F
        level = (segment >> 11) & 0x3FF
        step = (segment >> 21) & 0x3F
        step = np.where(step >= 32, step - 64, step)
        inside = (rows >= start) & (rows < start + width)
        value = np.clip(level + step * (rows - start), 0, 1023)
        pixels = np.where(inside, value, pixels)
    return pixels


# COLOUR LINE RULE
# Pixel i of a line with seed s: red (37 i + s), green (i / 2 + 3 s), blue (5 i + 7 s), each mod 1024.

def colour_pixel(seed, index):
    red = (37 * index + seed) % 1024
    green = (index // 2 + 3 * seed) % 1024
    blue = (5 * index + 7 * seed) % 1024
    return red << 20 | green << 10 | blue


# PEAK SEARCH

def find_peaks(pixels, config):
    threshold = config['peak_threshold']
    width_max = min(max(config['width_max'], 1), 8)
    columns = pixels.shape[1]
    lit = (pixels >= threshold) & (threshold > 0)
    open_run = np.zeros(columns, bool)
    run_start = np.zeros(columns, np.int64)
    run_sum = np.zeros(columns, np.int64)
    run_moment = np.zeros(columns, np.int64)
    run_width = np.zeros(columns, np.int64)
    best_start = np.zeros(columns, np.int64)
    best_sum = np.zeros(columns, np.int64)
    best_moment = np.zeros(columns, np.int64)
    for row in range(ROWS + 1):
        now = lit[row] if row < ROWS else np.zeros(columns, bool)
        ended = open_run & ~now
        accepted = (ended & (run_width <= width_max) & (run_sum >= config['sum_min'])
                    & (run_sum <= config['sum_max']))
        better = accepted & (run_sum > best_sum)
        best_start = np.where(better, run_start, best_start)
        best_sum = np.where(better, run_sum, best_sum)
        best_moment = np.where(better, run_moment, best_moment)
        if row == ROWS:
            break
        value = pixels[row]
        starting = now & ~open_run
        going_on = now & open_run
        run_start = np.where(starting, row, run_start)
        run_moment = np.where(starting, 0, np.where(going_on, run_moment + value * (row - run_start), run_moment))
        run_sum = np.where(starting, value, np.where(going_on, run_sum + value, run_sum))
        run_width = np.where(starting, 1, np.where(going_on, run_width + 1, run_width))
        open_run = now
    return best_start, best_sum, best_moment // 2


def subpixel_rows(start, total, moment_half):
    quotient = np.where(total > 0, (128 * moment_half) // np.maximum(total, 1), 0)
    return np.where(total > 0, 64 * start + quotient, 0)


# CALIBRATION TABLE

class CalibrationTable:
    def __init__(self):
        self.entries = [None] * COLUMNS  # (a0, a1, a2, a3, offset, spare); None until written

    @staticmethod
    def from_words(word0, word1, word2):
        return (signed(word0, 16), signed(word0 >> 16, 16), signed(word1, 16), signed(word1 >> 16, 16),
                signed(word2, 12), (word2 >> 12) & 3)

    @staticmethod
    def to_words(entry):
        a0, a1, a2, a3, offset, spare = entry
        return ((a0 & 0xFFFF) | (a1 & 0xFFFF) << 16, (a2 & 0xFFFF) | (a3 & 0xFFFF) << 16,
                (offset & 0xFFF) | spare << 12)


def calibrate(u, entry):
    a0, a1, a2, a3, _, _ = entry
    q2 = a2 + ((a3 * u) >> 11)
    q1 = a1 + ((q2 * u) >> 11)
    q0 = a0 + ((q1 * u) >> 11)
    return min(max(q0, 0), 65535)


# FEATURE ENTRY AND RECORD
FIELDS = [  # name, bits, signed
    ('area', 18, False), ('volume', 28, False), ('sx', 28, True), ('sy', 28, True),
    ('sxx', 32, False), ('syy', 32, False), ('sxy', 32, True),
    ('red', 22, False), ('green', 22, False), ('blue', 22, False),
]


def wrap_profile(delta):
    return signed(delta, 16)


class Entry:
    def __init__(self, xr, yr):
        self.xr, self.yr = xr, yr
        self.fresh = True
        self.ymin = self.ymax = self.xmin = self.xmax = 0
        self.sums = {name: 0 for name, _, _ in FIELDS}
        self.sat = False
        self.points = []

    def add(self, name, value):
        bits, is_signed = next((b, s) for n, b, s in FIELDS if n == name)
        low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if is_signed else (0, (1 << bits) - 1)
        total = self.sums[name] + value
        if total < low or total > high:
            self.sat = True
            total = min(max(total, low), high)
        self.sums[name] = total

    def bounds(self, ymin, ymax, xmin, xmax):
        if self.fresh:
            self.ymin, self.ymax, self.xmin, self.xmax = ymin, ymax, xmin, xmax
            self.fresh = False
        else:
            # Profile numbers wrap at 2^16: the earlier and the later of two are told as y' is.
            if wrap_profile(ymin - self.ymin) < 0:
                self.ymin = ymin
            if wrap_profile(self.ymax - ymax) < 0:
                self.ymax = ymax
            self.xmin, self.xmax = min(self.xmin, xmin), max(self.xmax, xmax)

    def add_run(self, run, y):
        dx = run.xs - self.xr
        dy = wrap_profile(y - self.yr)
        n, sx, sxx = run.n, run.sx, run.sxx
        self.bounds(y, y, run.xs, run.xe)
        self.add('area', n)
        self.add('volume', run.volume)
        self.add('sx', sx + dx * n)
        self.add('sy', dy * n)
        self.add('sxx', sxx + 2 * dx * sx + dx * dx * n)
        self.add('syy', dy * dy * n)
        self.add('sxy', dy * (sx + dx * n))
        for colour in ('red', 'green', 'blue'):
            self.add(colour, getattr(run, colour))
        self.points.extend((y, x) for x in range(run.xs, run.xe + 1))

    def combine(self, loser):
        dx = loser.xr - self.xr
        dy = wrap_profile(loser.yr - self.yr)
        s = loser.sums
        self.bounds(loser.ymin, loser.ymax, loser.xmin, loser.xmax)
        self.add('area', s['area'])
        self.add('volume', s['volume'])
        self.add('sx', s['sx'] + dx * s['area'])
        self.add('sy', s['sy'] + dy * s['area'])
        self.add('sxx', s['sxx'] + 2 * dx * s['sx'] + dx * dx * s['area'])
        self.add('syy', s['syy'] + 2 * dy * s['sy'] + dy * dy * s['area'])
        self.add('sxy', s['sxy'] + dx * s['sy'] + dy * s['sx'] + dx * dy * s['area'])
        for colour in ('red', 'green', 'blue'):
            self.add(colour, s[colour])
        self.sat |= loser.sat
        self.points.extend(loser.points)

    def record(self, label):
        beat0 = (label | self.ymin << 8 | self.ymax << 24 | self.xmin << 40 | self.xmax << 51
                 | int(self.sat) << 62)
        vector, position = 0, 0
        for value, bits in [(self.xr, 11), (self.yr, 16)] + [(self.sums[n], b) for n, b, _ in FIELDS]:
            vector |= (value & ((1 << bits) - 1)) << position
            position += bits
        return [beat0] + [(vector >> (64 * k)) & ((1 << 64) - 1) for k in range(5)]


@dataclass
class Run:
    xs: int
    xe: int = 0
    n: int = 0
    sx: int = 0
    sxx: int = 0
    volume: int = 0
    red: int = 0
    green: int = 0
    blue: int = 0

    def add(self, x, height, rgb):
        offset = x - self.xs
        self.xe = x
        self.n += 1
        self.sx += offset
        self.sxx += offset * offset
        self.volume += height // 64
        self.red += ((rgb >> 20) & 0x3FF) // 16
        self.green += ((rgb >> 10) & 0x3FF) // 16
        self.blue += (rgb & 0x3FF) // 16


# LABELING

class Labeler:
    def __init__(self, capacity=OBJECT_CAPACITY):
        self.capacity = capacity
        self.stats = {'allocated': 0, 'released': 0, 'merges': 0, 'overflow': 0, 'most_merges': 0}
        self.reset()

    def reset(self):
        self.previous = [0] * COLUMNS
        self.allocated = set()
        self.entries = {}
        self.reference = {}
        self.waiting = []   # labels whose close is held up, in the order they will leave
        self.held = None    # label whose record was presented but not taken

    def lowest_free(self):
        for label in range(1, self.capacity + 1):
            if label not in self.allocated:
                return label
        return 0

    def profile(self, y, foreground, heights, colours):
        """Labels one row; returns the pt_label values and the overflow count."""
        redirect = {label: label for label in self.allocated}
        seen = set()
        labels = [0] * COLUMNS
        losers = []
        queue = []
        overflow = 0
        run = None
        run_new = None   # label allocated for this run and not merged since

        def translate(label):
            return redirect[label] if label else 0

        def end_run(last_label):
            target = translate(last_label)
            if target not in self.entries:
                self.entries[target] = Entry(*self.reference[target])
            self.entries[target].add_run(run, y)

        for c in range(COLUMNS):
            label = 0
            if foreground[c]:
                left = translate(labels[c - 1]) if c > 0 else 0
                above = [translate(self.previous[x]) if 0 <= x < COLUMNS else 0 for x in (c - 1, c, c + 1)]
                members = sorted({v for v in [left] + above if v})
                assert len(members) <= 2
                if not members:
                    label = self.lowest_free()
                    if label:
                        self.stats['allocated'] += 1
                        self.allocated.add(label)
                        self.reference[label] = (c, y)
                        redirect[label] = label
                        self.entries.pop(label, None)
                        run_new = label
                    else:
                        self.stats['overflow'] += 1
                        overflow += 1
                elif len(members) == 1:
                    label = members[0]
                elif left and left == run_new:
                    other = members[0] if members[1] == left else members[1]
                    self.stats['released'] += 1
                    self.allocated.discard(left)
                    del redirect[left]
                    run_new = None
                    label = other
                else:
                    survivor, loser = members
                    for key, value in redirect.items():
                        if value == loser:
                            redirect[key] = survivor
                    self.stats['merges'] += 1
                    queue.append((loser, survivor))
                    losers.append(loser)
                    if run_new in (survivor, loser):
                        run_new = None
                    label = survivor
            labels[c] = label
            if label:
                seen.add(label)
                if run is None:
                    run = Run(c)
                run.add(c, heights[c], colours[c])
            elif run is not None:
                end_run(labels[c - 1])
                run = None
                run_new = None
        if run is not None:
            end_run(labels[COLUMNS - 1])
            run = None

        self.stats['most_merges'] = max(self.stats['most_merges'], len(queue))
        self.queue = queue

        # IDLE WORK: replay, relabel, free losers
        for loser, _ in queue:
            final = redirect[loser]
            if loser in self.entries:
                lost = self.entries.pop(loser)
                if final in self.entries:
                    self.entries[final].combine(lost)
                else:
                    self.entries[final] = lost
                    self.reference[final] = (lost.xr, lost.yr)
        stored = list(labels)
        c = COLUMNS - 1
        while c >= 0:
            if stored[c]:
                value = translate(stored[c])
                while c >= 0 and stored[c]:
                    stored[c] = value
                    c -= 1
            else:
                c -= 1
        self.previous = stored
        for loser in losers:
            self.allocated.discard(loser)
        self.seen = seen
        return labels, overflow

    def closing(self):
        """Labels to close after the last profile, in increasing order."""
        return sorted(label for label in self.allocated if label not in self.seen)

    def close(self, label):
        record = self.entries[label].record(label)
        points = self.entries[label].points
        self.allocated.discard(label)
        del self.entries[label]
        return record, points


def label_image(image, heights=None, colours=None, capacity=OBJECT_CAPACITY):
    """Labels a binary image (rows are profiles 0, 1, ...); returns the records with their point sets."""
    labeler = Labeler(capacity)
    results = []
    rows = list(image) + [np.zeros(COLUMNS, bool)]
    for y, row in enumerate(rows):
        h = heights[y] if heights is not None and y < len(image) else [0x400] * COLUMNS
        rgb = colours[y] if colours is not None and y < len(image) else [0] * COLUMNS
        labeler.profile(y, list(row), h, rgb)
        for label in labeler.closing():
            results.append(labeler.close(label))
    return results


def decode_record(beats):
    beat0 = beats[0]
    vector = sum(beat << (64 * k) for k, beat in enumerate(beats[1:]))
    fields = {'label': beat0 & 0xFF, 'ymin': (beat0 >> 8) & 0xFFFF, 'ymax': (beat0 >> 24) & 0xFFFF,
              'xmin': (beat0 >> 40) & 0x7FF, 'xmax': (beat0 >> 51) & 0x7FF, 'sat': (beat0 >> 62) & 1}
    position = 0
    for name, bits, is_signed in [('xr', 11, False), ('yr', 16, False)] + FIELDS:
        value = (vector >> position) & ((1 << bits) - 1)
        fields[name] = signed(value, bits) if is_signed else value
        position += bits
    return fields


# STIMULUS

@dataclass
class Profile:
    columns: np.ndarray
    gap: int = 0
    row_gaps: list = field(default_factory=lambda: [0] * ROWS)
    events: list = field(default_factory=list)          # (kind, row, beat, length)
    colour: tuple = (4, COLUMNS, 7, 0)                   # start, count, step, seed


@dataclass
class ApbOp:
    start: int
    write: bool
    address: int
    data: int = 0
    error: int = 0                 # 0 no, 1 yes, 2 either
    after_core_reset: bool = False  # set up at the fourth pclk edge after rst_core_n rises
    core_reset_inside: bool = False  # rst_core_n falls after the core has answered, before pclk has its answer
    chained: bool = False          # set up in the pclk cycle right after the access before it ends
    after_apb_reset: bool = False
    apb_reset: tuple = None        # (pclk cycles into the access, pclk cycles low)
    expect: int = 0
    mask: int = 0
    deadline: int = 0
    not_before: int = 0
    check: bool = True


@dataclass
class Scenario:
    name: str
    profiles: list
    ops: list = field(default_factory=list)
    ready: list = field(default_factory=lambda: [(0, READY_HIGH)])  # (from cycle, mode)
    reset_release: int = 16
    apb_reset_pclk: int = 6
    start: int = 40
    tail: int = 1000
    measure_profile_cycles: bool = False
    seed: int = 1
    contract: str = RESET_CONTRACT
    reset_sweep: int = 0           # fall phases of the shortest core reset, swept after the run
    capacity: int = OBJECT_CAPACITY  # labels 1 to capacity are handed out


class ScheduleError(Exception):
    pass


# TIMELINE

def timeline(scenario):
    """Cycle of every beat event, as the bench drives them."""
    cycle = scenario.start
    frames = []
    for index, profile in enumerate(scenario.profiles):
        cycle += profile.gap
        info = {'index': index, 'sop': cycle, 't0': None, 'errors': [], 'reset': None, 'cut': False}
        events = {(row, beat): (kind, length) for kind, row, beat, length in profile.events}
        stop = False
        for row in range(ROWS):
            if row:
                cycle += profile.row_gaps[row]
            if (row, 0) in events and events[(row, 0)][0] == EVENT_SOP_EARLY:
                info['cut'] = True
                info['cut_cycle'] = cycle
                break
            for beat in range(BEATS):
                kind, length = events.get((row, beat), (0, 0))
                if kind == EVENT_CORE_RESET:
                    info['reset'] = (cycle, length)
                    cycle += length
                    stop = True
                    break
                if kind == EVENT_GAP:
                    info['errors'].append((cycle, row))
                    cycle += 1
                if kind in (EVENT_SOL_MISSING, EVENT_SOL_EXTRA, EVENT_SOP_MISSING):
                    info['errors'].append((cycle, row))
                if kind == EVENT_SOP_MISSING:
                    info['sop_missing'] = True
                if row == ROWS - 1 and beat == 0:
                    info['t0'] = cycle
                cycle += 1
            if stop:
                break
        info['end'] = cycle
        frames.append(info)
    # an early pix_sop is an error at the next profile's start, charged to the profile it cuts
    for index, info in enumerate(frames):
        if info['cut']:
            if index + 1 >= len(frames):
                raise ScheduleError('an early pix_sop needs a following profile')
            info['errors'].append((frames[index + 1]['sop'], 0))
    return frames


def ready_mode(ready, cycle):
    mode = READY_HIGH
    for start, value in ready:
        if start <= cycle:
            mode = value
    return mode


def ready_span(ready, first, last):
    return {ready_mode(ready, first)} | {mode for start, mode in ready if first < start <= last}


# SIMULATION

class Expected:
    def __init__(self):
        self.points = {}       # profile index: list of (height, label, rgb or None)
        self.merges = {}       # profile index: merge queue as (loser, survivor)
        self.overflow = {}     # profile index: foreground points left without a label
        self.records = []
        self.ops = []          # expected (value, mask, error) for each op
        self.end = 0


def simulate(scenario):
    frames = timeline(scenario)
    expected = Expected()
    config = default_config()
    status = {'STATUS': 0, 'FRAME_ERRORS': 0, 'LABEL_OVERFLOW': 0, 'COLOR_LATE': 0, 'PROFILE': 0}
    cal_regs = {0x040: 0, 0x044: 0, 0x048: 0, 0x04C: 0}
    table = CalibrationTable()
    banks = [[None] * COLUMNS, [None] * COLUMNS]
    state = {'write_bank': 0, 'profile_count': 0, 'in_reset': False, 'contract': scenario.contract}

    # core reset contract
    if scenario.contract not in CONTRACTS:
        raise ScheduleError(f'unknown core reset contract {scenario.contract!r}')
    resets = [(0, scenario.reset_release)] + [info['reset'] for info in frames if info['reset']]
    if scenario.contract == 'fixed':
        for before, after in zip(resets, resets[1:]):
            if after[0] - before[0] - before[1] < RESET_GAP_MIN:
                raise ScheduleError(f'core reset at {after[0]} follows the one before by less than six pclk cycles')
    labeler = Labeler(scenario.capacity)
    snapshots = {}
    quiet = {name: [] for name in ('frame', 'late', 'overflow', 'objects', 'profile')}
    calib_busy = []   # (first, last) cycles of every calibration read window

    for info in frames:
        if info['t0'] is not None:
            calib_busy.append((info['t0'] + 1, info['t0'] + POINT_LATENCY + COLUMNS + 4))

    events = []
    order = 0

    def push(cycle, kind, payload=None):
        nonlocal order
        heapq.heappush(events, (cycle, order, kind, payload))
        order += 1

    for info in frames:
        push(info['sop'], 'sop', info)
        for cycle, row in info['errors']:
            push(cycle, 'frame_error', None)
            quiet['frame'].append((cycle, cycle))
        if info['t0'] is not None:
            push(info['t0'] + POINT_LATENCY, 'window', info)
        if info['reset']:
            push(info['reset'][0], 'core_reset', info['reset'])
        if not info.get('sop_missing'):
            quiet['profile'].append((info['sop'], info['sop']))
        if info['t0'] is not None:
            first = info['t0'] + POINT_LATENCY
            quiet['overflow'].append((first, first + COLUMNS + 30))
            quiet['objects'].append((first, first + COLUMNS + IDLE_WORK_MAX))
        if info['reset']:
            quiet['objects'].append((info['reset'][0], info['reset'][0] + info['reset'][1]))
        start, count, step, seed = scenario.profiles[info['index']].colour
        for i in range(count):
            cycle = info['sop'] + start + i * step
            if info['reset'] and cycle >= info['reset'][0]:
                raise ScheduleError('colour pixel during a core reset')
            if info['t0'] is not None and abs(cycle - info['t0']) <= 2:
                raise ScheduleError('colour pixel too close to t0')
            if info['index'] + 1 < len(frames) and cycle >= frames[info['index'] + 1]['sop'] - 2:
                raise ScheduleError('colour line runs into the next profile')
            late = i >= COLUMNS or info['t0'] is None or cycle > info['t0']
            if late:
                push(cycle, 'colour_late', None)
                quiet['late'].append((cycle, cycle))
    for number, op in enumerate(scenario.ops):
        push(op.start, 'op', (number, op))
    expected.ops = [None] * len(scenario.ops)
    last_window = None
    busy_until = 0

    def saturating(name):
        status[name] = min(status[name] + 1, 0xFFFF)

    def check_quiet(op, names):
        for name in names:
            for first, last in quiet[name]:
                if first <= op.start + REGISTER_ACCESS_MAX and last >= op.start - QUIET_MARGIN:
                    raise ScheduleError(f'op at {op.start} reads {name} near activity at {first}..{last}')

    def window_bound(cycle):
        for first, last in calib_busy:
            if first <= cycle <= last:
                return last
        return cycle

    def table_release(cycle):
        for info in windows:
            if info['t0'] + 1 <= cycle <= info['t0'] + POINT_LATENCY + COLUMNS + 4:
                return info['t0'] + TABLE_RELEASE
        return None

    window_bound.release = table_release

    def command_finish(start, command):
        begin = window_bound(start)
        wait = CAL_COMMAND_MAX if begin != start else REGISTER_ACCESS_MAX
        return begin + wait + (CAL_FILL_EXTRA if command == 3 else 0)

    window_bound.finish = command_finish

    windows = [info for info in frames if info['t0'] is not None]

    while events:
        cycle, _, kind, payload = heapq.heappop(events)
        if kind == 'sop' and payload.get('sop_missing'):
            # the profile keeps the last snapshot, number and write bank
            info = payload
            if 'snapshot' not in state:
                raise ScheduleError('a profile without pix_sop needs one before it')
            info['y'] = (state['profile_count'] - 1) & 0xFFFF
            info['bank'] = state['write_bank']
            snapshots[info['index']] = state['snapshot']
            if scenario.profiles[info['index']].colour[1]:
                raise ScheduleError('a profile without pix_sop sends no colour line')
        elif kind == 'sop':
            info = payload
            info['y'] = state['profile_count']
            status['PROFILE'] = state['profile_count']
            state['profile_count'] = (state['profile_count'] + 1) & 0xFFFF
            state['write_bank'] ^= 1
            info['bank'] = state['write_bank']
            snapshots[info['index']] = dict(config)
            state['snapshot'] = snapshots[info['index']]
            start, count, step, seed = scenario.profiles[info['index']].colour
            for i in range(min(count, COLUMNS)):
                pixel_cycle = info['sop'] + start + i * step
                if info['t0'] is not None and pixel_cycle <= info['t0']:
                    banks[info['bank']][i] = colour_pixel(seed, i)
        elif kind == 'frame_error':
            saturating('FRAME_ERRORS')
            status['STATUS'] |= 1
        elif kind == 'colour_late':
            saturating('COLOR_LATE')
            status['STATUS'] |= 4
        elif kind == 'core_reset':
            at, length = payload
            config = default_config()
            for name in status:
                status[name] = 0
            cal_regs = {0x040: 0, 0x044: 0, 0x048: 0, 0x04C: 0}
            state['profile_count'] = 0
            state['write_bank'] = 0
            state.pop('snapshot', None)
            banks = [[None] * COLUMNS, [None] * COLUMNS]
            if last_window and at < last_window['window_end']:
                del expected.records[last_window['records_before']:]
                last_window['reset_at'] = at
                labeler.held, labeler.waiting = None, []
            if labeler.waiting or labeler.held:
                raise ScheduleError('core reset while records are held up')
            if last_window and 'reset_at' not in last_window and at < last_window['window_end'] + IDLE_WORK_MAX:
                raise ScheduleError('core reset during idle-window work')
            labeler.reset()
            state['reset'] = (at, length)
            # profiles that started before the reset and have not reached their point window are dropped
            kept = []
            for item in events:
                if item[2] == 'window' and item[3]['sop'] < at and item[0] >= at:
                    item[3]['dropped'] = True
                    continue
                kept.append(item)
            events[:] = kept
            heapq.heapify(events)
        elif kind == 'window':
            info = payload
            snap = snapshots[info['index']]
            profile = scenario.profiles[info['index']]
            pixels = expand_columns(profile.columns)
            start, total, moment_half = find_peaks(pixels, snap)
            u = subpixel_rows(start, total, moment_half)
            bank = banks[info['bank']]
            zero_from = COLUMNS
            for error_cycle, row in info['errors']:
                if row < ROWS - 1:
                    zero_from = 0
                else:
                    zero_from = min(zero_from, max(0, error_cycle + 4 - cycle))
            heights, colours, foreground, points = [], [], [], []
            for c in range(COLUMNS):
                if snap['cal_bypass']:
                    height, offset = int(u[c]), 0
                else:
                    entry = table.entries[c]
                    if entry is None:
                        raise ScheduleError(f'profile {info["index"]} uses calibration entry {c} before it is written')
                    height = calibrate(int(u[c]), entry) if total[c] else 0
                    offset = entry[4]
                rgb = bank[min(max(c + offset, 0), COLUMNS - 1)]
                has_peak = total[c] > 0
                if c >= zero_from:
                    height, has_peak = 0, False
                if not has_peak:
                    height = 0
                fg = has_peak and height > snap['belt_threshold']
                if fg and rgb is None:
                    raise ScheduleError(f'profile {info["index"]} column {c} is foreground with an unknown colour')
                heights.append(height)
                colours.append(rgb or 0)
                foreground.append(fg)
                points.append([height, 0, rgb])
            labels, overflow = labeler.profile(info['y'], foreground, heights, colours)
            expected.merges[info['index']] = list(labeler.queue)
            expected.overflow[info['index']] = overflow
            for c in range(COLUMNS):
                points[c][1] = labels[c]
            expected.points[info['index']] = points
            window_end = cycle + COLUMNS
            if overflow:
                for _ in range(overflow):
                    saturating('LABEL_OVERFLOW')
                status['STATUS'] |= 2
            last_window = info
            info['records_before'] = len(expected.records)
            info['window_end'] = window_end
            # idle window closes
            later = [w for w in windows if w['t0'] > info['t0'] and not w.get('dropped')]
            next_start = later[0]['t0'] + POINT_LATENCY if later else None
            closing = labeler.closing()
            modes = ready_span(scenario.ready, window_end + 200, window_end + IDLE_WORK_MAX)
            if READY_LOW not in modes:
                if next_start is not None and next_start - window_end < IDLE_WORK_MAX + 200:
                    raise ScheduleError('idle window too short for the closes')
                order_list = []
                if labeler.held is not None:
                    order_list.append(labeler.held)
                    rest = sorted((set(labeler.waiting) | set(closing)) - {labeler.held})
                    if rest and rest[0] < labeler.held:
                        raise ScheduleError('held record is not the lowest label')
                    order_list += rest
                else:
                    order_list = sorted(set(labeler.waiting) | set(closing))
                labeler.held, labeler.waiting = None, []
                for label in order_list:
                    record, _ = labeler.close(label)
                    expected.records.append(record)
            else:
                last = (next_start + COLUMNS + 100) if next_start is not None else window_end + IDLE_WORK_MAX
                if ready_span(scenario.ready, window_end, last) != {READY_LOW}:
                    raise ScheduleError(f'rec_ready neither flowing nor blocked after window at {cycle}')
                if labeler.held is not None or labeler.waiting:
                    raise ScheduleError('two blocked idle windows in a row')
                if closing:
                    labeler.held = closing[0]
                    labeler.waiting = closing[1:]
            expected.end = max(expected.end, window_end + 1500 + 24 * len(expected.records) - 24 * info['records_before'])
        elif kind == 'op':
            number, op = payload
            if op.start < busy_until and not op.after_apb_reset and not op.chained:
                raise ScheduleError(f'op at {op.start} starts before the one before ends (by {busy_until})')
            finish = op.start + REGISTER_ACCESS_MAX
            if op.write and op.address == ADDRESS['CAL_COMMAND'] and op.data in (1, 2, 3):
                finish = command_finish(op.start, op.data)
            met = next((info['reset'] for info in frames
                        if info['reset'] and op.start < info['reset'][0] <= finish), None)
            if met and not op.after_core_reset:
                finish = met[0] + RESET_ACCESS_END
            busy_until = max(busy_until, finish)
            state['met'] = None if op.after_core_reset else met
            state['before'] = scenario.ops[number - 1] if number else None
            expected.ops[number] = perform(op, config, status, cal_regs, table, labeler, check_quiet,
                                           window_bound, frames, windows, state)
            config = state.pop('config', config)
    last_op = max([op.start for op in scenario.ops], default=0) + CAL_COMMAND_MAX + CAL_FILL_EXTRA
    expected.end = max(expected.end, frames[-1]['end'] + scenario.tail, last_op)
    expected.frames = frames
    expected.stats = labeler.stats
    return expected


def perform(op, config, status, cal_regs, table, labeler, check_quiet, window_bound, frames, windows, state):
    """Returns the expected (value, mask, error, wait states or None) of one access."""
    address = op.address & 0xFFC
    reset = state.get('reset')
    met = state.get('met')
    in_reset = reset is not None and reset[0] + 8 <= op.start < reset[0] + reset[1]
    known = address in ADDRESS.values()
    command = op.write and address == ADDRESS['CAL_COMMAND'] and op.data in (1, 2, 3)
    core = known and address != 0 and not command
    waits = CORE_ACCESS_WAITS if core and not op.after_apb_reset else None
    if op.chained:
        before = state.get('before')
        if not core or before is None or before.address == 0 or before.error \
                or before.after_apb_reset or before.apb_reset or op.start - before.start > QUIET_MARGIN:
            raise ScheduleError(f'op at {op.start} is chained, but not to a core access just before it')
        # A command ends when the table engine answers, long after the planned start of the access that
        # follows it, so that access may only read a register that APB writes alone change.
        if before.write and before.address == ADDRESS['CAL_COMMAND'] \
                and (op.write or (address not in CONFIG and address not in CAL_MASK)):
            raise ScheduleError(f'op at {op.start} follows a calibration command and must read a configuration '
                                'or calibration register')
        waits = CHAINED_ACCESS_WAITS
    if op.after_core_reset:
        if not in_reset:
            raise ScheduleError(f'op at {op.start} is to follow a core reset but is not planned inside one')
        if state['contract'] == 'fixed' and reset[1] < RESET_FOURTH_EDGE_MIN:
            raise ScheduleError(f'op at {op.start}: the core reset at {reset[0]} is too short for the fourth pclk edge')
        if op.write or not core:
            raise ScheduleError('the access after a core reset is a read of a core register')
        in_reset = False
    elif op.core_reset_inside:
        if met is None or not RESET_INSIDE_LEAD[0] <= met[0] - op.start <= RESET_INSIDE_LEAD[1]:
            raise ScheduleError(f'op at {op.start} has no core reset at the planned distance')
        if op.write or not core:
            raise ScheduleError('the access that a core reset meets is a read of a core register')
    elif met is not None:
        # A command still waiting for the table when the core's flip-flops are first reset is dropped.
        release = window_bound.release(op.start) if command else None
        if release is None or met[0] + RESET_EDGE + QUIET_MARGIN > release:
            raise ScheduleError(f'op at {op.start} meets the core reset at {met[0]} without a single outcome')
        if op.error != 1:
            raise ScheduleError(f'op at {op.start}: a dropped calibration command must expect an error')
        return (0, 0, 1, None)
    if in_reset and address != 0:
        if op.error != 1:
            raise ScheduleError(f'op at {op.start} meets a core reset and must expect an error')
        # the pclk side already sees the core in reset and answers at once
        return (0, 0, 1, PCLK_ACCESS_WAITS if op.start >= reset[0] + RESET_ACCESS_END else None)
    if reset is not None and reset[0] - REGISTER_ACCESS_MAX <= op.start < reset[0] + 8:
        raise ScheduleError(f'op at {op.start} too close to a core reset')
    if not known:
        return (0, 0xFFFFFFFF, 1, PCLK_ACCESS_WAITS)
    if op.write:
        if address in CONFIG:
            for info in frames:
                if op.start - 2 <= info['sop'] <= op.start + REGISTER_ACCESS_MAX + 16:
                    raise ScheduleError(f'configuration write at {op.start} meets pix_sop at {info["sop"]}')
            name, mask, _ = CONFIG[address]
            config = dict(config)
            config[name] = op.data & mask
            state['config'] = config
        elif address == 0x020:
            status['STATUS'] &= ~op.data & 7
        elif address in CAL_MASK:
            cal_regs[address] = op.data & CAL_MASK[address]
        elif address == 0x050:
            command = op.data
            if command in (1, 2, 3):
                finish = window_bound.finish(op.start, command)
                for info in windows:
                    if op.start <= info['t0'] + 1 <= finish:
                        raise ScheduleError(f'calibration command at {op.start} may meet the window at {info["t0"]}')
                index = cal_regs[0x040]
                if index is None:
                    raise ScheduleError('calibration index unknown')
                words = (cal_regs[0x044], cal_regs[0x048], cal_regs[0x04C])
                if command == 1:
                    entry = CalibrationTable.from_words(*words)
                    if op.apb_reset and table.entries[index] != entry:
                        raise ScheduleError('an interrupted calibration write must not change the entry')
                    table.entries[index] = entry
                    cal_regs[0x040] = None if op.apb_reset else (index + 1) % COLUMNS
                elif command == 2:
                    entry = table.entries[index]
                    if entry is None:
                        raise ScheduleError(f'read of calibration entry {index} before it is written')
                    cal_regs[0x044], cal_regs[0x048], cal_regs[0x04C] = CalibrationTable.to_words(entry)
                    cal_regs[0x040] = (index + 1) % COLUMNS
                else:
                    entry = CalibrationTable.from_words(*words)
                    table.entries = [entry] * COLUMNS
        return (0, 0, 0, PCLK_ACCESS_WAITS if address == 0x000 else waits)
    # reads
    if address == 0x000:
        return (ID_VALUE, 0xFFFFFFFF, 0, PCLK_ACCESS_WAITS)
    if address in CONFIG:
        value = config[CONFIG[address][0]]
    elif address in CAL_MASK:
        value = cal_regs[address]
        if value is None:
            raise ScheduleError('read of an unknown calibration index')
    elif address == 0x050:
        raise ScheduleError('CAL_COMMAND is write-only and is not read')
    elif address == 0x020:
        check_quiet(op, ['frame', 'late', 'overflow'])
        value = status['STATUS']
    elif address == 0x024:
        check_quiet(op, ['frame'])
        value = status['FRAME_ERRORS']
    elif address == 0x028:
        check_quiet(op, ['overflow'])
        value = status['LABEL_OVERFLOW']
    elif address == 0x02C:
        check_quiet(op, ['late'])
        value = status['COLOR_LATE']
    elif address == 0x030:
        check_quiet(op, ['profile'])
        value = status['PROFILE']
    elif address == 0x034:
        check_quiet(op, ['objects'])
        value = len(labeler.allocated)
    else:
        value = 0
    return (value, 0xFFFFFFFF, 0, waits)

