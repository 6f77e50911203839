# ============================================================================
# latency_cases.py -- idle-latency cases with the last chip held back
# ============================================================================

import itertools

from dsb_model import MODE_OFF, MODE_TRACKING, config_word, symbol_fields

# Chip periods: chip E - 1 held back by filler words, by idle cycles, or
# every chip of the window one a cycle
FILLED  = 32
SPACED  = 40
BURST   = 1
FORMS   = (FILLED, SPACED, BURST)
PHASES  = (0, 1)

# Quiet cycles ahead of a burst, longer than a job and its symbol
GAP     = 64
STEP    = 4
WINDOW  = 16

# Sizes of the bench's stimulus and expected memories
STIMULUS_DEPTH = 16384
EXPECTED_DEPTH = 8192

# Users measured one at a time, with at least one in every lane
CLOSE_USERS = {
    2: [10, 30, 46, 63, 65, 90, 99, 126, 127],
    1: [10, 16, 34, 46, 62],
}


def lane_user(lane, slot):
    return lane << 4 | slot


def lane_of(user):
    return user >> 4


def filler_words(users):
    """Words that write nothing, and mode 0 again to users that are off."""
    return [config_word(user) if index % 2 else config_word(user, mode=MODE_OFF)
            for index, user in enumerate(users)]


# ----------------------------------------------------------------------------
# Chips of one reset epoch
# ----------------------------------------------------------------------------

class Measured:
    def __init__(self, group, user, end, spacing, phase, form):
        self.group = group
        self.user = user
        self.lane = lane_of(user)
        self.slot = user & 15
        self.end = end
        self.spacing = spacing
        self.phase = phase
        self.form = form


class Stream:
    """Chips from a reset on, with one user per lane configured before chip 0.

    The start phase of a chip is counted from the round's first word, since
    the cycles from rst_n to that word are not known here. Each round gives
    every lane both phases.
    """

    def __init__(self, case, group, users, offsets):
        self.case = case
        self.group = group
        self.users = list(users)
        self.base = case.cycle
        self.accepted = []
        self.forms = {}
        self.lane_end = {}
        self.measured = set()
        self.windows = []
        off = [user for user in range(case.model.user_limit) if user not in self.users]
        self.fillers = itertools.cycle(filler_words(off))
        assert len({lane_of(user) for user in self.users}) == len(self.users)
        for user, offset in zip(self.users, offsets):
            case.config(user, mode=MODE_TRACKING, step=STEP, offset=offset)
        self.written = case.model.chip_count - 1

    @property
    def chip(self):
        return self.case.model.chip_count

    def ending(self, end):
        return [user for user in self.users if self.case.model.users[user].next_end == end]

    # chip words
    def send(self, length, pre=()):
        case = self.case
        chip = self.chip
        before = len(case.expected)
        self.accepted.append(case.cycle + len(pre))
        case.slot(pre=pre, length=length)
        ended = [symbol_fields(word)["user"] for _, word in case.expected[before:]]
        for user in ended:
            if user in self.measured:
                self.record(user, chip, len(ended))
            self.lane_end[lane_of(user)] = self.accepted[chip]

    def align(self, ahead, phase):
        if phase is not None and (self.case.cycle + ahead - self.base) % 2 != phase:
            self.case.idle(1)

    def measure(self, end):
        for user in self.ending(end):
            if user not in self.measured:
                self.measured.add(user)
                self.case.emit("measure_add", user)

    def held(self, period, spacing, phase):
        """Chip E - 1, so that chip E comes spacing cycles after it on the given phase."""
        self.forms[self.chip + 1] = period
        self.align(period, phase)
        if period == FILLED:
            self.send(FILLED, pre=[next(self.fillers) for _ in range(FILLED - spacing)])
        else:
            self.case.idle(period - spacing)
            self.send(spacing)

    def segment(self, count, phase=None, gap=GAP):
        """Chips one a cycle after a quiet gap, the last one on the given phase."""
        assert not self.ending(self.chip), "a segment starts on a window's last chip"
        self.case.idle(gap)
        self.align(count - 1, phase)
        for _ in range(count):
            self.send(1)

    # windows
    def stretch(self, period, plans):
        """Chips period cycles apart up to the last planned window end.

        plans maps a window end to its spacing and start phase.
        """
        last = max(plans)
        while self.chip <= last:
            end = self.chip + 1
            if end in plans:
                assert self.chip not in plans, "chip E - 1 of one window is chip E of another"
                self.measure(end)
                self.held(period, *plans[end])
            else:
                self.send(period)

    def bursts(self, targets):
        """A window of sixteen chips one a cycle for each (end % 16, phase) in turn.

        The chips up to the window's first one go ahead in a short segment,
        since a segment longer than a window would start a lane's job while
        the one before is still running.
        """
        position = (self.chip + WINDOW - 1) % WINDOW
        for residue, phase in sorted(targets, key=lambda target: (target[0] - position) % WINDOW):
            end = self.chip + WINDOW - 1 + (residue - self.chip - WINDOW + 1) % WINDOW
            if end - WINDOW + 1 > self.chip:
                self.segment(end - WINDOW + 1 - self.chip)
            self.forms[end] = BURST
            self.measure(end)
            self.segment(WINDOW, phase)

    # measured windows
    def record(self, user, end, finishing):
        accepted = self.accepted
        assert end - self.written > WINDOW, "user %d measured too close to its configuration" % user
        previous = self.lane_end.get(lane_of(user))
        assert previous is None or accepted[end - 1] - previous >= GAP, "lane of user %d still busy" % user
        wanted = 1 if self.group == 1 else len(self.users)
        assert finishing == wanted, "chip %d ends %d windows in group %d" % (end, finishing, self.group)
        form = self.forms.get(end)
        if form == BURST:
            assert accepted[end] - accepted[end - WINDOW + 1] == WINDOW - 1
        self.windows.append(Measured(self.group, user, end, accepted[end] - accepted[end - 1],
                                     (accepted[end] - self.base) % 2, form))


def new_stream(case, group, users, offsets):
    """Drains the previous epoch, then resets and configures the users."""
    if case.stimulus:
        case.drain()
        case.emit("measure_clear")
        case.reset()
    return Stream(case, group, users, offsets)


def check_depths(case):
    assert len(case.stimulus) < STIMULUS_DEPTH, "%d stimulus entries" % len(case.stimulus)
    assert len(case.expected) < EXPECTED_DEPTH, "%d expected symbols" % len(case.expected)


def lane_count(case):
    return 4 * case.model.lanes


def covered(windows, *fields):
    return {tuple(getattr(window, field) for field in fields) for window in windows}


def values(windows, field):
    return {getattr(window, field) for window in windows}


def crossed(first, second):
    return {(one, two) for one in first for two in second}


# ----------------------------------------------------------------------------
# Close chips: the users of release 1.4 in both forms and a burst
# ----------------------------------------------------------------------------

def lane_sets(users):
    """One user per lane, as many sets as the most users in one lane."""
    by_lane = {}
    for user in users:
        by_lane.setdefault(lane_of(user), []).append(user)
    depth = max(len(group) for group in by_lane.values())
    return [[group[min(index, len(group) - 1)] for _, group in sorted(by_lane.items())]
            for index in range(depth)]


def close_round(case, group, users):
    """Windows 31 to 111 of users at offset 0, after window 15 in a burst."""
    stream = new_stream(case, group, users, [0] * len(users))
    stream.segment(WINDOW, gap=0)
    stream.stretch(FILLED, {31: (1, 0), 47: (1, 1)})
    stream.stretch(SPACED, {63: (1, 0), 79: (1, 1)})
    stream.bursts([(WINDOW - 1, phase) for phase in PHASES])
    return stream.windows


def latency_close(case):
    users = CLOSE_USERS[case.model.lanes]
    windows = []

    # one user, every other user off
    case.emit("measure_group", 1)
    for user in users:
        windows += close_round(case, 1, [user])

    # one user per lane, every lane finishing on the same chip
    case.emit("measure_group", 2)
    for lane_users in lane_sets(users):
        windows += close_round(case, 2, lane_users)
    case.counters()
    case.finish()
    check_depths(case)

    for user in users:
        alone = [window for window in windows if window.user == user and window.group == 1]
        assert covered(alone, "form", "phase") == crossed(FORMS, PHASES)
    together = [window for window in windows if window.group == 2]
    assert values(together, "lane") == set(range(lane_count(case)))
    assert covered(together, "form", "phase") == crossed(FORMS, PHASES)
    print("  %s: %d users alone, then %d lanes together, %d windows measured, %d cycles of stimulus"
          % (case.name, len(users), lane_count(case), len(windows), case.cycle))
    return case


# ----------------------------------------------------------------------------
# Spacing sweep: every lane and slot, spacings 1 to 31, both start phases
# ----------------------------------------------------------------------------

SPREAD_ROUNDS   = 16
BURST_ROUNDS    = (14, 15)
TOGETHER_ROUNDS = 4
SPACINGS        = range(1, 32)

# The stimulus memory cannot hold filler words for every spacing at both
# phases in every lane, so with filler words each lane takes every spacing
# at one phase, the phase alternating with the spacing and the lane.
FILLED_WINDOWS = 4
SPACED_WINDOWS = 8


def spread_windows(period, number, lane):
    """Spacing and phase of a lane's windows in the number-th round of a form."""
    if period == FILLED:
        for index in range(FILLED_WINDOWS * number, FILLED_WINDOWS * (number + 1)):
            spacing = (index + 5 * lane) % len(SPACINGS) + 1
            yield spacing, (spacing + lane) % 2
    else:
        for index in range(SPACED_WINDOWS * number, SPACED_WINDOWS * (number + 1)):
            yield (index // 2 + 5 * lane) % len(SPACINGS) + 1, (index + lane) % 2


def spread_round(case, number):
    """One user per lane, each lane's windows ending on chips of its own."""
    count = lane_count(case)
    stride = WINDOW // count
    users = [lane_user(lane, (number + 3 * lane) % WINDOW) for lane in range(count)]
    stream = new_stream(case, 1, users, [stride * lane for lane in range(count)])

    # window 15 of lane 0 in a burst, every lane's first window unmeasured
    stream.segment(WINDOW, gap=0)

    period = FILLED if number % 2 == 0 else SPACED
    plans = {}
    for lane in range(count):
        for index, plan in enumerate(spread_windows(period, number // 2, lane)):
            plans[2 * WINDOW - 1 + stride * lane + WINDOW * index] = plan
    stream.stretch(period, plans)

    if number in BURST_ROUNDS:
        stream.bursts([((WINDOW - 1 + stride * lane) % WINDOW, (lane + number) % 2) for lane in range(count)])
    return stream.windows


def together_round(case, number):
    """One user per lane at offset 0, every spacing in one form and both bursts."""
    count = lane_count(case)
    users = [lane_user(lane, (5 * number + 3 * lane + 2) % WINDOW) for lane in range(count)]
    stream = new_stream(case, 2, users, [0] * count)
    stream.segment(WINDOW, gap=0)
    period = FILLED if number % 2 == 0 else SPACED
    order = [(7 * index) % len(SPACINGS) + 1 for index in range(len(SPACINGS))]
    stream.stretch(period, {2 * WINDOW - 1 + WINDOW * index: (spacing, (spacing + number // 2) % 2)
                            for index, spacing in enumerate(order)})
    stream.bursts([(WINDOW - 1, phase) for phase in PHASES])
    return stream.windows


def latency_spacing(case):
    count = lane_count(case)
    windows = []
    case.emit("measure_group", 1)
    for number in range(SPREAD_ROUNDS):
        windows += spread_round(case, number)
    case.emit("measure_group", 2)
    for number in range(TOGETHER_ROUNDS):
        windows += together_round(case, number)
    case.counters()
    case.finish()
    check_depths(case)
    check_spacing(windows, count)
    spread = [window for window in windows if window.group == 1]
    print("  %s: %d windows on chips of their own, %d with %d lanes together, %d cycles of stimulus"
          % (case.name, len(spread), len(windows) - len(spread), count, case.cycle))
    return case


def check_spacing(windows, count):
    spread = [window for window in windows if window.group == 1]
    together = [window for window in windows if window.group == 2]

    # every lane and slot on chips of their own
    assert covered(spread, "lane", "slot") == crossed(range(count), range(WINDOW))
    for lane in range(count):
        own = [window for window in spread if window.lane == lane]
        filled = [window for window in own if window.form == FILLED]
        spaced = [window for window in own if window.form == SPACED]
        bursts = [window for window in own if window.form == BURST]
        assert values(filled, "spacing") == set(SPACINGS) and values(filled, "phase") == set(PHASES)
        assert covered(spaced, "spacing", "phase") == crossed(SPACINGS, PHASES)
        assert values(bursts, "phase") == set(PHASES)
    filled = [window for window in spread if window.form == FILLED]
    assert covered(filled, "spacing", "phase") == crossed(SPACINGS, PHASES)

    # every lane together
    assert values(together, "lane") == set(range(count))
    for period in (FILLED, SPACED):
        formed = [window for window in together if window.form == period]
        assert covered(formed, "spacing", "phase") == crossed(SPACINGS, PHASES)
    assert values([window for window in together if window.form == BURST], "phase") == set(PHASES)
