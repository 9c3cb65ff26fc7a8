"""Ulverston-CRF reference model"""

from dataclasses import dataclass, field

COORD_MAX = (1 << 29) - 1
BEAT_BYTES = 16
PLANES = 3

# Register offsets
CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
BOX_COUNT = 0x00C
FRAME_BASE_LO = 0x010
FRAME_BASE_HI = 0x014
FRAME_WIDTH = 0x018
FRAME_HEIGHT = 0x01C
LINE_STRIDE = 0x020
MEAN = (0x030, 0x034, 0x038)
SCALE = (0x040, 0x044, 0x048)
FORMAT = 0x054
BOX_WORD = tuple(0x080 + 4 * n for n in range(8))
BOX_COMMIT = 0x0A0
ID = 0x0FC


@dataclass
class Frame:
    base: int
    width: int
    height: int
    stride: int
    mean: tuple = (0, 0, 0)
    scale: tuple = (0x4000, 0x4000, 0x4000)
    out_unsigned: bool = False

    def registers(self, box_count):
        """APB writes for the frame registers, means, scales and format, in that order."""
        writes = [
            (BOX_COUNT, box_count),
            (FRAME_BASE_LO, self.base & 0xFFFF_FFF0),
            (FRAME_BASE_HI, (self.base >> 32) & 0xFF),
            (FRAME_WIDTH, self.width),
            (FRAME_HEIGHT, self.height),
            (LINE_STRIDE, self.stride),
        ]
        writes += [(MEAN[c], self.mean[c]) for c in range(PLANES)]
        writes += [(SCALE[c], self.scale[c] & 0xFFFF) for c in range(PLANES)]

        # Leave FORMAT unwritten in signed frames, so that their setup stays release 1.1's
        if self.out_unsigned:
            writes.append((FORMAT, 1))
        return writes


@dataclass
class Box:
    src_x: int
    src_y: int
    step_x: int
    step_y: int
    out_width: int
    out_height: int
    reserved: tuple = field(default=(0, 0, 0))

    def words(self):
        size = (self.out_width - 1) | ((self.out_height - 1) << 16)
        return [self.src_x, self.src_y, self.step_x, self.step_y, size, *self.reserved]

    @classmethod
    def from_words(cls, words):
        mask = (1 << 29) - 1
        return cls(words[0] & mask, words[1] & mask, words[2] & mask, words[3] & mask,
                   (words[4] & 0x7F) + 1, ((words[4] >> 16) & 0x7F) + 1)


@dataclass
class Beat:
    tdata: int
    tkeep: int
    tlast: bool
    tuser: int


def mem_byte(address):
    return ((address & 0xFFFF_FFFF) * 2654435761 & 0xFFFF_FFFF) >> 24


def sample(frame, x, y, channel):
    return mem_byte(frame.base + y * frame.stride + 3 * x + channel)


def source_position(origin, step, index):
    return min(origin + index * step, COORD_MAX)


def neighbourhood(position, limit):
    """Clamped integer pair and 8-bit phase of one Q13.16 coordinate."""
    whole = position >> 16
    return min(whole, limit - 1), min(whole + 1, limit - 1), (position >> 8) & 0xFF


def interpolate(frame, sx, sy):
    """Q8.4 samples (red, green, blue) at source position (sx, sy)."""
    x0, x1, wx = neighbourhood(sx, frame.width)
    y0, y1, wy = neighbourhood(sy, frame.height)
    result = []
    for c in range(PLANES):
        top = sample(frame, x0, y0, c) * (256 - wx) + sample(frame, x1, y0, c) * wx
        bottom = sample(frame, x0, y1, c) * (256 - wx) + sample(frame, x1, y1, c) * wx
        value = top * (256 - wy) + bottom * wy
        result.append((value + 2048) >> 12)
    return tuple(result)


def round_half_even(value, shift):
    whole = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and whole & 1):
        whole += 1
    return whole


def normalize(q, mean, scale):
    """Signed output sample from Q8.4 sample q, Q8.4 mean and signed Q1.14 scale."""
    if scale >= 0x8000:
        scale -= 0x10000
    r = round_half_even((q - mean) * scale, 18)
    return max(-128, min(127, r))


def output_byte(r, out_unsigned=False):
    """Stream byte of output sample r: two's complement, or r + 128 with OUT_UNSIGNED."""
    return (r + 128 if out_unsigned else r) & 0xFF


def pad_byte(out_unsigned=False):
    """Byte past the end of a row: the format's zero point, 0x80 with OUT_UNSIGNED, else 0x00."""
    return output_byte(0, out_unsigned)


def box_pixels(frame, box):
    """Normalized (red, green, blue) samples of every output pixel, row by row."""
    rows = []
    for j in range(box.out_height):
        sy = source_position(box.src_y, box.step_y, j)
        row = []
        for i in range(box.out_width):
            sx = source_position(box.src_x, box.step_x, i)
            q = interpolate(frame, sx, sy)
            row.append(tuple(normalize(q[c], frame.mean[c], frame.scale[c]) for c in range(PLANES)))
        rows.append(row)
    return rows


def plane_beats(width):
    return -(-width // BEAT_BYTES)


def row_beats(width):
    return PLANES * plane_beats(width)


def box_beats(box):
    return row_beats(box.out_width) * box.out_height


def frame_beats(boxes):
    return sum(box_beats(box) for box in boxes)


def tuser(entry, row, plane, end_of_frame=False):
    return entry | (row << 6) | (int(end_of_frame) << 13) | (plane << 14)


def row_packet(row, entry, j, out_unsigned=False):
    """Beats of one output row: red plane, green plane, blue plane, each padded to whole beats
    with the format's zero point."""
    width = len(row)
    beats = []
    for plane in range(PLANES):
        for n in range(plane_beats(width)):
            tdata = 0
            tkeep = 0
            for k in range(BEAT_BYTES):
                i = BEAT_BYTES * n + k
                if i < width:
                    tdata |= output_byte(row[i][plane], out_unsigned) << (8 * k)
                    tkeep |= 1 << k
                else:
                    tdata |= pad_byte(out_unsigned) << (8 * k)
            beats.append(Beat(tdata, tkeep, False, tuser(entry, j, plane)))
    beats[-1].tlast = True
    return beats


def box_packets(frame, box, entry=0):
    """One packet per output row of the box, end-of-frame bit clear."""
    return [row_packet(row, entry, j, frame.out_unsigned) for j, row in enumerate(box_pixels(frame, box))]


def expected_stream(frame, boxes):
    """Every beat of the frame, ordered by box entry and then row."""
    beats = []
    for entry, box in enumerate(boxes):
        for packet in box_packets(frame, box, entry):
            beats.extend(packet)
    return beats


def box_offsets(boxes):
    """Index of the first beat of each box in the expected stream."""
    offsets = []
    total = 0
    for box in boxes:
        offsets.append(total)
        total += box_beats(box)
    return offsets


def box_tiles(frame, box):
    """Source tiles (column, row) that the box's 2x2 neighbourhoods touch."""
    columns = set()
    for i in range(box.out_width):
        x0, x1, _ = neighbourhood(source_position(box.src_x, box.step_x, i), frame.width)
        columns.update((x0 >> 4, x1 >> 4))
    rows = set()
    for j in range(box.out_height):
        y0, y1, _ = neighbourhood(source_position(box.src_y, box.step_y, j), frame.height)
        rows.update((y0 >> 4, y1 >> 4))
    return {(tx, ty) for tx in columns for ty in rows}


def read_memh(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_case(directory):
    """Frame and boxes (in entry order) of a generated case folder."""
    header = read_memh(f"{directory}/frame.memh")
    frame = Frame(header[0], header[1], header[2], header[3])
    mean = [0, 0, 0]
    scale = [0x4000, 0x4000, 0x4000]
    out_unsigned = False
    staged = [0] * 8
    boxes = {}
    for word in read_memh(f"{directory}/setup.memh"):
        if word == 0xFFFF_FFFF_FFFF_FFFF:
            break
        address, data = word >> 32, word & 0xFFFF_FFFF
        if address in MEAN:
            mean[MEAN.index(address)] = data & 0xFFF
        elif address in SCALE:
            scale[SCALE.index(address)] = data & 0xFFFF
        elif address == FORMAT:
            out_unsigned = bool(data & 1)
        elif address in BOX_WORD:
            staged[BOX_WORD.index(address)] = data
        elif address == BOX_COMMIT:
            boxes[data & 0x3F] = Box.from_words(staged)
    frame.mean = tuple(mean)
    frame.scale = tuple(scale)
    frame.out_unsigned = out_unsigned
    return frame, [boxes[entry] for entry in range(header[4])]
