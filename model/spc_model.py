"""Dalby-SPC reference model"""

from dataclasses import dataclass, field

# Formats

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def sext(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def acc48(terms):
    return sext(sum(terms), 48)


def write_back(terms, shift):
    return sat(rnd(acc48(terms), shift), 25)


def write_back_checked(terms, shift, flags):
    value = rnd(acc48(terms), shift)
    if value != sat(value, 25):
        flags.append(True)
    return sat(value, 25)


def two_pass(a, c):
    # High 18 bits of c, then the low 7 bits, as the lanes form it
    high = a * (c >> 7)
    low = a * (c & 127)
    return high * 128 + low


# Coefficient macro layout

COEF_H = 0x000
COEF_RAMP = 0x060
COEF_A = 0x0A0
COEF_B = 0x130
COEF_C = 0x178
COEF_D = 0x1C0
COEF_OFFSET = 0x1F0

PLATE_HALF = 1 << 27
NODE_SHIFT = 22


# Reciprocal square root

def _seed_entry(j):
    # round(2^16 / sqrt(j / 64)) = largest k with j * (2k - 1)^2 <= 2^40
    k = int((1 << 19) / j ** 0.5 + 0.5)
    while j * (2 * k - 1) ** 2 > (1 << 40):
        k -= 1
    while j * (2 * k + 1) ** 2 <= (1 << 40):
        k += 1
    return k


RSQRT_T = {j: _seed_entry(j) for j in range(16, 65)}
RSQRT_D = {j: RSQRT_T[j] - RSQRT_T[j + 1] for j in range(16, 64)}


def rsqrt(d):
    if d < 1 or d >= (1 << 24):
        raise ValueError(f"rsqrt operand {d} outside 1 to 2^24 - 1")

    # normalize
    lead = d.bit_length() - 1
    shift = (23 - lead) & ~1
    m = d << shift

    # seed
    index = m >> 18
    fraction = (m >> 10) & 0xFF
    y0 = RSQRT_T[index] - (RSQRT_D[index] * fraction >> 8)

    # Newton step
    p1 = (y0 * y0) >> 16
    q = ((m >> 6) * p1) >> 18
    t = 3 * (1 << 16) - q
    y1 = (y0 * t) >> 17

    # scale
    return sat(y1 << (shift // 2 + 1), 25)


# Weighted least squares

@dataclass
class SolveResult:
    accepted: bool
    failed_column: int = -1
    wdy: list = field(default_factory=list)
    g: list = field(default_factory=list)
    N: list = field(default_factory=list)
    b: list = field(default_factory=list)
    d: list = field(default_factory=list)
    r: list = field(default_factory=list)
    L: list = field(default_factory=list)
    z: list = field(default_factory=list)
    x: list = field(default_factory=list)
    saturated: bool = False


def normal_equations(dy, w, H):
    count = len(dy)
    wdy = [write_back([w[i] * dy[i]], 16) for i in range(count)]
    g = [[write_back([w[i] * H[i][l]], 10) for l in range(6)] for i in range(count)]
    N = [[0] * 6 for _ in range(6)]
    for k in range(6):
        for l in range(k, 6):
            N[k][l] = write_back([H[i][k] * g[i][l] for i in range(count)], 20)
            N[l][k] = N[k][l]
    b = [write_back([H[i][k] * wdy[i] for i in range(count)], 16) for k in range(6)]
    return wdy, g, N, b


def saturated_b(w, H, wdy):
    flags = []
    for k in range(6):
        write_back_checked([H[i][k] * wdy[i] for i in range(len(wdy))], 16, flags)
    return bool(flags)


def cholesky(N, b, pivot_min, flags=None):
    flags = [] if flags is None else flags
    L = [[0] * 6 for _ in range(6)]
    r = [0] * 6
    z = [0] * 6
    d = []
    for j in range(6):
        terms = [N[j][j] << 22] + [-two_pass(L[j][k], L[j][k]) for k in range(j)]
        pivot = write_back(terms, 22)
        d.append(pivot)
        if pivot <= pivot_min or pivot <= 0:
            return L, r, z, d, j
        r[j] = rsqrt(pivot)
        for i in range(j + 1, 6):
            terms = [N[i][j] << 22] + [-two_pass(L[i][k], L[j][k]) for k in range(j)]
            u = write_back(terms, 22)
            L[i][j] = write_back([two_pass(u, r[j])], 18)
        terms = [b[j] << 20] + [-two_pass(L[j][k], z[k]) for k in range(j)]
        v = write_back_checked(terms, 20, flags)
        z[j] = write_back_checked([two_pass(v, r[j])], 20, flags)
    return L, r, z, d, -1


def back_substitution(L, r, z, flags=None):
    flags = [] if flags is None else flags
    x = [0] * 6
    for i in range(5, -1, -1):
        terms = [z[i] << 20] + [-two_pass(L[k][i], x[k]) for k in range(i + 1, 6)]
        q = write_back_checked(terms, 20, flags)
        x[i] = write_back_checked([two_pass(q, r[i])], 20, flags)
    return x


def solve(dy, w, H, pivot_min):
    wdy, g, N, b = normal_equations(dy, w, H)
    flags = []
    if saturated_b(w, H, wdy):
        flags.append(True)
    L, r, z, d, failed = cholesky(N, b, pivot_min, flags)
    result = SolveResult(accepted=failed < 0, failed_column=failed,
                         wdy=wdy, g=g, N=N, b=b, d=d, r=r, L=L, z=z)
    if result.accepted:
        result.x = back_substitution(L, r, z, flags)
        # a saturated solve drops the sample, after the pivots have passed
        result.saturated = bool(flags)
        result.accepted = not result.saturated
    return result


# Counts and measurements

def extend_count(count, word):
    return wrap(count + sext(word - count, 32), 40)


def measurement(count, correction):
    return wrap((count << 8) - (correction << 4), 48)


def increment(m, ref):
    diff = sext(m - ref, 48)
    value = rnd(diff, 4)
    return sat(value, 25), value != sat(value, 25)


def reference_advance(ref, H_row, x):
    return wrap(ref + rnd(acc48([H_row[k] * x[k] for k in range(6)]), 12), 48)


# Handover and interpolation

def plate_position(pose, off_x, off_y):
    return (sext(pose[0], 48) >> 4) + off_x, (sext(pose[1], 48) >> 4) + off_y


def on_plate(X, Y):
    return -PLATE_HALF <= X < PLATE_HALF and -PLATE_HALF <= Y < PLATE_HALF


def plate_of(X, Y):
    return 2 * (Y < 0) + (X >= 0)


def head_weight(X, Y, ramp):
    if not on_plate(X, Y):
        return 0
    u = X & (PLATE_HALF - 1)
    v = Y & (PLATE_HALF - 1)
    dist = min(u, PLATE_HALF - 1 - u, v, PLATE_HALF - 1 - v)
    return ramp[min(dist >> 16, 63)] & 0x1FFFF


def node_and_fraction(coordinate):
    cell = coordinate >> NODE_SHIFT
    if cell == 31:
        return 30, 255
    return cell, (coordinate >> 14) & 0xFF


def map_location(row, col):
    parity = "odd" if row & 1 else "even"
    return parity, (row >> 1) * 32 + col


def interpolate(read_node, X, Y):
    """Return the (axis A, axis B) corrections and the nodes read."""
    if not on_plate(X, Y):
        return (0, 0), []
    plate = plate_of(X, Y)
    col, fx = node_and_fraction(X & (PLATE_HALF - 1))
    row, fy = node_and_fraction(Y & (PLATE_HALF - 1))
    sums = [0, 0]
    nodes = []
    for r, wy in ((row, 256 - fy), (row + 1, fy)):
        for c, wx in ((col, 256 - fx), (col + 1, fx)):
            word = read_node(plate, r, c)
            nodes.append((plate, r, c))
            sums[0] += sext(word, 16) * wx * wy
            sums[1] += sext(word >> 16, 16) * wx * wy
    return (sat(rnd(sums[0], 16), 16), sat(rnd(sums[1], 16), 16)), nodes


# Controller

def controller_force(cx, D, e):
    force = []
    for m in range(6):
        terms = [cx[m] << 8] + [D[m][k] * e[k] for k in range(6)]
        force.append(sat(rnd(acc48(terms), 12), 24))
    return force


def controller_update(A, B, C, x, e):
    x_new = []
    for j in range(12):
        terms = [A[j][l] * x[l] for l in range(12)] + [B[j][k] * e[k] for k in range(6)]
        x_new.append(write_back(terms, 12))
    cx = [write_back([C[m][j] * x_new[j] for j in range(12)], 8) for m in range(6)]
    return x_new, cx


def error(setpoint, pose):
    return [sat(sext(setpoint[k], 32) - sext(pose[k], 48), 25) for k in range(6)]


# Memories

class UnwrittenWord(Exception):
    pass


class Sram:
    def __init__(self, name):
        self.name = name
        self.words = [None] * 512
        self.read_addresses = set()

    def read(self, address):
        word = self.words[address]
        if word is None:
            raise UnwrittenWord(f"{self.name} word 0x{address:03x} read before it was written")
        self.read_addresses.add(address)
        return word

    def write(self, address, data):
        self.words[address] = wrap(data, 32)


# Register map

ID_VALUE = 0x0D5C0100

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_STICKY = 0x03
REG_PIVOT_MIN = 0x04
REG_DROP_LIMIT = 0x05
REG_SAMPLES = 0x06
REG_DROPS = 0x07
REG_IGNORED = 0x08
REG_LATENCY = 0x09
REG_HEADS = 0x0A
REG_POSE = 0x10
REG_SETPOINT = 0x20
REG_FORCE = 0x30
REG_STATE = 0x40

STICKY_DY_SAT = 1
STICKY_PIVOT = 2
STICKY_STROBE_BUSY = 4
STICKY_DROP_LIMIT = 8

READ_ONLY = ({REG_ID, REG_STATUS, REG_SAMPLES, REG_DROPS, REG_IGNORED, REG_LATENCY, REG_HEADS}
             | {REG_SETPOINT + k for k in range(6)}
             | {REG_FORCE + m for m in range(6)}
             | {REG_STATE + j for j in range(12)})
READ_WRITE = ({REG_CTRL, REG_STICKY, REG_PIVOT_MIN, REG_DROP_LIMIT}
              | {REG_POSE + n for n in range(12)})
CSR_ADDRESSES = READ_ONLY | READ_WRITE

COEF_BASE = 0x1000
MAP_BASE = 0x2000

# The engine is busy for at most this many cycles after a started strobe.
BUSY_CYCLES = 2000


@dataclass
class Event:
    """What one strobe rise did."""
    kind: str                  # "ignored", "disabled", "first", "accepted", "dropped"
    force: list = None         # command sent, or None
    reason: str = ""
    solve: SolveResult = None
    dy: list = None
    weights: list = None
    seen: int = 0
    fault: bool = False


class SpcModel:
    def __init__(self):
        self.srams = {f"map{p}_{parity}": Sram(f"map{p}_{parity}")
                      for p in range(4) for parity in ("even", "odd")}
        self.srams["coef"] = Sram("coef")
        self.cycle = 0
        self.reset_core()

    # Resets

    def reset_core(self):
        self.counts = [0] * 16
        self.seen = 0
        self.latched = [0] * 16
        self.pose = [0] * 6
        self.refs = [0] * 16
        self.valid = 0
        self.state = [0] * 12
        self.cx = [0] * 6
        self.setpoint_held = [0] * 6
        self.setpoint_used = [0] * 6
        self.force = [0] * 6
        self.enable = 0
        self.fault = 0
        self.sticky = 0
        self.pivot_min = 0x400
        self.drop_limit = 4
        self.samples = 0
        self.drops = 0
        self.ignored = 0
        self.heads_seen = 0
        self.latency = 0
        self.consecutive_drops = 0
        self.first_pending = True
        self.busy_until = -1
        self.weights = None
        self.corrections = None

    # Time

    def wait(self, cycles):
        self.cycle += cycles

    @property
    def busy(self):
        return self.cycle < self.busy_until

    @property
    def servo_off(self):
        return not self.enable and not self.busy

    # Coefficients

    def coef(self, address):
        return self.srams["coef"].read(address)

    def jacobian(self):
        return [[sext(self.coef(COEF_H + 6 * i + k), 18) for k in range(6)] for i in range(16)]

    def ramp(self):
        return [self.coef(COEF_RAMP + j) & 0x1FFFF for j in range(64)]

    def matrix(self, base, rows, cols):
        return [[sext(self.coef(base + cols * j + l), 18) for l in range(cols)] for j in range(rows)]

    def offsets(self):
        return [(sext(self.coef(COEF_OFFSET + 2 * h), 32), sext(self.coef(COEF_OFFSET + 2 * h + 1), 32))
                for h in range(8)]

    def read_node(self, plate, row, col):
        parity, address = map_location(row, col)
        return self.srams[f"map{plate}_{parity}"].read(address)

    # Handover and interpolation from the current pose

    def prepare(self):
        ramp = self.ramp()
        weights = []
        corrections = [0] * 16
        for h, (off_x, off_y) in enumerate(self.offsets()):
            X, Y = plate_position(self.pose, off_x, off_y)
            weights.append(head_weight(X, Y, ramp))
            (corrections[2 * h], corrections[2 * h + 1]), _ = interpolate(self.read_node, X, Y)
        self.weights = weights
        self.corrections = corrections

    # Ports

    def head_word(self, head, count_a, count_b):
        self.counts[2 * head] = extend_count(self.counts[2 * head], count_a)
        self.counts[2 * head + 1] = extend_count(self.counts[2 * head + 1], count_b)
        self.seen |= 1 << head

    def setpoint(self, words):
        self.setpoint_held = [wrap(v, 32) for v in words]

    def strobe(self):
        self.latched = list(self.counts)
        seen = self.seen
        self.seen = 0

        if self.busy:
            self.ignored = wrap(self.ignored + 1, 16)
            self.sticky |= STICKY_STROBE_BUSY
            return Event("ignored", seen=seen)
        if not self.enable:
            return Event("disabled", seen=seen)

        self.busy_until = self.cycle + BUSY_CYCLES
        self.setpoint_used = list(self.setpoint_held)
        self.heads_seen = seen
        pivot_min = sext(self.pivot_min, 25)
        drop_limit = self.drop_limit

        if self.first_pending:
            return self.first_sample(seen)
        return self.normal_sample(seen, pivot_min, drop_limit)

    def first_sample(self, seen):
        self.first_pending = False
        self.prepare()
        self.valid = 0
        for i in range(16):
            self.refs[i] = measurement(self.latched[i], self.corrections[i])
            if seen >> (i >> 1) & 1:
                self.valid |= 1 << i
        self.state = [0] * 12
        self.cx = [0] * 6
        self.force = [0] * 6
        self.consecutive_drops = 0
        return Event("first", seen=seen, weights=list(self.weights))

    def normal_sample(self, seen, pivot_min, drop_limit):
        H = self.jacobian()
        weights = self.weights
        corrections = self.corrections

        # activity
        for i in range(16):
            if not seen >> (i >> 1) & 1:
                self.valid &= ~(1 << i)
        w = [weights[i >> 1] if self.valid >> i & 1 else 0 for i in range(16)]

        # increments
        m = [measurement(self.latched[i], corrections[i]) for i in range(16)]
        dy = [0] * 16
        saturated = False
        for i in range(16):
            if w[i]:
                dy[i], over = increment(m[i], self.refs[i])
                saturated |= over
        if saturated:
            self.sticky |= STICKY_DY_SAT
            return self.drop(seen, "dy saturation", dy, w, None, drop_limit)

        # solve
        result = solve(dy, w, H, pivot_min)
        if result.saturated:
            self.sticky |= STICKY_DY_SAT
            return self.drop(seen, "solve saturation", dy, w, result, drop_limit)
        if not result.accepted:
            self.sticky |= STICKY_PIVOT
            return self.drop(seen, f"pivot {result.failed_column}", dy, w, result, drop_limit)

        # pose, error, force
        x = result.x
        self.pose = [wrap(self.pose[k] + x[k], 48) for k in range(6)]
        e = error(self.setpoint_used, self.pose)
        D = self.matrix(COEF_D, 6, 6)
        self.force = controller_force(self.cx, D, e)
        self.latency = None
        self.consecutive_drops = 0
        self.samples = wrap(self.samples + 1, 32)

        # between-sample work
        A = self.matrix(COEF_A, 12, 12)
        B = self.matrix(COEF_B, 12, 6)
        C = self.matrix(COEF_C, 6, 12)
        self.state, self.cx = controller_update(A, B, C, self.state, e)
        for i in range(16):
            if self.valid >> i & 1:
                self.refs[i] = reference_advance(self.refs[i], H[i], x)
            elif seen >> (i >> 1) & 1:
                self.refs[i] = m[i]
                self.valid |= 1 << i
        self.prepare()
        return Event("accepted", force=list(self.force), solve=result, dy=dy, weights=w, seen=seen)

    def drop(self, seen, reason, dy, w, result, drop_limit):
        self.drops = wrap(self.drops + 1, 16)
        self.consecutive_drops = min(self.consecutive_drops + 1, 15)
        fault = self.consecutive_drops >= max(drop_limit, 1)
        if fault:
            self.force = [0] * 6
            self.enable = 0
            self.fault = 1
            self.sticky |= STICKY_DROP_LIMIT
        self.latency = None
        self.prepare()
        return Event("dropped", force=list(self.force), reason=reason, solve=result,
                     dy=dy, weights=w, seen=seen, fault=fault)

    # Register port

    def status(self):
        idle = int(self.servo_off)
        return idle | int(self.busy) << 1 | self.fault << 2

    def reg_read(self, address):
        """Return (error, data). Data is None for a word never written."""
        if address < 0x100:
            return self.csr_read(address)
        if COEF_BASE <= address < COEF_BASE + 0x200:
            return False, self.srams["coef"].words[address - COEF_BASE]
        if MAP_BASE <= address < MAP_BASE + 0x1000:
            plate, node = divmod(address - MAP_BASE, 0x400)
            parity, word = map_location(node >> 5, node & 31)
            return False, self.srams[f"map{plate}_{parity}"].words[word]
        return True, 0

    def csr_read(self, address):
        if address not in CSR_ADDRESSES:
            return True, 0
        if address == REG_ID:
            value = ID_VALUE
        elif address == REG_CTRL:
            value = self.enable
        elif address == REG_STATUS:
            value = self.status()
        elif address == REG_STICKY:
            value = self.sticky
        elif address == REG_PIVOT_MIN:
            value = self.pivot_min
        elif address == REG_DROP_LIMIT:
            value = self.drop_limit
        elif address == REG_SAMPLES:
            value = self.samples
        elif address == REG_DROPS:
            value = self.drops
        elif address == REG_IGNORED:
            value = self.ignored
        elif address == REG_LATENCY:
            value = self.latency
        elif address == REG_HEADS:
            value = self.heads_seen | self.valid << 8
        elif REG_POSE <= address < REG_POSE + 12:
            k, high = divmod(address - REG_POSE, 2)
            value = self.pose[k] >> 32 if high else self.pose[k]
            value = wrap(sext(value, 16), 32) if high else wrap(value, 32)
        elif REG_SETPOINT <= address < REG_SETPOINT + 6:
            value = self.setpoint_used[address - REG_SETPOINT]
        elif REG_FORCE <= address < REG_FORCE + 6:
            value = wrap(self.force[address - REG_FORCE], 32)
        else:
            value = wrap(self.state[address - REG_STATE], 32)
        return False, value

    def reg_write(self, address, data):
        """Return True when the write ends with reg_err."""
        data = wrap(data, 32)
        if address < 0x100:
            return self.csr_write(address, data)
        if COEF_BASE <= address < COEF_BASE + 0x200:
            if not self.servo_off:
                return True
            self.srams["coef"].write(address - COEF_BASE, data)
            return False
        if MAP_BASE <= address < MAP_BASE + 0x1000:
            plate, node = divmod(address - MAP_BASE, 0x400)
            parity, word = map_location(node >> 5, node & 31)
            self.srams[f"map{plate}_{parity}"].write(word, data)
            return False
        return True

    def csr_write(self, address, data):
        if address not in READ_WRITE:
            return True
        if address == REG_CTRL:
            enable = data & 1
            if enable and self.fault:
                return True
            if enable and not self.enable:
                self.first_pending = True
            self.enable = enable
        elif address == REG_STICKY:
            self.sticky &= ~data & 0xF
        elif address == REG_PIVOT_MIN:
            self.pivot_min = data & 0x1FFFFFF
        elif address == REG_DROP_LIMIT:
            self.drop_limit = data & 0xF
        else:
            if not self.servo_off:
                return True
            k, high = divmod(address - REG_POSE, 2)
            if high:
                self.pose[k] = (self.pose[k] & 0xFFFFFFFF) | (data & 0xFFFF) << 32
            else:
                self.pose[k] = (self.pose[k] & ~0xFFFFFFFF) | data
            self.fault = 0
        return False

    # SRAM contents

    def sram_dump(self, name):
        return list(self.srams[name].words)
