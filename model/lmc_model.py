# ============================================================================
# lmc_model.py : bit-exact reference model of luma_mc
# ============================================================================

from collections import Counter

TAPS          = (1, -5, 20, 20, -5, 1)
STRIP_COLUMNS = 4
MB_BEATS      = 64
EAST_DELAY    = 14
WINDOW_WIDTH  = 128
WINDOW_HEIGHT = 64

KIND_MACROBLOCK = 0
KIND_PARTITION  = 1
KIND_NEW_PIC    = 2
KIND_RESERVED   = 3

ROLE_SINGLE = 0
ROLE_FIRST  = 1
ROLE_SECOND = 2

SIZE_CODES = {0: 16, 1: 8, 2: 4}
CODE_OF_SIZE = {16: 0, 8: 1, 4: 2}

ERR_KIND    = 1
ERR_SIZE    = 2
ERR_REACH   = 3
ERR_ROLE    = 4
ERR_PAIR    = 5
ERR_WEIGHT  = 6
ERR_RESID   = 7
ERR_NO_MB   = 8


def clip255(value):
    return 0 if value < 0 else 255 if value > 255 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def average(u, v):
    return (u + v + 1) >> 1


# ----------------------------------------------------------------------------
# Reference picture and upsampler
# ----------------------------------------------------------------------------

def record_residual(record, column, y):
    """Residual of the dropped pixel at full-resolution (column, y)."""
    m = (column >> 1) & 3
    q = y & 3
    code = (record >> (2 * (4 * q + m))) & 3
    scale = (record >> 32) & 3
    return (2 * code - 3) << scale


DIRECTIONS = ("horizontal", "diagonal", "antidiagonal")


def choose_pair(candidates):
    """First pair of least |a - b|, so ties keep the listed order."""
    best = None
    for index, (a, b) in enumerate(candidates):
        if best is None or abs(a - b) < best[0]:
            best = (abs(a - b), index, a, b)
    return best[1], best[2], best[3]


class Reference:
    """One reference picture as stored: W/2 stored columns and side records."""

    def __init__(self, width, height, stored, records):
        assert width % 2 == 0 and width >= 4 and height >= 2
        self.width = width
        self.height = height
        self.stored = stored
        self.records = records
        self.choices = Counter()
        self.restored = [self._restore_row(y) for y in range(height)]

    def residual(self, column, y):
        return record_residual(self.records[y >> 2][column >> 3], column, y)

    def _restore_row(self, y):
        row = []
        stored = self.stored
        for column in range(self.width):
            i = column >> 1
            if column & 1 == 0:
                row.append(stored[y][i])
                continue
            r = self.residual(column, y)
            if column == self.width - 1:
                self.choices["right edge"] += 1
                row.append(clip255(stored[y][i] + r))
                continue
            candidates = [(stored[y][i], stored[y][i + 1])]
            if 0 < y < self.height - 1:
                candidates.append((stored[y - 1][i], stored[y + 1][i + 1]))
                candidates.append((stored[y - 1][i + 1], stored[y + 1][i]))
            index, a, b = choose_pair(candidates)
            self._count_choice(candidates, index)
            row.append(clip255(((a + b + 1) >> 1) + r))
        return row

    def _count_choice(self, candidates, index):
        differences = [abs(a - b) for a, b in candidates]
        self.choices[DIRECTIONS[index]] += 1
        if len(candidates) == 1:
            self.choices["edge row"] += 1
        elif differences.count(differences[index]) > 1:
            self.choices["tie won by " + DIRECTIONS[index]] += 1

    def sample(self, x, y):
        y = clamp(y, 0, self.height - 1)
        x = clamp(x, 0, self.width - 1)
        return self.restored[y][x]


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def six_tap(values):
    return sum(t * v for t, v in zip(TAPS, values))


def interpolate(reference, x, y, xf, yf):
    """Prediction sample at integer position (x, y) and phase (xf, yf)."""
    s = reference.sample

    def b1(u, v):
        return six_tap([s(u + k, v) for k in range(-2, 4)])

    def h1(u, v):
        return six_tap([s(u, v + k) for k in range(-2, 4)])

    def b_at(u, v):
        return clip255((b1(u, v) + 16) >> 5)

    def h_at(u, v):
        return clip255((h1(u, v) + 16) >> 5)

    def j_at(u, v):
        return clip255((six_tap([b1(u, v + k) for k in range(-2, 4)]) + 512) >> 10)

    g = s(x, y)
    if (xf, yf) == (0, 0):
        return g
    if yf == 0:
        b = b_at(x, y)
        return (average(g, b), b, average(s(x + 1, y), b))[xf - 1]
    if xf == 0:
        h = h_at(x, y)
        return (average(g, h), h, average(s(x, y + 1), h))[yf - 1]
    b = b_at(x, y)
    h = h_at(x, y)
    j = j_at(x, y)
    m = h_at(x + 1, y)
    s_ = b_at(x, y + 1)
    if (xf, yf) == (2, 2):
        return j
    pairs = {
        (1, 1): (b, h), (2, 1): (b, j),  (3, 1): (b, m),
        (1, 2): (h, j),                  (3, 2): (j, m),
        (1, 3): (h, s_), (2, 3): (j, s_), (3, 3): (m, s_),
    }
    return average(*pairs[(xf, yf)])


def predict_block(reference, ix, iy, xf, yf, width, height):
    return [[interpolate(reference, ix + u, iy + v, xf, yf) for u in range(width)]
            for v in range(height)]


# ----------------------------------------------------------------------------
# Weighted prediction and reconstruction
# ----------------------------------------------------------------------------

def weight_single(p, w, o, logwd):
    if logwd >= 1:
        return clip255(((p * w + (1 << (logwd - 1))) >> logwd) + o)
    return clip255(p * w + o)


def weight_pair(p0, p1, w0, w1, o0, o1, logwd):
    product0 = p0 * w0
    assert -32768 <= product0 <= 32767
    return clip255(((product0 + p1 * w1 + (1 << logwd)) >> (logwd + 1)) + ((o0 + o1 + 1) >> 1))


def reconstruct(prediction, residual):
    return clip255(prediction + residual)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def encode_macroblock(mb_x, mb_y, junk=0):
    return (KIND_MACROBLOCK << 62) | (mb_x << 54) | (mb_y << 46) | (junk & ((1 << 46) - 1))


def encode_new_picture(junk=0):
    return (KIND_NEW_PIC << 62) | (junk & ((1 << 62) - 1))


def encode_reserved(junk=0):
    return (KIND_RESERVED << 62) | (junk & ((1 << 62) - 1))


def encode_partition(role, ref_list, picture, width, height, xoff, yoff, mvx, mvy,
                     weight=1, offset=0, logwd=0, width_code=None, height_code=None,
                     junk=0):
    """Sizes are in samples unless a raw code is given (code 3 is an error)."""
    wc = CODE_OF_SIZE[width] if width_code is None else width_code
    hc = CODE_OF_SIZE[height] if height_code is None else height_code
    word = KIND_PARTITION << 62
    word |= (role & 3) << 60
    word |= (ref_list & 1) << 59
    word |= (picture & 15) << 55
    word |= wc << 53
    word |= hc << 51
    word |= (xoff & 3) << 49
    word |= (yoff & 3) << 47
    word |= (mvx & 0x3FFF) << 33
    word |= (mvy & 0xFFF) << 21
    word |= (weight & 0x1FF) << 12
    word |= (offset & 0xFF) << 4
    word |= (logwd & 7) << 1
    word |= junk & 1
    return word


def decode_command(word):
    kind = bits(word, 63, 62)
    command = {"kind": kind, "word": word}
    if kind == KIND_MACROBLOCK:
        command["mb_x"] = bits(word, 61, 54)
        command["mb_y"] = bits(word, 53, 46)
    elif kind == KIND_PARTITION:
        command.update(
            role=bits(word, 61, 60),
            list=bits(word, 59, 59),
            picture=bits(word, 58, 55),
            width_code=bits(word, 54, 53),
            height_code=bits(word, 52, 51),
            xoff=bits(word, 50, 49),
            yoff=bits(word, 48, 47),
            mvx=signed(bits(word, 46, 33), 14),
            mvy=signed(bits(word, 32, 21), 12),
            weight=signed(bits(word, 20, 12), 9),
            offset=signed(bits(word, 11, 4), 8),
            logwd=bits(word, 3, 1),
        )
        command["width"] = SIZE_CODES.get(command["width_code"])
        command["height"] = SIZE_CODES.get(command["height_code"])
    return command


def encode_residual(samples):
    word = 0
    for j, e in enumerate(samples):
        word |= (e & 0x1FF) << (9 * j)
    return word


def decode_residual(word):
    return [signed(word >> (9 * j), 9) for j in range(STRIP_COLUMNS)]


def pixel_position(mb_x, mb_y, row, group):
    return ((mb_x & 0xFF) << 8) | ((mb_y & 3) << 6) | ((row & 15) << 2) | (group & 3)


# ----------------------------------------------------------------------------
# Windows and tile tags
# ----------------------------------------------------------------------------

def window(ix, iy, width, height, pic_width, pic_height):
    """Columns xlo..xhi and rows ylo..yhi that a partition reads."""
    def cx(v):
        return clamp(v, 0, pic_width - 1)

    def cy(v):
        return clamp(v, 0, pic_height - 1)

    xlo = 2 * (cx(ix - 2) // 2)
    xhi = 2 * (cx(ix + width - 6) // 2) + 11
    ylo = cy(iy - 3)
    yhi = cy(iy + height + 3)
    return xlo, xhi, ylo, yhi


def window_hit(tag, picture, extent):
    if tag is None:
        return False
    tag_picture, x0, y0 = tag
    xlo, xhi, ylo, yhi = extent
    return (tag_picture == picture and x0 <= xlo and xhi <= x0 + WINDOW_WIDTH - 1
            and y0 <= ylo and yhi <= y0 + WINDOW_HEIGHT - 1)


def window_origin(extent):
    xlo, _, ylo, _ = extent
    return (xlo // 16) * 16, (ylo // 4) * 4


class TileTags:
    """Tags of the two halves of both lists, filled least recently used first.

    A partition checks against its own list. When both halves hit, half p is
    taken. The fill count assumes that every checked command is checked on
    arrival, a first of pair included.
    """

    def __init__(self):
        self.tags = [[None, None], [None, None]]
        self.last_use = [[0, 0], [0, 0]]
        self.time = 0
        self.fills = []

    def check(self, ref_list, picture, extent):
        self.time += 1
        for half in (0, 1):
            if window_hit(self.tags[ref_list][half], picture, extent):
                self.last_use[ref_list][half] = self.time
                return half, False
        uses = self.last_use[ref_list]
        half = 0 if uses[0] <= uses[1] else 1
        x0, y0 = window_origin(extent)
        self.tags[ref_list][half] = (picture, x0, y0)
        self.last_use[ref_list][half] = self.time
        self.fills.append((ref_list, half, picture, x0, y0))
        return half, True

    def new_picture(self):
        self.tags = [[None, None], [None, None]]


# ----------------------------------------------------------------------------
# Command stream
# ----------------------------------------------------------------------------

def partition_errors(command, mb, pending):
    """Every error code that applies to a partition command."""
    codes = []
    if mb is None:
        codes.append(ERR_NO_MB)
    if command["role"] == 3:
        codes.append(ERR_ROLE)
    width = command["width"]
    height = command["height"]
    if width is None or height is None:
        codes.append(ERR_SIZE)
    elif 4 * command["xoff"] + width > 16 or 4 * command["yoff"] + height > 16:
        codes.append(ERR_REACH)
    if not -128 <= command["weight"] <= 128:
        codes.append(ERR_WEIGHT)
    if command["role"] == ROLE_SECOND:
        if (pending is None or pending["list"] == command["list"]
                or any(pending[k] != command[k]
                       for k in ("width_code", "height_code", "xoff", "yoff"))):
            codes.append(ERR_PAIR)
    if (mb is not None and width is not None and height is not None
            and command["role"] in (ROLE_SINGLE, ROLE_SECOND)
            and mb["taken"] + width * height // 4 > MB_BEATS):
        codes.append(ERR_RESID)
    return codes


class Strip:
    def __init__(self, ref_list, frac_y, height, beats):
        self.ref_list = ref_list
        self.frac_y = frac_y
        self.height = height
        self.beats = beats


class StreamResult:
    def __init__(self):
        self.beats = []
        self.errors = []
        self.macroblocks = []
        self.strips = []
        self.discarded = []
        self.fill_count_exact = True
        self.switch_beat = None
        self.applicable = {}
        self.tags = TileTags()


class Stream:
    """Runs a command stream against the references the stores map to.

    contents maps a content slot to a Reference; store_map maps a picture
    store to a slot. After the command with index switch_index (a
    new-picture command) store_map_after applies.
    """

    def __init__(self, pic_width, pic_height, contents, store_map,
                 store_map_after=None, switch_index=None):
        self.pic_width = pic_width
        self.pic_height = pic_height
        self.contents = contents
        self.store_map = store_map
        self.store_map_after = store_map_after
        self.switch_index = switch_index

    def run(self, words, residuals):
        result = StreamResult()
        store_map = self.store_map
        mb = None
        pending = None
        macroblock_count = 0

        def report(index, code):
            result.errors.append((index, code))

        def close_macroblock():
            if mb is not None:
                left = MB_BEATS - mb["taken"]
                result.discarded.append((mb["number"], left))

        for index, word in enumerate(words):
            command = decode_command(word)
            kind = command["kind"]
            is_second = kind == KIND_PARTITION and command["role"] == ROLE_SECOND

            if pending is not None and not is_second:
                report(pending["index"], ERR_PAIR)
                result.fill_count_exact = False
                pending = None

            if kind == KIND_RESERVED:
                report(index, ERR_KIND)
                continue

            if kind == KIND_MACROBLOCK:
                close_macroblock()
                mb = {"number": macroblock_count, "mb_x": command["mb_x"],
                      "mb_y": command["mb_y"], "taken": 0}
                result.macroblocks.append((index, MB_BEATS * macroblock_count,
                                           len(result.beats)))
                macroblock_count += 1
                continue

            if kind == KIND_NEW_PIC:
                close_macroblock()
                mb = None
                result.tags.new_picture()
                if index == self.switch_index:
                    store_map = self.store_map_after
                    result.switch_beat = len(result.beats)
                continue

            command["index"] = index
            codes = partition_errors(command, mb, pending)
            result.applicable[index] = codes
            code = min(codes) if codes else 0
            role = command["role"]

            if role == ROLE_FIRST:
                if code:
                    report(index, code)
                else:
                    self._check_window(result, command, mb)
                    pending = command
                continue

            if role == ROLE_SECOND:
                first = pending
                pending = None
                if code:
                    report(index, code)
                    if first is not None:
                        result.fill_count_exact = False
                    continue
                self._check_window(result, command, mb)
                self._emit(result, store_map, mb, first, command, residuals)
                continue

            if code:
                report(index, code)
                continue
            self._check_window(result, command, mb)
            self._emit(result, store_map, mb, None, command, residuals)

        result.final_macroblock = mb
        result.pending_first = pending
        result.macroblock_count = macroblock_count
        return result

    def _position(self, command, mb):
        px = 16 * mb["mb_x"] + 4 * command["xoff"]
        py = 16 * mb["mb_y"] + 4 * command["yoff"]
        ix = px + (command["mvx"] >> 2)
        iy = py + (command["mvy"] >> 2)
        return ix, iy, command["mvx"] & 3, command["mvy"] & 3

    def _check_window(self, result, command, mb):
        ix, iy, _, _ = self._position(command, mb)
        extent = window(ix, iy, command["width"], command["height"],
                        self.pic_width, self.pic_height)
        result.tags.check(command["list"], command["picture"], extent)

    def _predict(self, store_map, command, mb):
        ix, iy, xf, yf = self._position(command, mb)
        reference = self.contents[store_map[command["picture"]]]
        assert reference.width == self.pic_width and reference.height == self.pic_height
        return predict_block(reference, ix, iy, xf, yf, command["width"], command["height"])

    def _emit(self, result, store_map, mb, first, second, residuals):
        width = second["width"]
        height = second["height"]
        p1 = self._predict(store_map, second, mb)
        p0 = self._predict(store_map, first, mb) if first is not None else None
        logwd = second["logwd"]
        beat_base = MB_BEATS * mb["number"] + mb["taken"]
        for k in range(width // STRIP_COLUMNS):
            beats = []
            for row in range(height):
                residual = decode_residual(residuals[beat_base + k * height + row])
                data = 0
                for j in range(STRIP_COLUMNS):
                    u = STRIP_COLUMNS * k + j
                    if first is None:
                        prediction = weight_single(p1[row][u], second["weight"],
                                                   second["offset"], logwd)
                    else:
                        prediction = weight_pair(p0[row][u], p1[row][u],
                                                 first["weight"], second["weight"],
                                                 first["offset"], second["offset"], logwd)
                    data |= reconstruct(prediction, residual[j]) << (8 * j)
                position = pixel_position(mb["mb_x"], mb["mb_y"], 4 * second["yoff"] + row,
                                          second["xoff"] + k)
                beats.append(len(result.beats))
                result.beats.append((position, data))
            if first is not None:
                result.strips.append(Strip(first["list"], first["mvy"] & 3 != 0, height, None))
            result.strips.append(Strip(second["list"], second["mvy"] & 3 != 0, height, beats))
        mb["taken"] += width * height // 4


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def schedule(strips):
    """Cycle of each output beat when no strip waits (plan section 4).

    A strip whose predecessor reads the other list overlaps its prologue
    with that strip; otherwise it reads its own two prologue rows first.
    """
    cycles = {}
    start = 0
    previous_list = None
    for strip in strips:
        own_prologue = 0 if previous_list is not None and previous_list != strip.ref_list else 2
        if strip.beats:
            for y, beat in enumerate(strip.beats):
                last_row = y + 7 if strip.frac_y else y + 2
                cycles[beat] = start + own_prologue + last_row - 2 + EAST_DELAY
        length = strip.height + (5 if strip.frac_y else 0) + own_prologue
        start += length
        previous_list = strip.ref_list
    return cycles
