# ===========================================================================
# dvc_model.py: bit-exact model of the branch and the combiner
# ===========================================================================

NUM_HYPOTHESES = 5
OFFSET_RANGE = (NUM_HYPOTHESES - 1) // 2
ACTIVE_CARRIERS = 768
POSITIONS = 2 * ACTIVE_CARRIERS
SUBBANDS = 16
SUBBAND_WIDTH = POSITIONS // SUBBANDS
WORDS = 256
CARRIERS_PER_WORD = 6
INDEX_SATURATED = 127
GAIN_MAX = 65535

# Cycles of the branch's pipeline, counted from the transfer of a carrier at
# the port: the decision after the phase reference closes, a null symbol's
# start, the estimate request of a subband that a later carrier or the
# symbol's end closes, and the stage that reads the gain.
DECISION_CYCLES = 13
NULL_CYCLES = 1
REQUEST_CYCLES = 12
LAST_REQUEST_CYCLES = 13
GAIN_READ_CYCLES = 10

# Divider cycles from a request to the first possible start, and of each
# division with its quotient bits
PENDING_CYCLES = 2
DIVISION_CYCLES = 17

# Longest wait from the close of a subband at the port to the first carrier
# scaled with its new gain. The request comes 13 cycles after the close, in
# the cycle in which a division of the same subband starts with the estimate
# before. The other 15 subbands and then the subband itself follow, each
# start deferred a cycle by an estimate write, and the new gain is read 10
# cycles after a carrier.
GAIN_WAIT_CYCLES = LAST_REQUEST_CYCLES + 16 * (2 * DIVISION_CYCLES + 2) + 2 * DIVISION_CYCLES + 1 - GAIN_READ_CYCLES

# Symbols far apart: every division has finished before the next one starts
FAR_APART = 1 << 20

# SM^2 / (96 * 256 * SE) is near 2.75 for a subband of noise alone, and the
# gain falls to zero there (specification, section 2.1)
NOISE_FLOOR = 264 << 16

# ---------------------------------------------------------------------------
# Mode I phase reference (ETSI EN 300 401, clause 14.3.2, tables 23 and 24)
# ---------------------------------------------------------------------------

# Rows of (k', i, n). Each row covers carriers k' to k' + 31.
PHASE_ROWS = (
    (-768, 0, 1), (-736, 1, 2), (-704, 2, 0), (-672, 3, 1),
    (-640, 0, 3), (-608, 1, 2), (-576, 2, 2), (-544, 3, 3),
    (-512, 0, 2), (-480, 1, 1), (-448, 2, 2), (-416, 3, 3),
    (-384, 0, 1), (-352, 1, 2), (-320, 2, 3), (-288, 3, 3),
    (-256, 0, 2), (-224, 1, 2), (-192, 2, 2), (-160, 3, 1),
    (-128, 0, 1), (-96, 1, 3),  (-64, 2, 1),  (-32, 3, 2),
    (1, 0, 3),    (33, 3, 1),   (65, 2, 1),   (97, 1, 1),
    (129, 0, 2),  (161, 3, 2),  (193, 2, 1),  (225, 1, 0),
    (257, 0, 2),  (289, 3, 2),  (321, 2, 3),  (353, 1, 3),
    (385, 0, 0),  (417, 3, 2),  (449, 2, 1),  (481, 1, 3),
    (513, 0, 3),  (545, 3, 3),  (577, 2, 3),  (609, 1, 0),
    (641, 0, 3),  (673, 3, 0),  (705, 2, 1),  (737, 1, 1),
)

# h(i, j) for j = 0 to 15; j = 16 to 31 repeats the row.
H_VALUES = (
    (0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1),
    (0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0),
    (0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3),
    (0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2),
)


def reference_phases(rows=PHASE_ROWS, h_values=H_VALUES):
    """Quarter turns phi(k) of every active carrier, as a dict keyed by k."""
    phases = {}
    for first, i, n in rows:
        for j in range(32):
            phases[first + j] = (h_values[i][j % 16] + n) % 4
    return phases


def phase_steps(phases):
    """dphi(k) = phi(k) - phi(k - 1) mod 4 for k = -767 to -1 and 2 to 768."""
    steps = {}
    for k in phases:
        if k - 1 in phases:
            steps[k] = (phases[k] - phases[k - 1]) % 4
    return steps


PHASES = reference_phases()
STEPS = phase_steps(PHASES)

# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------


def saturate(value, limit):
    return max(-limit, min(limit, value))


def position_of(k):
    """Carrier position 0 to 1535 of active carrier k, or None."""
    if -ACTIVE_CARRIERS <= k <= -1:
        return k + ACTIVE_CARRIERS
    if 1 <= k <= ACTIVE_CARRIERS:
        return k + ACTIVE_CARRIERS - 1
    return None


def carrier_of(position):
    return position - ACTIVE_CARRIERS if position < ACTIVE_CARRIERS else position - ACTIVE_CARRIERS + 1


def demodulate(i, q, i_prev, q_prev):
    dr = (i * i_prev + q * q_prev) >> 8
    di = (q * i_prev - i * q_prev) >> 8
    return dr, di


def derotate(dr, di, offset):
    """Removes the phase step of 2 pi offset 504 / 2048 between symbols:
    offset quarter turns back and a residual of 25 offset / 1024 radians
    forward, rounded once."""
    real = 1024 * dr - 25 * offset * di
    imag = 1024 * di + 25 * offset * dr
    real, imag = rotate(real, imag, offset % 4)
    return (real + 512) >> 10, (imag + 512) >> 10


def rotate(pr, pi, step):
    if step == 0:
        return pr, pi
    if step == 1:
        return pi, -pr
    if step == 2:
        return -pr, -pi
    return -pi, pr


def gain_of(se, sm):
    ratio = GAIN_MAX if se <= 0 else min(GAIN_MAX, (sm * 256) // se)
    floor = GAIN_MAX if sm <= NOISE_FLOOR >> 16 else NOISE_FLOOR // sm
    return max(0, min(ratio, 4 * (ratio - floor)))


def soft_bit(d, gain):
    return saturate((d * gain + 32768) >> 16, 15)


def combine_value(values, shift):
    total = sum(values)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return saturate((total + rounding) >> shift, 7)


# ---------------------------------------------------------------------------
# Synchronizer
# ---------------------------------------------------------------------------


class Correlation:
    """Correlator state of one phase reference symbol."""

    def __init__(self, steps=STEPS):
        self.steps = steps
        self.taps = [None] * NUM_HYPOTHESES
        self.real = [0] * NUM_HYPOTHESES
        self.imag = [0] * NUM_HYPOTHESES
        self.energy = 0
        self.previous = None

    def add(self, raw_index, i, q):
        if self.previous is not None and self.previous[0] == raw_index - 1:
            i_adj, q_adj = self.previous[1], self.previous[2]
        else:
            i_adj, q_adj = 0, 0
        pr = (i * i_adj + q * q_adj) >> 6
        pi = (q * i_adj - i * q_adj) >> 6
        self.taps = [self.steps.get(raw_index + OFFSET_RANGE)] + self.taps[:-1]
        for hypothesis in range(NUM_HYPOTHESES):
            step = self.taps[hypothesis]
            if step is None:
                continue
            re, im = rotate(pr, pi, step)
            self.real[hypothesis] += re
            self.imag[hypothesis] += im
        self.energy += abs(pr) + abs(pi)
        self.previous = (raw_index, i, q)

    def magnitudes(self):
        return [abs(re) + abs(im) for re, im in zip(self.real, self.imag)]

    def decide(self, threshold):
        """Winning offset and whether it passes the threshold."""
        magnitudes = self.magnitudes()
        best = max(magnitudes)
        winner = magnitudes.index(best)
        detected = best * 256 >= threshold * self.energy
        return winner - OFFSET_RANGE, detected


# ---------------------------------------------------------------------------
# Branch
# ---------------------------------------------------------------------------


class BranchConfig:
    def __init__(self, threshold=0x40, smooth=3, loss_limit=2):
        self.threshold = threshold
        self.smooth = smooth
        self.loss_limit = loss_limit


class SymbolResult:
    """What one branch did with one symbol."""

    def __init__(self):
        self.index = None
        self.parity = None
        self.frame = None
        self.enabled = True
        self.lock = False
        self.offset = 0
        self.stored = False
        self.soft = None
        self.decision = None
        self.margin = None
        self.runner_up = None


class Divider:
    """The shared gain divider, cycle by cycle, and the gains in force.

    A request of subband s at cycle R writes the estimate at R + 1 and marks
    s pending from R + 2. The divider starts a pending subband when it is
    idle and no estimate is written in that cycle, taking the first one
    after the subband it started last, and the new gain is read by carriers
    from the cycle after the division finishes.
    """

    def __init__(self):
        self.gains = [GAIN_MAX] * SUBBANDS
        self.requests = []
        self.estimates = [[] for _ in range(SUBBANDS)]
        self.changes = []
        self.free = 0
        self.last = SUBBANDS - 1
        self.longest_wait = 0

    def request(self, cycle, subband, se, sm):
        self.requests.append((cycle, subband))
        self.estimates[subband].append((cycle, se, sm))

    def estimate_at(self, subband, start):
        se, sm = 0, 0
        for cycle, error, magnitude in self.estimates[subband]:
            if cycle + 1 < start:
                se, sm = error, magnitude
        return se, sm

    def advance(self, until):
        """Start every division that begins by cycle until."""
        while self.requests:
            writes = {cycle + 1 for cycle, _ in self.requests}
            start = max(self.free, min(cycle + PENDING_CYCLES for cycle, _ in self.requests))
            while start in writes:
                start += 1
            if start > until:
                break
            ready = {subband for cycle, subband in self.requests if cycle + PENDING_CYCLES <= start}
            subband = min(ready, key=lambda s: (s - self.last - 1) % SUBBANDS)
            self.last = subband
            served = [r for r in self.requests if r[1] == subband and r[0] + PENDING_CYCLES <= start]
            self.requests = [r for r in self.requests if r not in served]
            se, sm = self.estimate_at(subband, start)
            turn = start + (1 if se <= 0 or (sm >> 8) >= se else DIVISION_CYCLES)
            finish = turn + (1 if sm <= NOISE_FLOOR >> 16 else DIVISION_CYCLES)
            self.changes.append((finish + 1, subband, gain_of(se, sm)))
            oldest = min(cycle for cycle, _ in served) - LAST_REQUEST_CYCLES
            self.longest_wait = max(self.longest_wait, finish + 1 - GAIN_READ_CYCLES - oldest)
            self.free = finish + 1

    def gain(self, subband, cycle):
        """Gain of a subband as the scaling stage reads it in a cycle."""
        self.advance(cycle)
        self.changes.sort()
        while self.changes and self.changes[0][0] <= cycle:
            _, changed, value = self.changes.pop(0)
            self.gains[changed] = value
        return self.gains[subband]


class Branch:
    """One branch at symbol granularity, from the state after reset.

    Each transfer takes one cycle. gap is the number of idle cycles between
    the previous symbol's last transfer and this symbol's first, or None for
    symbols far apart.
    """

    def __init__(self, steps=STEPS):
        self.steps = steps
        self.index = INDEX_SATURATED
        self.parity = 0
        self.frame = 0
        self.offset = None
        self.pending = None
        self.lock = False
        self.misses = 0
        self.enabled = True
        self.previous = [(0, 0)] * POSITIONS
        self.smoothed_error = [0] * SUBBANDS
        self.smoothed_magnitude = [0] * SUBBANDS
        self.divider = Divider()
        self.clock = 0
        self.open_subband = None
        self.reference_open = False
        self.decision_cycle = None

    def disable(self):
        self.enabled = False
        self.lock = False
        self.offset = None
        self.pending = None
        self.misses = 0
        self.previous = [(0, 0)] * POSITIONS

    @property
    def gains(self):
        return self.divider.gains

    def start_of(self, gap):
        return self.clock + (FAR_APART if gap is None else gap)

    def pending_applies(self, gap=None):
        """Whether a null symbol after this gap takes the pending offset,
        which it does when its start reaches the lock control no earlier
        than the decision."""
        return self.pending is not None and self.decided_by(self.start_of(gap))

    def decided_by(self, start):
        if self.reference_open:
            return False
        return self.decision_cycle is None or start + NULL_CYCLES >= self.decision_cycle

    def symbol(self, carriers, null, config, gap=None):
        """Process one symbol. carriers is the list of (index, i, q) transfers."""
        result = SymbolResult()
        start = self.start_of(gap)
        self.clock = start + len(carriers)

        # A symbol still open closes at this start
        if self.open_subband is not None:
            self.divider.request(start + LAST_REQUEST_CYCLES, *self.open_subband)
            self.open_subband = None
        if self.reference_open:
            self.decision_cycle = start + DECISION_CYCLES
            self.reference_open = False

        # Frame counting
        if null:
            self.index = 0
            self.parity ^= 1
            self.frame += 1
            if self.enabled and self.pending is not None and self.decided_by(start):
                self.offset = self.pending
                self.pending = None
        else:
            self.index = min(self.index + 1, INDEX_SATURATED)
        result.index = self.index
        result.parity = self.parity
        result.frame = self.frame

        if not self.enabled:
            result.enabled = False
            return result

        if self.index == 2 and self.offset is not None and self.pending is None:
            self.lock = True
        result.lock = self.lock
        result.offset = self.offset if self.offset is not None else 0

        # Positions, demodulation and noise sums
        offset = self.offset if self.offset is not None else 0
        current = [(0, 0)] * POSITIONS
        soft = [(0, 0)] * POSITIONS
        error_sum = [0] * SUBBANDS
        magnitude_sum = [0] * SUBBANDS
        correlation = Correlation(self.steps) if self.index == 1 else None
        close_cycle = None
        last_position = -1

        # Smoothing, and the request to the divider as each subband closes.
        # A request goes in before the gains of later carriers are read,
        # since it can take the divider from an older waiting subband.
        def smooth(subband):
            se = self.smoothed_error[subband]
            sm = self.smoothed_magnitude[subband]

            # An empty estimate takes the sums as they are
            shift = config.smooth if sm != 0 else 0
            se += (error_sum[subband] - se) >> shift
            sm += (magnitude_sum[subband] - sm) >> shift
            self.smoothed_error[subband] = se
            self.smoothed_magnitude[subband] = sm
            return se, sm

        for count, (raw_index, i, q) in enumerate(carriers):
            if correlation is not None:
                correlation.add(raw_index, i, q)
            position = position_of(raw_index - offset)
            if position is None or position <= last_position:
                continue
            subband = position // SUBBAND_WIDTH
            if last_position >= 0 and subband != last_position // SUBBAND_WIDTH:
                closed = last_position // SUBBAND_WIDTH
                self.divider.request(start + count + REQUEST_CYCLES, closed, *smooth(closed))
            last_position = position
            i_prev, q_prev = self.previous[position]
            dr, di = derotate(*demodulate(i, q, i_prev, q_prev), offset)
            current[position] = (i, q)
            gain = self.divider.gain(subband, start + count + GAIN_READ_CYCLES)
            soft[position] = (soft_bit(dr, gain), soft_bit(di, gain))
            error = abs(dr) - abs(di)
            error_sum[subband] += (error * error) >> 8
            magnitude_sum[subband] += abs(dr) + abs(di)

            # Carriers after the close are discarded, by the synchronizer too
            if position == POSITIONS - 1:
                close_cycle = start + count
                self.divider.request(close_cycle + LAST_REQUEST_CYCLES, subband, *smooth(subband))
                break
        self.previous = current

        # A subband left open is requested when the next symbol starts
        if close_cycle is None and last_position >= 0:
            subband = last_position // SUBBAND_WIDTH
            self.open_subband = (subband,) + smooth(subband)

        result.stored = 2 <= self.index <= 76 and self.lock
        result.soft = soft

        # Lock decision at the close of the phase reference symbol
        if correlation is not None:
            self.reference_open = close_cycle is None
            self.decision_cycle = None if close_cycle is None else close_cycle + DECISION_CYCLES
            winner, detected = correlation.decide(config.threshold)
            magnitudes = sorted(correlation.magnitudes())
            result.decision = (winner, detected)
            best = magnitudes[-1]
            result.margin = (best * 256, config.threshold * correlation.energy)
            result.runner_up = (magnitudes[-2], best)
            if detected and (self.offset is None or winner != self.offset):
                self.pending = winner
                self.lock = False
                self.misses = 0
            elif detected:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses >= max(1, config.loss_limit):
                    self.lock = False
                    self.offset = None
        return result


# ---------------------------------------------------------------------------
# Soft-bit words and the combiner
# ---------------------------------------------------------------------------


def soft_words(soft):
    """The 256 60-bit words of u_soft for one symbol (layout of 3.1)."""
    words = []
    for word in range(WORDS):
        value = 0
        for lane in range(CARRIERS_PER_WORD):
            real, imag = soft[CARRIERS_PER_WORD * word + lane]
            value |= (real & 0x1F) << (10 * lane)
            value |= (imag & 0x1F) << (10 * lane + 5)
        words.append(value)
    return words


def combine_symbol(branch_soft, mask, shift):
    """The 256 48-bit output beats of one symbol.

    branch_soft holds one soft list per branch (None where the branch has
    nothing); a branch takes part when its mask bit is set.
    """
    beats = []
    for word in range(WORDS):
        value = 0
        for lane in range(CARRIERS_PER_WORD):
            position = CARRIERS_PER_WORD * word + lane
            reals = []
            imags = []
            for branch, soft in enumerate(branch_soft):
                if soft is None or not (mask >> branch) & 1:
                    continue
                reals.append(soft[position][0])
                imags.append(soft[position][1])
            real = combine_value(reals, shift)
            imag = combine_value(imags, shift)
            value |= (real & 0xF) << (8 * lane)
            value |= (imag & 0xF) << (8 * lane + 4)
        beats.append(value)
    return beats


# ---------------------------------------------------------------------------
# Alignment controller
# ---------------------------------------------------------------------------


# Cycles from a branch's last transfer of a symbol to its report in the
# controller, from the first transfer of a symbol to the controller's frame
# number of that branch, and from the last report that a decision waits for
# to the decision, beyond which a later report finds the symbol combined
REPORT_CYCLES = 18
FRAME_CYCLES = 4
DECIDE_CYCLES = 24

# Cycles from the first transfer of a symbol to the last cycle in which the
# controller still sees the index before it
INDEX_HOLD_CYCLES = 2

# Cycles from the first transfer of a data symbol to its report, at most
SYMBOL_REPORT_CYCLES = POSITIONS + 2 * OFFSET_RANGE + REPORT_CYCLES

# Frame numbers of the tags wrap at this count
FRAMES = 32


class Alignment:
    """Waiting set, time-outs and frame corrections, symbol by symbol, with
    the cycle of each report.

    A run is planned so that every branch of the set that completes a symbol
    does so well within the time-out, and a branch that does not complete it
    is late by more than the time-out. Reports within DECIDE_CYCLES of a
    decision are avoided except for a joining branch's first symbol, which
    may leave with or without it. A branch that joins later than that finds
    the symbol combined without it.
    """

    def __init__(self, branches, timeout_cycles=7 * 256):
        self.in_set = [False] * branches
        self.timed_out = [False] * branches
        self.correction = [0] * branches
        self.joined = [None] * branches
        self.timeout_cycles = timeout_cycles

        # Cycle of the decision that timed each branch out, None when the
        # reports carry no cycles
        self.timed_out_at = [None] * branches

        # Tag (frame, index) combined last, none while the set is empty
        self.last = None

        # Cycle of the decision that combined the last symbol, when the
        # reports carry cycles
        self.decision = None

        # Cycle and own frame of every report, and the cycle in which each
        # branch became a member
        self.reported = [[] for _ in range(branches)]
        self.member_since = [None] * branches

        # Start cycle, own frame and index of each symbol, by plan symbol
        self.starts = [dict() for _ in range(branches)]

        # (symbol, branch, reference) of each join that the join rule tags
        # with another frame than the reference's copies carry
        self.mistagged = []

    def lock_status(self, locks, cycle=None):
        """Lock bits of BRANCHb_STATUS, cleared while a branch is timed out."""
        shown = self.shown_timed_out(cycle)
        return [lock and not out for lock, out in zip(locks, shown)]

    def shown_timed_out(self, cycle=None):
        """Time-out bits as a status read at a cycle shows them."""
        return [out and (cycle is None or at is None or at <= cycle)
                for out, at in zip(self.timed_out, self.timed_out_at)]

    def started(self, branch, number, cycle, frame, index=None):
        """Symbol number of a branch starts at this cycle, in this own frame
        and with this index (None where the index does not matter)."""
        self.starts[branch][number] = (cycle, frame, index)

    def absent(self, branch, number):
        self.starts[branch].pop(number, None)

    def own_frame(self, branch, cycle, fallback):
        """Own number of the frame that a branch is in at a cycle, as the
        controller follows it from stat_symbol."""
        latest = None
        for start, own, _ in self.starts[branch].values():
            if start + FRAME_CYCLES <= cycle and (latest is None or start > latest[0]):
                latest = (start, own)
        return fallback if latest is None else latest[1]

    def shown_index(self, branch, cycle):
        """Index that stat_symbol of a branch shows the controller at a cycle,
        None if not known."""
        latest = None
        for start, _, index in self.starts[branch].values():
            if start + INDEX_HOLD_CYCLES < cycle and (latest is None or start > latest[0]):
                latest = (start, index)
        return None if latest is None else latest[1]

    def live(self, member, branch, cycle):
        """A member counts for the join record of a branch only while it shows
        index 2 or less and has started a null symbol since the branch started
        its last data symbol, so a member whose tuner stopped in an earlier
        frame is passed by."""
        index = self.shown_index(member, cycle)
        if index is not None and index > 2:
            return False
        shown = [start for start, _, index in self.starts[branch].values()
                 if index is not None and index >= 2 and start + INDEX_HOLD_CYCLES < cycle]
        if not shown:
            return True
        return any(index == 0 and max(shown) <= start and start + INDEX_HOLD_CYCLES < cycle
                   for start, _, index in self.starts[member].values())

    def rule_frame(self, branch, number, cycle, members, frames):
        """Frame that the join rule gives a branch that joins at a cycle: that
        of the frame which the lowest-numbered live member was in when the
        branch started symbol 2, or, with none then, that of the last report
        of the lowest-numbered member now."""
        start = self.starts[branch].get(number, (None, None, None))[0]
        if start is None:
            return self.corrected(members[0], frames[members[0]])
        sample = start + INDEX_HOLD_CYCLES
        earlier = [m for m in members
                   if (self.member_since[m] is None or self.member_since[m] < sample) and self.live(m, branch, sample)]
        if earlier:
            return self.corrected(earlier[0], self.own_frame(earlier[0], sample, frames[earlier[0]]))
        return self.corrected(members[0], self.last_report_frame(members[0], number, cycle, frames))

    def last_report_frame(self, branch, number, cycle, frames):
        """Own frame of the last report of a branch before a cycle. A report
        of a later plan symbol than the one applied now is placed from the
        start of that symbol."""
        reports = [r for r in self.reported[branch] if r[0] < cycle]
        latest, own = (reports[-1][0], reports[-1][1]) if reports else (None, frames[branch])
        for later, (start, frame, index) in self.starts[branch].items():
            if number is None or later <= number or index is None or index < 2:
                continue
            if start + SYMBOL_REPORT_CYCLES < cycle and (latest is None or start > latest):
                latest, own = start, frame
        return own

    def corrected(self, branch, frame):
        return (frame + self.correction[branch]) % FRAMES

    def symbol(self, reports, locks, enables, frames, number=None, cut=()):
        """Apply the reports of one symbol and return the combined mask.

        reports[b] is None, or (index, stored) or (index, stored, cycle) for
        a symbol that branch b completed or dropped in time. frames holds
        each branch's own frame number during the symbol. Without a cycle,
        members report first and joiners after them. cut lists the branches
        whose tuner stopped inside the symbol.
        """
        branches = range(len(reports))
        timed = any(r is not None and len(r) > 2 for r in reports)
        times = [None if r is None else (r[2] if len(r) > 2 else 0) for r in reports]
        for b in branches:
            if not (locks[b] and enables[b]):
                self.in_set[b] = False
                self.timed_out[b] = False
                self.joined[b] = None

        # The last combined tag turns old, and every tag is newer than it, once
        # a member is 16 frames past it
        if self.last is not None and any(self.in_set[b] and is_old(self.corrected(b, frames[b]), self.last)
                                         for b in branches):
            self.last = None

        # Members from before this symbol, in the order in which they joined.
        # One that joined after the others' copies were combined finds its
        # own copy stale.
        members = sorted((b for b in branches if self.in_set[b]),
                         key=lambda b: (self.joined[b] if self.joined[b] is not None else -1, b))
        decide = None
        included = []
        for b in members:
            if reports[b] is None:
                continue
            if decide is not None and self.joined[b] is not None and self.joined[b] > decide + DECIDE_CYCLES:
                continue
            included.append(b)
            decide = times[b] if decide is None else max(decide, times[b])

        # Time-out of members that miss a symbol that another member reported
        missing = [b for b in members if reports[b] is None] if included else []
        if missing:
            decide += self.timeout_cycles

        # A member whose tuner stopped inside the symbol is timed out, the
        # only member too
        missing += [b for b in cut if b in members and b not in missing]

        for b in branches:
            if reports[b] is not None and timed:
                self.reported[b].append((times[b], frames[b]))

        # Joins in the order of their reports, against the lowest-numbered
        # member that joined in an earlier cycle
        joiners = sorted((b for b in branches
                          if not self.in_set[b] and reports[b] is not None and reports[b][0] == 2
                          and locks[b] and enables[b]), key=lambda b: (times[b], b))
        for b in joiners:
            cycle = times[b]
            earlier = [m for m in branches if self.in_set[m] and (self.joined[m] is None or self.joined[m] < cycle)]
            together = [m for m in joiners if times[m] == cycle]
            if earlier:
                present = [m for m in earlier if reports[m] is not None]
                reference = (present or earlier)[0]
                wanted = self.corrected(reference, frames[reference])
                given = self.rule_frame(b, number, cycle, earlier, frames)
            else:
                reference = together[0]
                wanted = self.corrected(reference, frames[reference])
                given = wanted
            if given != wanted:
                self.mistagged.append((number, b, reference))
            self.correction[b] = (wanted - frames[b]) % FRAMES
            self.in_set[b] = True
            self.joined[b] = cycle if timed else None
            self.member_since[b] = cycle if timed else None
            self.timed_out[b] = False

            # A report that comes after the decision finds the symbol
            # combined without it, so the copy is released unread
            if timed and decide is not None and cycle > decide + DECIDE_CYCLES:
                continue
            included.append(b)
            decide = cycle if decide is None else max(decide, cycle)

        for b in missing:
            self.in_set[b] = False
            self.timed_out[b] = True
            self.timed_out_at[b] = decide if timed else None
            self.joined[b] = None

        # Copies whose tag is not newer than the last combined one are
        # released unread
        combined = [b for b in included if reports[b][1]]
        if self.last is not None:
            combined = [b for b in combined if is_newer(self.last, self.tag(b, reports[b][0], frames))]
        if combined:
            self.last = self.tag(combined[0], reports[combined[0]][0], frames)
            self.decision = decide if timed else None
        if not any(self.in_set):
            self.last = None
        return sum(1 << b for b in combined)

    def tag(self, branch, index, frames):
        return (self.corrected(branch, frames[branch]), index)


def is_old(frame, tag):
    """Tag lies 16 to 23 frames behind a branch's frame. A tag once old stays
    old and ranks before every young tag."""
    return 16 <= (frame - tag[0]) % FRAMES <= 23


def is_newer(last, tag):
    """Tag (frame, index) is newer than the last combined tag. The tags that
    follow it are the rest of its frame and the 30 frames after it, each by
    index, and a tag of the frame before it is older."""
    distance = (tag[0] - last[0] + 1) % FRAMES
    return (distance, tag[1]) > (1, last[1])
