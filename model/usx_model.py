# Aldabra-USX reference model

from collections import deque
from dataclasses import dataclass

INPUTS = 8
SECTORS = 4
SLOTS = 8
MAX_LANES = 4
DEPTH = 256
UNITY_FACTOR = 256
MASK32 = 0xFFFFFFFF

OKAY = 0
SLVERR = 2

# Register addresses
ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_CTRL = 0x008
ADDR_STATUS = 0x00C
ADDR_COMMIT = 0x010
ADDR_FASTRET_STATUS = 0x014
ADDR_STRONG_INPUT = 0x018
ADDR_SQ_FACTOR = 0x040
ADDR_IN_POWER = 0x060
ADDR_MUTE_THR = 0x080
ADDR_UNMUTE_THR = 0x0A0
ADDR_SEC_POWER = 0x0C0
ADDR_SEC_TARGET = 0x0D0
ADDR_SHADOW = 0x200
ADDR_ACTIVE = 0x300

ID_VALUE = 0x55535841
CTRL_RESET = 0x00000800
CTRL_MASK = 0x0000FF01
ROUTE_MASK = 0x800037FF
GAIN_MASK = 0x0FFF0FFF

STATUS_REALIGN = 1 << 0
STATUS_COMMIT_REFUSED = 1 << 1
STATUS_LOCKED = 1 << 8
STATUS_COMMIT_PENDING = 1 << 9


# Arithmetic helpers
def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def split_sample(word):
    return sign_extend(word >> 16, 16), sign_extend(word, 16)


def join_sample(i_part, q_part):
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def scale(value, factor):
    return (value * factor) >> 8


def sample_power(i_part, q_part):
    return i_part * i_part + q_part * q_part


def update_estimate(estimate, power):
    return (estimate - (estimate >> 6) + (power >> 6)) & MASK32


def complex_product(xi, xq, gi, gq):
    return xi * gi - xq * gq, xi * gq + xq * gi


ROUNDINGS = ("truncate", "half_even")


def sector_value(accumulator, rounding="truncate"):
    if rounding not in ROUNDINGS:
        raise ValueError(f"rounding must be one of {', '.join(ROUNDINGS)}")
    if rounding == "truncate":
        return sat16(accumulator >> 10)

    # Preload half an LSB, then break exact ties toward the even value
    preloaded = accumulator + 512
    value = preloaded >> 10
    tie = (preloaded & 0x3FF) == 0
    if tie and -32768 <= value <= 32767:
        value &= ~1
    return sat16(value)


@dataclass
class RouteEntry:
    enable: bool = False
    sector: int = 0
    source: int = 0
    delay: int = 0
    gain_i: int = 0
    gain_q: int = 0

    @classmethod
    def from_words(cls, route, gain):
        return cls(
            enable=bool(route >> 31 & 1),
            sector=route >> 12 & 0x3,
            source=route >> 8 & 0x7,
            delay=route & 0xFF,
            gain_i=sign_extend(gain >> 16, 12),
            gain_q=sign_extend(gain, 12),
        )


def route_word(source, sector, delay, enable=True):
    return (int(enable) << 31) | (sector << 12) | (source << 8) | delay


def gain_word(gain_i, gain_q):
    return ((gain_i & 0xFFF) << 16) | (gain_q & 0xFFF)


@dataclass
class FrameResult:
    factors: list
    muted: list
    sectors: list
    in_power: list
    sec_power: list
    fast_return: list

    @property
    def out_word(self):
        word = 0
        for k, (i_part, q_part) in enumerate(self.sectors):
            word |= join_sample(i_part, q_part) << (32 * k)
        return word


class UsxModel:
    def __init__(self, lanes=3, revision_b=False, rounding=None, fast_return=None):
        if lanes not in (2, 3, 4):
            raise ValueError("LANES must be 2, 3 or 4")
        self.lanes = lanes
        self.revision_b = revision_b

        # Revision A truncates, ECO A rounds half to even, and revision B carries ECO A
        if rounding is None:
            rounding = "half_even" if revision_b else "truncate"
        self.rounding = rounding

        # ECO B returns a strong input at full scale, and revision B carries it too
        self.fast_return = revision_b if fast_return is None else fast_return

        # Fill the SRAMs with junk, because rst_n clears only their pointers and fill counts
        self.buffers = [[(0x5A5AA5A5 ^ (i << 24) ^ (address * 0x01010101)) & MASK32
                         for address in range(DEPTH)] for i in range(INPUTS)]
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.status = 0
        self.fastret_status = 0
        self.locked = False
        self.commit_pending = False
        self.pending_refused = False
        self.mute_thr = [0] * INPUTS
        self.unmute_thr = [0] * INPUTS
        self.sec_target = [MASK32] * SECTORS
        self.shadow_words = [[0, 0] for _ in range(SLOTS * MAX_LANES)]
        self.active_words = [[0, 0] for _ in range(SLOTS * MAX_LANES)]
        self.active = [RouteEntry() for _ in range(SLOTS * MAX_LANES)]
        self.write_address = 0
        self.fill = 0
        self.factor = [UNITY_FACTOR] * INPUTS
        self.muted = [False] * INPUTS
        self.in_power = [0] * INPUTS
        self.instant_power = [0] * INPUTS
        self.sec_power = [0] * SECTORS
        self.sec_history = deque([[0] * SECTORS, [0] * SECTORS])

    # Control fields
    @property
    def squelch_enabled(self):
        return bool(self.ctrl & 1)

    @property
    def ramp_step(self):
        return self.ctrl >> 8 & 0xFF

    # Register writes
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= MASK32
        if strobe != 0xF:
            return SLVERR

        # The slave holds the commit response until the boundary, so no write can follow it
        if self.commit_pending:
            raise RuntimeError("write while a commit is pending")
        if address == ADDR_COMMIT:
            return self._request_commit()

        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
            if not self.squelch_enabled:
                self.factor = [UNITY_FACTOR] * INPUTS
                self.muted = [False] * INPUTS
        elif address == ADDR_STATUS:
            self.status &= ~(data & (STATUS_REALIGN | STATUS_COMMIT_REFUSED))
        elif address == ADDR_FASTRET_STATUS:
            self.fastret_status &= ~(data & 0xFF)
        elif ADDR_MUTE_THR <= address < ADDR_MUTE_THR + 4 * INPUTS:
            self.mute_thr[(address - ADDR_MUTE_THR) // 4] = data
        elif ADDR_UNMUTE_THR <= address < ADDR_UNMUTE_THR + 4 * INPUTS:
            self.unmute_thr[(address - ADDR_UNMUTE_THR) // 4] = data
        elif ADDR_SEC_TARGET <= address < ADDR_SEC_TARGET + 4 * SECTORS:
            self.sec_target[(address - ADDR_SEC_TARGET) // 4] = data
        elif ADDR_SHADOW <= address < ADDR_SHADOW + 8 * SLOTS * MAX_LANES:
            entry, word = divmod(address - ADDR_SHADOW, 8)
            if entry % MAX_LANES < self.lanes:
                mask = GAIN_MASK if word else ROUTE_MASK
                self.shadow_words[entry][word // 4] = data & mask
        return OKAY

    # Register reads
    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONFIG:
            return (SECTORS << 16) | (INPUTS << 8) | self.lanes
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return (self.status
                    | (STATUS_LOCKED if self.locked else 0)
                    | (STATUS_COMMIT_PENDING if self.commit_pending else 0))
        if address == ADDR_FASTRET_STATUS:
            return self.fastret_status if self.fast_return else 0
        if address == ADDR_STRONG_INPUT:
            return self.strong_inputs()
        if ADDR_SQ_FACTOR <= address < ADDR_SQ_FACTOR + 4 * INPUTS:
            i = (address - ADDR_SQ_FACTOR) // 4
            return (int(self.muted[i]) << 16) | self.factor[i]
        if ADDR_IN_POWER <= address < ADDR_IN_POWER + 4 * INPUTS:
            return self.in_power[(address - ADDR_IN_POWER) // 4]
        if ADDR_MUTE_THR <= address < ADDR_MUTE_THR + 4 * INPUTS:
            return self.mute_thr[(address - ADDR_MUTE_THR) // 4]
        if ADDR_UNMUTE_THR <= address < ADDR_UNMUTE_THR + 4 * INPUTS:
            return self.unmute_thr[(address - ADDR_UNMUTE_THR) // 4]
        if ADDR_SEC_POWER <= address < ADDR_SEC_POWER + 4 * SECTORS:
            return self.sec_power[(address - ADDR_SEC_POWER) // 4]
        if ADDR_SEC_TARGET <= address < ADDR_SEC_TARGET + 4 * SECTORS:
            return self.sec_target[(address - ADDR_SEC_TARGET) // 4]
        if ADDR_SHADOW <= address < ADDR_SHADOW + 8 * SLOTS * MAX_LANES:
            entry, word = divmod(address - ADDR_SHADOW, 8)
            return self.shadow_words[entry][word // 4]
        if ADDR_ACTIVE <= address < ADDR_ACTIVE + 8 * SLOTS * MAX_LANES:
            entry, word = divmod(address - ADDR_ACTIVE, 8)
            return self.active_words[entry][word // 4]
        return 0

    # Table commit
    def _conflict(self):
        for slot in range(SLOTS):
            sources = []
            for lane in range(self.lanes):
                entry = RouteEntry.from_words(*self.shadow_words[MAX_LANES * slot + lane])
                if entry.enable:
                    sources.append(entry.source)
            if len(sources) != len(set(sources)):
                return True
        return False

    def _request_commit(self):
        refused = self._conflict()
        if self.locked:
            self.commit_pending = True
            self.pending_refused = refused
        else:
            self._finish_commit(refused)
        return SLVERR if refused else OKAY

    def _finish_commit(self, refused):
        self.commit_pending = False
        if refused:
            self.status |= STATUS_COMMIT_REFUSED
            return
        self.active_words = [list(words) for words in self.shadow_words]
        self.active = [RouteEntry.from_words(*words) for words in self.active_words]

    def _boundary(self):
        if self.commit_pending:
            self._finish_commit(self.pending_refused)

    # Enabled entries of present lanes
    def enabled_entries(self):
        for slot in range(SLOTS):
            for lane in range(self.lanes):
                entry = self.active[MAX_LANES * slot + lane]
                if entry.enable:
                    yield slot, lane, entry

    def routed_sectors(self, source):
        return {entry.sector for _, _, entry in self.enabled_entries() if entry.source == source}

    # One frame with a strobe
    def frame(self, valid, samples):
        self._boundary()
        self.locked = True

        # Scale and write every input
        factors = list(self.factor)
        muted = list(self.muted)
        raw = []
        for i in range(INPUTS):
            i_part, q_part = split_sample(samples[i]) if valid >> i & 1 else (0, 0)
            raw.append((i_part, q_part))
            scaled = join_sample(scale(i_part, factors[i]), scale(q_part, factors[i]))
            self.buffers[i][self.write_address] = scaled
        current_address = self.write_address
        self.write_address = (self.write_address + 1) % DEPTH
        self.fill = min(self.fill + 1, DEPTH)

        # Update input estimates from raw samples
        powers = [sample_power(*pair) for pair in raw]
        for i in range(INPUTS):
            self.in_power[i] = update_estimate(self.in_power[i], powers[i])
        self.instant_power = list(powers)

        # Read, multiply and accumulate
        accumulators = [[0, 0] for _ in range(SECTORS)]
        for _, _, entry in self.enabled_entries():
            if entry.delay < self.fill:
                word = self.buffers[entry.source][(current_address - entry.delay) % DEPTH]
            else:
                word = 0
            xi, xq = split_sample(word)
            pi, pq = complex_product(xi, xq, entry.gain_i, entry.gain_q)
            accumulators[entry.sector][0] += pi
            accumulators[entry.sector][1] += pq

        # Emit sectors and update their estimates
        sectors = []
        for k in range(SECTORS):
            yi = sector_value(accumulators[k][0], self.rounding)
            yq = sector_value(accumulators[k][1], self.rounding)
            sectors.append((yi, yq))
            self.sec_power[k] = update_estimate(self.sec_power[k], sample_power(yi, yq))

        fast_return = self._decide(powers)
        return FrameResult(factors, muted, sectors, list(self.in_power),
                           list(self.sec_power), fast_return)

    # One locked frame without a strobe
    def idle_frame(self):
        if not self.locked:
            return
        self._boundary()
        self._decide(None)

    def settle(self, frames=300):
        for _ in range(frames):
            self.idle_frame()

    # Strong-input flags, compared live with the current thresholds
    def strong_inputs(self):
        flags = 0
        for i in range(INPUTS):
            if self.instant_power[i] > 4 * self.unmute_thr[i]:
                flags |= 1 << i
        return flags

    # Squelch decision
    def _decide(self, powers):
        # Show each decision the sector estimates of two frames before its own
        visible_sec = self.sec_history.popleft()
        self.sec_history.append(list(self.sec_power))

        fast_return = [False] * INPUTS
        if not self.squelch_enabled:
            return fast_return
        ramped = [self.muted[i] or self.factor[i] < UNITY_FACTOR for i in range(INPUTS)]

        for i in range(INPUTS):
            active = self.in_power[i] >= self.unmute_thr[i]
            idle = self.in_power[i] < self.mute_thr[i]
            noisy = any(visible_sec[k] > self.sec_target[k] for k in self.routed_sectors(i))
            if active:
                self.muted[i] = False
            elif idle and noisy:
                self.muted[i] = True

            if self.muted[i]:
                self.factor[i] = max(0, self.factor[i] - self.ramp_step)
            else:
                self.factor[i] = min(UNITY_FACTOR, self.factor[i] + self.ramp_step)

        # Let a strong sample override the decision with ECO B. Only a return from a muted or
        # ramped state sets the sticky bit.
        if self.fast_return and powers is not None:
            for i in range(INPUTS):
                if powers[i] > 4 * self.unmute_thr[i]:
                    self.muted[i] = False
                    self.factor[i] = UNITY_FACTOR
                    if ramped[i]:
                        self.fastret_status |= 1 << i
                        fast_return[i] = True
        return fast_return

    # Values read once the loop has settled
    def end_state(self):
        return {
            "muted": list(self.muted),
            "factors": list(self.factor),
            "in_power": list(self.in_power),
            "sec_power": list(self.sec_power),
        }
