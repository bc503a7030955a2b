# Wrasse-PMV reference model

import sys
from dataclasses import dataclass, fields
from pathlib import Path

WIDTH = 192
HEIGHT = 128
PIXELS = WIDTH * HEIGHT
CENTRE_X = 96
CENTRE_Y = 64

DIRECTIONS = 64
FOLDED_BINS = 16
ROTATIONS = 16
EDGE_POINTS = 128
FEATURE_POINTS = 32
EDGE_WORDS = ROTATIONS * EDGE_POINTS
FEATURE_WORDS = ROTATIONS * FEATURE_POINTS

FINE_ROTATIONS = 5
ROWS = 9
PASSES = FINE_ROTATIONS * ROWS
HYPOTHESES = 4
QUARTER_TURN = DIRECTIONS // 4
MAX_SCORE = EDGE_POINTS * 31
MARGIN_LIMIT = 255
DEFAULT_LANES = 32

BEATS_PER_LINE = WIDTH // 2
LINES = HEIGHT
WINDOW_BEATS = BEATS_PER_LINE * LINES
VERDICT_LATENCY = 6400
MAX_PENDING = 4

RESET_MAG_THRESH = 0x00603010
RESET_ACCEPT = 0x00400400
RESET_POLARITY = 0x00000020


class ModelError(ValueError):
    pass


def check_lanes(lanes):
    if not (24 <= lanes <= 32 and lanes % 2 == 0):
        raise ModelError(f"LANES must be even and within 24 to 32, not {lanes}")


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


# Configuration registers

@dataclass(frozen=True)
class Config:
    mag_thresh: int = RESET_MAG_THRESH
    accept: int = RESET_ACCEPT
    polarity: int = RESET_POLARITY

    def __post_init__(self):
        for item in fields(self):
            value = getattr(self, item.name)
            if not 0 <= value < 1 << 32:
                raise ModelError(f"{item.name} is not a 32-bit register value: {value:#x}")

    @property
    def thresholds(self):
        return (self.mag_thresh & 0xFF, (self.mag_thresh >> 8) & 0xFF, (self.mag_thresh >> 16) & 0xFF)

    @property
    def score_min(self):
        return self.accept & 0xFFF

    @property
    def separation_min(self):
        return (self.accept >> 16) & 0xFFF

    @property
    def min_margin(self):
        return self.polarity & 0x3FF


# Window pixels, index y * WIDTH + x

@dataclass
class Window:
    magnitude: list
    direction: list

    def __post_init__(self):
        if len(self.magnitude) != PIXELS or len(self.direction) != PIXELS:
            raise ModelError(f"a window has {PIXELS} pixels")
        if any(not 0 <= m <= 0xFF for m in self.magnitude):
            raise ModelError("a magnitude is outside 0 to 255")
        if any(not 0 <= d < DIRECTIONS for d in self.direction):
            raise ModelError("a direction is outside 0 to 63")

    @classmethod
    def from_words(cls, words):
        if any(not 0 <= word < 1 << 14 for word in words):
            raise ModelError("a window word is wider than 14 bits")
        return cls([word & 0xFF for word in words], [word >> 8 for word in words])

    def words(self):
        return [m | d << 8 for m, d in zip(self.magnitude, self.direction)]


# Template points

@dataclass(frozen=True)
class Point:
    dx: int
    dy: int
    direction: int
    weight: int


def encode_point(dx, dy, direction, weight, spare=0):
    if not (-128 <= dx <= 127 and -128 <= dy <= 127 and 0 <= direction < DIRECTIONS
            and 0 <= weight <= 31 and 0 <= spare <= 31):
        raise ModelError(f"point field out of range: {dx} {dy} {direction} {weight} {spare}")
    return (dx & 0xFF) | (dy & 0xFF) << 8 | direction << 16 | weight << 22 | spare << 27


def decode_point(word):
    if not 0 <= word < 1 << 32:
        raise ModelError(f"a point word is not 32 bits: {word:#x}")
    return Point(signed(word & 0xFF, 8), signed((word >> 8) & 0xFF, 8), (word >> 16) & 0x3F, (word >> 22) & 0x1F)


def check_table(table, length, name):
    if len(table) != length:
        raise ModelError(f"the {name} table has {len(table)} words, not {length}")


def rotation_points(table, rotation, count):
    return [decode_point(word) for word in table[count * rotation:count * (rotation + 1)]]


# Magnitude class

def magnitude_class(magnitude, thresholds):
    return sum(magnitude >= threshold for threshold in thresholds)


def class_map(window, config):
    return [magnitude_class(m, config.thresholds) for m in window.magnitude]


# Histogram and coarse rotation

def direction_histogram(classes, directions):
    bins = [0] * DIRECTIONS
    for pixel_class, direction in zip(classes, directions):
        if pixel_class >= 1:
            bins[direction] += 1
    return bins


def fold_histogram(bins):
    return [sum(bins[k + FOLDED_BINS * j] for j in range(4)) for k in range(FOLDED_BINS)]


def coarse_rotation(folded):
    return folded.index(max(folded))


# Point score

def direction_distance(pixel_direction, expected_direction):
    return min((pixel_direction - expected_direction) % DIRECTIONS, (expected_direction - pixel_direction) % DIRECTIONS)


def point_score(pixel_class, pixel_direction, expected_direction, weight):
    distance = direction_distance(pixel_direction, expected_direction)
    if pixel_class == 0 or distance >= 3:
        return 0
    shift = (0 if distance <= 1 else 1) + (0 if pixel_class >= 2 else 1)
    return weight >> shift


def pixel_score(classes, directions, x, y, expected_direction, weight):
    if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
        return 0
    index = y * WIDTH + x
    return point_score(classes[index], directions[index], expected_direction, weight)


# Search

def search_rotation(pass_index, coarse):
    return (coarse + pass_index // ROWS - 2) % ROTATIONS


def search_row(pass_index):
    return pass_index % ROWS - 4


def lane_offset(lane, lanes):
    return lane - lanes // 2


def score_pass(classes, directions, points, row, lanes):
    sums = [0] * lanes
    for point in points:
        y = CENTRE_Y + point.dy + row
        for lane in range(lanes):
            x = CENTRE_X + point.dx + lane_offset(lane, lanes)
            sums[lane] += pixel_score(classes, directions, x, y, point.direction, point.weight)
    return sums


def search(classes, directions, edge_table, coarse, lanes):
    scores = []
    for pass_index in range(PASSES):
        points = rotation_points(edge_table, search_rotation(pass_index, coarse), EDGE_POINTS)
        scores.append(score_pass(classes, directions, points, search_row(pass_index), lanes))
    return scores


# Best candidate and runner-up

def best_candidate(scores):
    best_pass, best_lane = 0, 0
    for pass_index, sums in enumerate(scores):
        for lane, score in enumerate(sums):
            if score > scores[best_pass][best_lane]:
                best_pass, best_lane = pass_index, lane
    return best_pass, best_lane


def in_neighbourhood(pass_index, lane, best_pass, best_lane):
    same_rotation = pass_index // ROWS == best_pass // ROWS
    near_row = abs(search_row(pass_index) - search_row(best_pass)) <= 1
    near_lane = abs(lane - best_lane) <= 2
    return same_rotation and near_row and near_lane


def runner_up_score(scores, best_pass, best_lane):
    return max(score
               for pass_index, sums in enumerate(scores)
               for lane, score in enumerate(sums)
               if not in_neighbourhood(pass_index, lane, best_pass, best_lane))


# Polarity

def turn_point(point, quarter_turns):
    dx, dy = point.dx, point.dy
    for _ in range(quarter_turns):
        dx, dy = -dy, dx
    return dx, dy, (point.direction + QUARTER_TURN * quarter_turns) % DIRECTIONS


def polarity_sums(classes, directions, feature_points, x_offset, y_offset):
    sums = []
    for quarter_turns in range(HYPOTHESES):
        total = 0
        for point in feature_points:
            dx, dy, direction = turn_point(point, quarter_turns)
            x = CENTRE_X + x_offset + dx
            y = CENTRE_Y + y_offset + dy
            total += pixel_score(classes, directions, x, y, direction, point.weight)
        sums.append(total)
    return sums


def resolve_polarity(sums):
    polarity = sums.index(max(sums))
    others = sums[:polarity] + sums[polarity + 1:]
    return polarity, sums[polarity] - max(others)


# Verdict layout

VERDICT_LAYOUT = (
    ("checked", 0, 1),
    ("accept", 1, 1),
    ("window_error", 2, 1),
    ("ambiguous", 3, 1),
    ("coarse_rotation", 4, 4),
    ("rotation", 8, 4),
    ("polarity", 12, 2),
    ("x_offset", 14, 6),
    ("y_offset", 20, 4),
    ("best_score", 24, 12),
    ("runner_up_score", 36, 12),
    ("polarity_margin", 48, 8),
    ("sequence", 56, 8),
)
SIGNED_FIELDS = ("x_offset", "y_offset")


@dataclass(frozen=True)
class Verdict:
    checked: int = 0
    accept: int = 0
    window_error: int = 0
    ambiguous: int = 0
    coarse_rotation: int = 0
    rotation: int = 0
    polarity: int = 0
    x_offset: int = 0
    y_offset: int = 0
    best_score: int = 0
    runner_up_score: int = 0
    polarity_margin: int = 0
    sequence: int = 0


def field_range(name, lanes):
    if name == "x_offset":
        return -lanes // 2, lanes // 2 - 1
    if name == "y_offset":
        return -(ROWS // 2), ROWS // 2
    if name in ("best_score", "runner_up_score"):
        return 0, MAX_SCORE
    if name == "polarity_margin":
        return 0, MARGIN_LIMIT
    width = next(width for field, _, width in VERDICT_LAYOUT if field == name)
    return 0, (1 << width) - 1


def check_verdict(verdict, lanes=DEFAULT_LANES):
    check_lanes(lanes)
    for name, _, _ in VERDICT_LAYOUT:
        value = getattr(verdict, name)
        low, high = field_range(name, lanes)
        if not isinstance(value, int) or not low <= value <= high:
            raise ModelError(f"verdict field {name} = {value} is outside {low} to {high}")

    # check the fields that each verdict kind leaves at 0
    if verdict.window_error:
        allowed = ("window_error", "sequence")
    elif not verdict.checked:
        allowed = ("coarse_rotation", "sequence")
    else:
        allowed = tuple(name for name, _, _ in VERDICT_LAYOUT if name != "window_error")
    for name, _, _ in VERDICT_LAYOUT:
        if name not in allowed and getattr(verdict, name) != 0:
            raise ModelError(f"verdict field {name} must be 0 in this kind of verdict")

    if verdict.checked and verdict.runner_up_score > verdict.best_score:
        raise ModelError("the runner-up score is above the best score")
    if verdict.accept and verdict.ambiguous:
        raise ModelError("an ambiguous verdict cannot accept")


def pack_verdict(verdict, lanes=DEFAULT_LANES):
    check_verdict(verdict, lanes)
    value = 0
    for name, low_bit, width in VERDICT_LAYOUT:
        value |= (getattr(verdict, name) & ((1 << width) - 1)) << low_bit
    return value


def unpack_verdict(value, lanes=DEFAULT_LANES):
    if not 0 <= value < 1 << 64:
        raise ModelError(f"a verdict is 64 bits: {value:#x}")
    items = {}
    for name, low_bit, width in VERDICT_LAYOUT:
        items[name] = (value >> low_bit) & ((1 << width) - 1)
        if name in SIGNED_FIELDS:
            items[name] = signed(items[name], width)
    verdict = Verdict(**items)
    check_verdict(verdict, lanes)
    return verdict


# Check of one window

@dataclass
class CheckResult:
    folded: list
    coarse_rotation: int
    scores: list
    best_pass: int
    best_lane: int
    rotation: int
    x_offset: int
    y_offset: int
    best_score: int
    runner_up_score: int
    polarity_sums: list
    polarity: int
    full_margin: int
    ambiguous: int
    accept: int

    def verdict(self, sequence=0):
        return Verdict(checked=1, accept=self.accept, ambiguous=self.ambiguous,
                       coarse_rotation=self.coarse_rotation, rotation=self.rotation, polarity=self.polarity,
                       x_offset=self.x_offset, y_offset=self.y_offset, best_score=self.best_score,
                       runner_up_score=self.runner_up_score,
                       polarity_margin=min(self.full_margin, MARGIN_LIMIT), sequence=sequence)


def window_coarse_rotation(window, config):
    classes = class_map(window, config)
    return coarse_rotation(fold_histogram(direction_histogram(classes, window.direction)))


def check_window(window, edge_table, feature_table, config=Config(), lanes=DEFAULT_LANES):
    check_lanes(lanes)
    check_table(edge_table, EDGE_WORDS, "edge template")
    check_table(feature_table, FEATURE_WORDS, "feature")

    # classify and fold
    classes = class_map(window, config)
    folded = fold_histogram(direction_histogram(classes, window.direction))
    coarse = coarse_rotation(folded)

    # search and reduce
    scores = search(classes, window.direction, edge_table, coarse, lanes)
    best_pass, best_lane = best_candidate(scores)
    rotation = search_rotation(best_pass, coarse)
    x_offset = lane_offset(best_lane, lanes)
    y_offset = search_row(best_pass)
    best_score = scores[best_pass][best_lane]
    runner_up = runner_up_score(scores, best_pass, best_lane)

    # resolve polarity
    features = rotation_points(feature_table, rotation, FEATURE_POINTS)
    sums = polarity_sums(classes, window.direction, features, x_offset, y_offset)
    polarity, full_margin = resolve_polarity(sums)

    # decide the flags
    ambiguous = int(full_margin < config.min_margin)
    accept = int(best_score >= config.score_min
                 and best_score - runner_up >= config.separation_min
                 and not ambiguous)

    return CheckResult(folded, coarse, scores, best_pass, best_lane, rotation, x_offset, y_offset,
                       best_score, runner_up, sums, polarity, full_margin, ambiguous, accept)


def unchecked_verdict(window, config=Config(), sequence=0):
    return Verdict(coarse_rotation=window_coarse_rotation(window, config), sequence=sequence)


def window_error_verdict(sequence=0):
    return Verdict(window_error=1, sequence=sequence)


# Pixel framing

@dataclass(frozen=True)
class Cycle:
    valid: int = 0
    line_start: int = 0
    line_end: int = 0
    window_start: int = 0
    window_end: int = 0
    magnitude: int = 0
    direction: int = 0
    reset: int = 0


@dataclass
class Answer:
    end_cycle: int
    verdict_cycle: int
    sequence: int
    kind: str
    window: Window = None


@dataclass
class FramingResult:
    answers: list
    overrun: bool


def expected_marks(beat):
    column = beat % BEATS_PER_LINE
    return (int(column == 0), int(column == BEATS_PER_LINE - 1), int(beat == 0), int(beat == WINDOW_BEATS - 1))


def window_cycles(window, idle=None):
    cycles = []
    for beat in range(WINDOW_BEATS):
        marks = expected_marks(beat)
        index = 2 * beat
        magnitude = window.magnitude[index] | window.magnitude[index + 1] << 8
        direction = window.direction[index] | window.direction[index + 1] << 6
        cycles.append(Cycle(1, *marks, magnitude, direction))
        if idle is not None:
            cycles.extend([Cycle()] * idle(beat))
    return cycles


def frame_windows(cycles, checkable=True):
    answers = []
    pending = []
    sequence = 0
    overrun = False
    is_open = False
    in_error = False
    beat = 0
    magnitude = []
    direction = []

    for time, cycle in enumerate(cycles):
        # clear everything while the pixel domain is in reset, pending verdicts included
        if cycle.reset:
            answers = [answer for answer in answers if answer.verdict_cycle < time]
            pending, sequence, overrun, is_open = [], 0, False, False
            continue

        # drop verdicts that have left
        pending = [end for end in pending if time <= end + VERDICT_LATENCY]
        if not cycle.valid:
            continue

        # open a window, or abandon the open one
        if cycle.window_start:
            in_error = is_open
            is_open, beat, magnitude, direction = True, 0, [], []
        elif not is_open:
            is_open, in_error, beat, magnitude, direction = True, True, 0, [], []

        # check this beat's framing
        marks = (cycle.line_start, cycle.line_end, cycle.window_start, cycle.window_end)
        if pending or beat >= WINDOW_BEATS or marks != expected_marks(beat):
            in_error = True
        if not in_error:
            magnitude += [cycle.magnitude & 0xFF, cycle.magnitude >> 8 & 0xFF]
            direction += [cycle.direction & 0x3F, cycle.direction >> 6 & 0x3F]
        beat += 1

        # answer the end mark
        if cycle.window_end:
            is_open = False
            if len(pending) >= MAX_PENDING:
                overrun = True
                continue
            if in_error:
                answers.append(Answer(time, time + VERDICT_LATENCY, sequence, "window_error"))
            else:
                kind = "checked" if checkable else "unchecked"
                answers.append(Answer(time, time + VERDICT_LATENCY, sequence, kind, Window(magnitude, direction)))
            pending.append(time)
            sequence = (sequence + 1) % 256

    return FramingResult(answers, overrun)


def expected_verdicts(cycles, edge_table, feature_table, config=Config(), lanes=DEFAULT_LANES, checkable=True):
    verdicts = []
    for answer in frame_windows(cycles, checkable).answers:
        if answer.kind == "checked":
            verdict = check_window(answer.window, edge_table, feature_table, config, lanes).verdict(answer.sequence)
        elif answer.kind == "unchecked":
            verdict = unchecked_verdict(answer.window, config, answer.sequence)
        else:
            verdict = window_error_verdict(answer.sequence)
        verdicts.append((answer.verdict_cycle, pack_verdict(verdict, lanes)))
    return verdicts


# Case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def read_case(directory):
    directory = Path(directory)
    window = Window.from_words(read_hex(directory / "window.hex"))
    edge_table = read_hex(directory / "edge.hex")
    feature_table = read_hex(directory / "feature.hex")
    config = Config(*read_hex(directory / "config.hex"))
    expected = read_hex(directory / "expected.hex")
    return window, edge_table, feature_table, config, expected


def main(arguments):
    lanes = DEFAULT_LANES
    if arguments[:1] == ["--lanes"]:
        lanes, arguments = int(arguments[1]), arguments[2:]
    failures = 0
    for directory in arguments:
        window, edge_table, feature_table, config, expected = read_case(directory)
        result = check_window(window, edge_table, feature_table, config, lanes)
        computed = [pack_verdict(result.verdict(), lanes),
                    pack_verdict(unchecked_verdict(window, config), lanes),
                    pack_verdict(window_error_verdict(), lanes)]
        status = "ok" if computed == expected else "MISMATCH"
        failures += computed != expected
        print(f"{directory}: {' '.join(f'{value:016x}' for value in computed)} {status}")
    return 1 if failures or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
