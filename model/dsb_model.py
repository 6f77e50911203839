# ============================================================================
# dsb_model.py -- bit-exact reference model of the despreader bank
# ============================================================================

USERS        = 128
TAPS         = 32
HISTORY      = 256
TRAIN_JOBS   = 32
COUNTER_MAX  = 65535
SOFT_LIMIT   = 127
CONFIG_LEAD  = 16

MODE_OFF      = 0
MODE_TRAINING = 1
MODE_TRACKING = 2


# ----------------------------------------------------------------------------
# Arithmetic functions
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# The soft symbol clamps to +-127, as the decoder maps it symmetrically
def saturate_soft(value):
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, value))


def decision(value):
    return -64 if value < 0 else 64


def pilot_start(user):
    return (1 << 7) | (user & 0x7F)


def pilot_step(state):
    feedback = ((state >> 8) ^ (state >> 4)) & 1
    return ((state << 1) | feedback) & 0x1FF


def pilot_point(state):
    point_i = -64 if state & 1 else 64
    point_q = -64 if state & 2 else 64
    return point_i, point_q


def chip_samples(word):
    """Return ((I0, Q0), (I1, Q1)) of one chip word."""
    return ((signed(word, 8), signed(word >> 8, 8)),
            (signed(word >> 16, 8), signed(word >> 24, 8)))


def config_word(user, mode=None, step=None, offset=None):
    word = user & 0x7F
    if mode is not None:
        word |= (mode & 3) << 8 | 1 << 18
    if step is not None:
        word |= (step & 15) << 10 | 1 << 19
    if offset is not None:
        word |= (offset & 15) << 14 | 1 << 20
    return word


def symbol_word(user, soft_i, soft_q, pilot, end):
    return ((end & 0xFF) << 24 | (1 if pilot else 0) << 23 | (user & 0x7F) << 16
            | (soft_q & 0xFF) << 8 | (soft_i & 0xFF))


def symbol_fields(word):
    return {"i": signed(word, 8), "q": signed(word >> 8, 8),
            "user": (word >> 16) & 0x7F, "pilot": (word >> 23) & 1,
            "end": (word >> 24) & 0xFF}


# ----------------------------------------------------------------------------
# Per-user state
# ----------------------------------------------------------------------------

class User:
    def __init__(self, index):
        self.index = index
        self.mode = MODE_OFF
        self.step = 0
        self.offset = 0
        self.next_end = 15
        self.taps = [(0, 0)] * TAPS
        self.fresh = True
        self.error = (0, 0)
        self.scaled = (0, 0)
        self.zero_error = True
        self.last_end = None
        self.train_count = 0
        self.pilot = pilot_start(index)
        self.pending = {}
        self.restart = False
        self.jobs = 0

    def take_config(self, word):
        if word >> 18 & 1:
            mode = word >> 8 & 3
            self.pending["mode"] = mode
            if mode == MODE_TRAINING:
                self.restart = True
        if word >> 19 & 1:
            self.pending["step"] = word >> 10 & 15
        if word >> 20 & 1:
            self.pending["offset"] = word >> 14 & 15


# ----------------------------------------------------------------------------
# Despreader bank
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    @property
    def user_limit(self):
        return 64 * self.lanes

    def reset(self):
        self.users = [User(index) for index in range(USERS)]
        self.history = [0] * HISTORY
        self.chip_count = 0
        self.cfg_drops = 0
        self.window_drops = 0
        self.symbol_drops = 0

    def bist(self):
        """End of a memory BIST run: users back to reset, chip index at 0."""
        self.users = [User(index) for index in range(USERS)]
        self.history = [0] * HISTORY
        self.chip_count = 0

    @property
    def chip_index(self):
        return self.chip_count % HISTORY

    # ------------------------------------------------------------------
    # Stream words
    # ------------------------------------------------------------------

    def config(self, word):
        user = word & 0x7F
        if user >= self.user_limit:
            self.cfg_drops = min(COUNTER_MAX, self.cfg_drops + 1)
            return
        self.users[user].take_config(word)

    def chip(self, word):
        """Accept one chip word and return the symbol words of its windows."""
        now = self.chip_count
        self.history[now % HISTORY] = word & 0xFFFFFFFF
        symbols = []
        for user in self.users[:self.user_limit]:
            if user.next_end == now:
                # a window needs 16 chips received since reset or BIST
                if user.mode in (MODE_TRAINING, MODE_TRACKING) and now >= 15:
                    symbols.append(self.job(user, now))
                else:
                    user.zero_error = True
                user.next_end += 16
            self.apply_config(user, now)
        self.chip_count += 1
        return symbols

    def apply_config(self, user, now):
        # a window's values are final CONFIG_LEAD - 1 chips ahead of its end
        if user.next_end - now < CONFIG_LEAD - 1:
            return
        pending = user.pending
        if "mode" in pending:
            user.mode = pending["mode"]
        if "step" in pending:
            user.step = pending["step"]
        # rewriting the current offset is no step, so it never skips a window
        if "offset" in pending and pending["offset"] != user.offset:
            user.next_end += pending["offset"] - user.offset
            user.offset = pending["offset"]
            # a step that passes over a window position leaves zero error
            if user.next_end < now + CONFIG_LEAD - 1:
                user.next_end += 16
                user.zero_error = True
        if user.restart:
            user.fresh = True
            user.zero_error = True
            user.train_count = 0
            user.pilot = pilot_start(user.index)
        user.pending = {}
        user.restart = False

    # ------------------------------------------------------------------
    # One job: update and apply per tap
    # ------------------------------------------------------------------

    def window(self, end):
        assert self.chip_count - end < HISTORY - 15, "window left the history"
        samples = []
        for position in range(16):
            samples.extend(chip_samples(self.history[(end - 15 + position) % HISTORY]))
        return samples

    def job(self, user, end):
        current = self.window(end)
        if user.fresh:
            taps = [(0, 0)] * TAPS
            error_i, error_q = 0, 0
        else:
            taps = list(user.taps)
            error_i, error_q = (0, 0) if user.zero_error else user.error
        previous = self.window(user.last_end) if (error_i or error_q) else [(0, 0)] * TAPS

        acc_i = 0
        acc_q = 0
        for k in range(TAPS):
            x_i, x_q = current[k]
            p_i, p_q = previous[k]
            g_i = error_i * p_i + error_q * p_q
            g_q = error_q * p_i - error_i * p_q
            w_i = saturate(taps[k][0] + (g_i >> user.step), 16)
            w_q = saturate(taps[k][1] + (g_q >> user.step), 16)
            taps[k] = (w_i, w_q)
            acc_i += w_i * x_i - w_q * x_q
            acc_q += w_i * x_q + w_q * x_i

        scaled_i = acc_i >> 14
        scaled_q = acc_q >> 14
        soft_i = saturate_soft(scaled_i)
        soft_q = saturate_soft(scaled_q)
        use_pilot = user.mode == MODE_TRAINING and user.train_count < TRAIN_JOBS
        if use_pilot:
            ref_i, ref_q = pilot_point(user.pilot)
        else:
            ref_i, ref_q = decision(soft_i), decision(soft_q)
        if user.mode == MODE_TRAINING:
            user.pilot = pilot_step(pilot_step(user.pilot))
            user.train_count = min(user.train_count + 1, 63)

        user.taps = taps
        user.error = (ref_i - soft_i, ref_q - soft_q)
        user.scaled = (scaled_i, scaled_q)
        user.last_end = end
        user.fresh = False
        user.zero_error = False
        user.jobs += 1
        return symbol_word(user.index, soft_i, soft_q, use_pilot, end)
