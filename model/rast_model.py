# ============================================================================
# rast_model.py : reference model of the engine at its ports
# ============================================================================

from collections import deque

# Sizes
COEF_BITS    = 25
VALUE_BITS   = 50
SEQ_BITS     = 16
SEQ_MODULUS  = 1 << SEQ_BITS
RING_ENTRIES = 256
INPUT_BEATS  = 5
QUEUE_PLACES = 4
SAMPLES      = 8
ENTRIES      = 16

# Number compares: distances after a footprint's number, and before the count at the end of rst_n
AFTER_SPAN = 16384
DROP_SPAN  = 28672

# Stream beat types
PRIMITIVE     = 0
CONFIGURATION = 1


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# ----------------------------------------------------------------------------
# Sequence numbers
# ----------------------------------------------------------------------------

# A footprint's number can lie 2^15 and more after a primitive or packet that the engine holds,
# but never more than 256 before one, so the compare is one-sided
def after(number, seq):
    return 1 <= (number - seq) % SEQ_MODULUS < AFTER_SPAN


def at_or_before(number, seq):
    return not after(number, seq)


def before(number, seq):
    return number != seq and not after(number, seq)


def left_behind(seq, count):
    return 1 <= (count - seq) % SEQ_MODULUS < DROP_SPAN


# ----------------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------------

class Primitive:

    def __init__(self, edges, sample_mask=0xFF, draw_id=0, prim_id=0):
        self.edges       = [tuple(edge) for edge in edges]
        self.sample_mask = sample_mask
        self.draw_id     = draw_id
        self.prim_id     = prim_id

    def encode(self):
        data = (self.draw_id << 324) | (self.prim_id << 308) | (self.sample_mask << 300)
        for k, (a, b, c) in enumerate(self.edges):
            edge = (a % (1 << COEF_BITS)) | ((b % (1 << COEF_BITS)) << 25) | ((c % (1 << VALUE_BITS)) << 50)
            data |= edge << (100 * k)
        return data

    @classmethod
    def decode(cls, data):
        edges = []
        for k in range(3):
            edge = bits(data, 100 * k, 100)
            edges.append((signed(edge, COEF_BITS), signed(edge >> 25, COEF_BITS), signed(edge >> 50, VALUE_BITS)))
        return cls(edges, bits(data, 300, 8), bits(data, 324, 8), bits(data, 308, 16))


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    """Sample count and the offset table, offsets[s][e] = (sx, sy)."""

    def __init__(self, count_log2=0, offsets=None):
        self.count_log2 = count_log2
        self.offsets    = offsets or [[(0, 0)] * ENTRIES for _ in range(SAMPLES)]

    @property
    def count(self):
        return 1 << self.count_log2

    def beat(self, index, count_log2=None):
        if count_log2 is None:
            count_log2 = self.count_log2
        data = (index << 258) | (count_log2 << 256)
        for half in range(2):
            for entry, (sx, sy) in enumerate(self.offsets[2 * index + half]):
                data |= (((sy & 15) << 4) | (sx & 15)) << (128 * half + 8 * entry)
        return data


def beat_index(data):
    return bits(data, 258, 2)


def beat_offsets(data):
    """Offsets of the two sample indices that a configuration beat carries."""
    samples = []
    for half in range(2):
        row = []
        for entry in range(ENTRIES):
            element = bits(data, 128 * half + 8 * entry, 8)
            row.append((signed(element, 4), signed(element >> 4, 4)))
        samples.append(row)
    return samples


# ----------------------------------------------------------------------------
# Footprints and retire markers
# ----------------------------------------------------------------------------

class Footprint:

    def __init__(self, seq, fx=0, fy=0, retire=False):
        self.seq    = seq % SEQ_MODULUS
        self.fx     = fx
        self.fy     = fy
        self.retire = retire

    def encode(self):
        return (int(self.retire) << 44) | (self.seq << 28) | ((self.fy & 0x3FFF) << 14) | (self.fx & 0x3FFF)

    @classmethod
    def decode(cls, word):
        return cls(bits(word, 28, 16), signed(word, 14), signed(word >> 14, 14), bool(bits(word, 44, 1)))


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def edge_value(edge, x, y):
    a, b, c = edge
    return signed(a * x + b * y + c, VALUE_BITS)


def top_left(edge):
    a, b, _ = edge
    return a > 0 or (a == 0 and b > 0)


def inside(primitive, x, y):
    for edge in primitive.edges:
        value = edge_value(edge, x, y)
        if value < 0 or (value == 0 and not top_left(edge)):
            return False
    return True


def sample_position(pixel_x, pixel_y, offset):
    sx, sy = offset
    return 256 * pixel_x + 128 + 16 * sx, 256 * pixel_y + 128 + 16 * sy


def pixel_coverage(primitive, config, pixel_x, pixel_y, entry):
    covered = 0
    for s in range(config.count):
        if primitive.sample_mask >> s & 1:
            x, y = sample_position(pixel_x, pixel_y, config.offsets[s][entry])
            if inside(primitive, x, y):
                covered |= 1 << s
    return covered


def centroid(covered, config, entry):
    if covered == (1 << config.count) - 1:
        return 0b1000
    if covered == 0:
        return 0
    distances = []
    for s in range(config.count):
        if covered >> s & 1:
            sx, sy = config.offsets[s][entry]
            distances.append((sx * sx + sy * sy, s))
    return min(distances)[1]


def coverage_beat(primitive, footprint, config):
    """One coverage beat, or None when no sample is covered."""
    lanes = []
    for quad in range(4):
        coverage  = 0
        centroids = 0
        for pixel in range(4):
            i     = 2 * (quad % 2) + pixel % 2
            j     = 2 * (quad // 2) + pixel // 2
            entry = 4 * j + i
            covered = pixel_coverage(primitive, config, 4 * footprint.fx + i, 4 * footprint.fy + j, entry)
            coverage  |= covered << (8 * pixel)
            centroids |= centroid(covered, config, entry) << (4 * pixel)
        if coverage:
            lanes.append((1 << 50) | (quad << 48) | (coverage << 16) | centroids)
    if not lanes:
        return None

    beat = (primitive.draw_id << 248) | (primitive.prim_id << 232)
    beat |= ((footprint.fy & 0x3FFF) << 218) | ((footprint.fx & 0x3FFF) << 204)
    for lane, value in enumerate(lanes):
        beat |= value << (51 * lane)
    return beat


# ----------------------------------------------------------------------------
# Engine: sequencing, configuration order, retirement and resets
# ----------------------------------------------------------------------------

class Engine:
    """Port-level behaviour of one engine, driven by transfers in arrival order.

    beat() takes a stream beat, footprint() a footprint or marker that the engine
    has taken. Coverage beats collect in output as (key, beat) in footprint order,
    where key is whatever the caller passed with the footprint.
    """

    def __init__(self):
        self.output = []
        self.row_reset()

    # Resets
    def row_reset(self):
        self.arrival     = 0
        self.in_reset    = False
        self.drop_before = None
        self.clear()

    def engine_reset_begin(self):
        self.in_reset = True
        self.clear()

    def engine_reset_end(self):
        self.in_reset    = False
        self.drop_before = self.arrival
        self.clear()

    def clear(self):
        self.retire   = self.arrival
        self.ring     = {}
        self.input    = deque()
        self.reads    = deque()
        self.packets  = []
        self.in_force = False
        self.assembly = None
        self.expect   = 0

    # Stream
    def full(self):
        return len(self.input) >= INPUT_BEATS

    def beat(self, kind, data):
        if kind == PRIMITIVE:
            number        = self.arrival
            self.arrival  = (self.arrival + 1) % SEQ_MODULUS
            self.assembly = None
            self.expect   = 0
            if not self.in_reset:
                self.input.append((PRIMITIVE, number, Primitive.decode(data)))
        elif not self.in_reset:
            self.input.append((CONFIGURATION, self.arrival, self.assemble(data)))
        self.settle()

    def assemble(self, data):
        """Builds packets from beats 0, 1, 2, 3; returns a packet when complete."""
        index = beat_index(data)
        if index == 0:
            self.assembly = Config(bits(data, 256, 2))
            self.expect   = 0
        elif self.assembly is None or index != self.expect:
            self.assembly = None
            self.expect   = 0
            return None

        self.assembly.offsets[2 * index], self.assembly.offsets[2 * index + 1] = beat_offsets(data)
        self.expect += 1
        if index < 3:
            return None
        packet        = self.assembly
        self.assembly = None
        self.expect   = 0
        return packet

    # Footprints and markers
    def footprint(self, word, key=None):
        if self.in_reset:
            raise ValueError("footprint taken during the engine reset")
        footprint = Footprint.decode(word)

        # After rst_n, footprints naming a primitive from before its end are dropped
        if self.drop_before is not None:
            if left_behind(footprint.seq, self.drop_before):
                return
            self.drop_before = None

        self.reads.append((key, footprint))
        self.settle()

    # Progress
    def settle(self):
        moved = True
        while moved:
            moved = self.write() | self.read()

    def write(self):
        moved = False
        while self.input:
            kind, number, item = self.input[0]
            if kind == PRIMITIVE:
                if before(number, self.retire):
                    pass                                    # already retired: skipped
                elif (number - self.retire) % SEQ_MODULUS >= RING_ENTRIES:
                    break
                else:
                    self.ring[number % RING_ENTRIES] = (number, item)
            elif item is not None and not self.queue_packet(number, item):
                break
            self.input.popleft()
            moved = True
        return moved

    def queue_packet(self, tag, packet):
        """Places a complete packet; False while it must hold the stream.

        Packets stay in arrival order, so their tags never decrease. A tag can repeat the tag of
        the packet in force only after 2^16 primitives, and that packet then takes a new place.
        """
        if at_or_before(tag, self.retire):
            self.packets  = [(tag, packet)]
            self.in_force = True
            return True
        if self.packets and self.packets[-1][0] == tag and not (self.in_force and len(self.packets) == 1):
            self.packets[-1] = (tag, packet)
            return True
        if len(self.packets) >= QUEUE_PLACES:
            return False
        self.packets.append((tag, packet))
        return True

    def reached(self, place, number):
        """Whether the packet at place applies at number or before it.

        The packet in force counts without a compare, because once more than 49,152 primitives
        have followed it, its tag compares as after the number.
        """
        return (place == 0 and self.in_force) or at_or_before(self.packets[place][0], number)

    def config(self, number):
        """The newest packet at or before number, else the reset configuration."""
        for place in reversed(range(len(self.packets))):
            if self.reached(place, number):
                return self.packets[place][1]
        return Config()

    def read(self):
        moved = False
        while self.reads:
            key, footprint = self.reads[0]
            moved |= self.reach_head(footprint.seq)
            if not footprint.retire:
                entry = self.ring.get(footprint.seq % RING_ENTRIES)
                if entry is None or entry[0] != footprint.seq:
                    break
                beat = coverage_beat(entry[1], footprint, self.config(footprint.seq))
                if beat is not None:
                    self.output.append((key, beat))
            self.reads.popleft()
            moved = True
        return moved

    def reach_head(self, number):
        """Retires every primitive before number and collapses the packets due.

        The retire pointer takes the head's number however far beyond it that
        number lies, also while a footprint there waits for its primitive.
        Returns whether anything changed, which can let writes go on.
        """
        changed = number != self.retire
        if changed:
            for entry, (written, _) in list(self.ring.items()):
                if before(written, number):
                    del self.ring[entry]
            self.retire = number
        # Packets at or before the head reduce to the newest of them, which is then in force
        due = [place for place in range(len(self.packets)) if self.reached(place, self.retire)]
        if due and due[-1] > 0:
            del self.packets[:due[-1]]
            changed = True
        if due:
            self.in_force = True
        return changed
