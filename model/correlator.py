# ------------------------------------------------------------------------------
# correlator.py    Bit-exact model of the preamble correlators
# ------------------------------------------------------------------------------

PHASES = 3
BANDS = 3
BAND_NAMES = ("CENA", "CENB", "FCC")
DELAY_WORDS = 256
STATE_FRACTION = 6
WARM_LIMIT = 1023

SEARCH = 0
QUALIFIED = 1
WAIT = 2

# CENELEC-A guards of the releases
# "1.0" accepts a CENELEC-A reversal when Pe(A) > Pe(B) << MARGIN. "1.1" adds
# the tilt guard: while CENELEC-B of the phase waits after a plateau, or has
# detected since CENELEC-A last ended a frame in SEARCH, the reversal also
# needs Pe(A) > Pe(B) << TILT. Release 1.0 reads CORR_MARGIN bits 6:4 as 0 and
# ignores them.
GUARDS = ("1.0", "1.1")
MARGIN_MASK = 0x0007
TILT_SHIFT = 4
TILT_MASK = 0x0070
TILT_RESET = 6

RESET_VALUES = {
    "CENA_LAG":     0x0060,
    "CENA_GROUP":   0x0402,
    "CENA_DETECT":  0xC058,
    "CENA_FLOOR":   0x0010,
    "CENB_LAG":     0x0060,
    "CENB_GROUP":   0x0404,
    "CENB_DETECT":  0xC058,
    "CENB_FLOOR":   0x0010,
    "FCC_LAG":      0x0020,
    "FCC_GROUP":    0x0578,
    "FCC_DETECT":   0x6048,
    "FCC_FLOOR":    0x0010,
    "CORR_MARGIN":  0x0003,
    "DETECT_FLAGS": 0x0000,
    "CORR_STATUS":  0x0000,
}


def margin_reset(value, guard):
    """CORR_MARGIN reset of a release from the reset in the register tables.

    The TILT field is 0 in release 1.0 and TILT_RESET in release 1.1,
    whatever the tables give for bits 6:4.
    """
    if guard not in GUARDS:
        raise ValueError(f"unknown guard {guard!r}, expected one of {', '.join(GUARDS)}")
    value &= ~TILT_MASK
    if guard == "1.1":
        value |= TILT_RESET << TILT_SHIFT
    return value


def release_resets(name):
    """Reset values of register NAME over the releases, for the table check."""
    if name == "CORR_MARGIN":
        return {margin_reset(RESET_VALUES[name], guard) for guard in GUARDS}
    return {RESET_VALUES[name]}


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate8(value):
    return max(-128, min(127, value))


class BandConfig:

    def __init__(self, regs, name):
        lag = regs[f"{name}_LAG"]
        group = regs[f"{name}_GROUP"]
        detect = regs[f"{name}_DETECT"]
        self.lag = lag & 0xFF
        self.channels = group & 0xFF
        self.shift = (group >> 8) & 0xF
        self.threshold = detect & 0xF
        self.window = (detect >> 4) & 0x7
        self.qualify = (detect >> 8) & 0xFF
        self.floor = regs[f"{name}_FLOOR"] & 0xFFFF

    def settle(self):
        return self.lag + (4 << self.window)


class PreambleCorrelator:

    def __init__(self, regs, guard="1.0"):
        self.guard = guard
        self.regs = dict(RESET_VALUES)
        self.regs["CORR_MARGIN"] = margin_reset(self.regs["CORR_MARGIN"], guard)
        self.regs.update(regs or {})
        self.bands = [BandConfig(self.regs, name) for name in BAND_NAMES]
        self.margin = self.regs["CORR_MARGIN"] & MARGIN_MASK
        # None when the release has no tilt guard
        self.tilt = (self.regs["CORR_MARGIN"] & TILT_MASK) >> TILT_SHIFT if guard == "1.1" else None
        self.clear()

    def clear(self):
        zero = ((0, 0), (0, 0), (0, 0))
        self.delay = [[zero] * DELAY_WORDS for _ in range(PHASES)]
        self.write_pointer = 0
        self.warm = [0] * BANDS
        self.correlation = [[0] * BANDS for _ in range(PHASES)]
        self.energy = [[0] * BANDS for _ in range(PHASES)]
        self.state = [[SEARCH] * BANDS for _ in range(PHASES)]
        self.count = [[0] * BANDS for _ in range(PHASES)]
        # CENELEC-B detection of each phase held for the tilt guard, and the
        # reversals that the tilt guard refused as (frame, phase, S, H, Pe(A),
        # Pe(B))
        self.held = [False] * PHASES
        self.vetoes = []
        self.detect_flags = 0

    def vetoed(self, phase, energy, previous_energy_b, previous_state_b):
        """True when the tilt guard refuses a CENELEC-A reversal."""
        if self.tilt is None:
            return False
        waiting = previous_state_b == WAIT or self.held[phase]
        return waiting and energy <= (previous_energy_b << self.tilt)

    def group(self, bins, band):
        config = self.bands[band]
        real = 0
        imag = 0
        for index, (re, im) in enumerate(bins):
            if config.channels >> index & 1:
                real += to_signed16(re)
                imag += to_signed16(im)
        return saturate8(real >> config.shift), saturate8(imag >> config.shift)

    def frame(self, phase, bins, frame_index):
        current = [self.group(bins, band) for band in range(BANDS)]
        detected = []
        previous_energy_b = self.energy[phase][1]
        previous_state_b = self.state[phase][1]
        for band in range(BANDS):
            config = self.bands[band]
            real, imag = current[band]
            delayed = self.delay[phase][(self.write_pointer - config.lag) % DELAY_WORDS]
            delayed_real, delayed_imag = delayed[band]

            # Window update
            sample = real * delayed_real + imag * delayed_imag
            power = real * real + imag * imag
            correlation = self.correlation[phase][band]
            energy = self.energy[phase][band]
            correlation += ((sample << STATE_FRACTION) - correlation) >> config.window
            energy += ((power << STATE_FRACTION) - energy) >> config.window
            self.correlation[phase][band] = correlation
            self.energy[phase][band] = energy

            # Decision
            scaled = 16 * correlation
            bound = config.threshold * energy
            strong = (energy >> STATE_FRACTION) >= config.floor
            plateau = strong and scaled > bound
            reversal = strong and scaled < -bound
            if band == 0:
                reversal = reversal and energy > (previous_energy_b << self.margin)
                if reversal and self.vetoed(phase, energy, previous_energy_b, previous_state_b):
                    reversal = False
                    self.vetoes.append((frame_index, phase, previous_state_b == WAIT, self.held[phase],
                                        energy, previous_energy_b))
            ready = config.lag != 0 and self.warm[band] >= config.settle()
            event = self.step(phase, band, ready, plateau, reversal)
            if event:
                detected.append(band)

            # Band 0 runs before band 1, so a CENELEC-B event acts on
            # CENELEC-A from the next frame on
            if band == 0 and self.state[phase][0] == SEARCH:
                self.held[phase] = False
            if band == 1 and event:
                self.held[phase] = True

        self.delay[phase][self.write_pointer] = tuple(current)
        if phase == PHASES - 1:
            self.write_pointer = (self.write_pointer + 1) % DELAY_WORDS
            self.warm = [min(value + 1, WARM_LIMIT) for value in self.warm]
        for band in detected:
            self.detect_flags |= 1 << phase
        return detected

    def step(self, phase, band, ready, plateau, reversal):
        config = self.bands[band]
        state = self.state[phase][band]
        count = self.count[phase][band]
        event = False
        if not ready:
            state = SEARCH
            count = 0
        elif state == SEARCH:
            if plateau:
                count += 1
                if count >= config.qualify:
                    state = QUALIFIED
                    count = 0
            else:
                count = 0
        elif state == QUALIFIED:
            if reversal:
                event = True
                state = SEARCH
            elif not plateau:
                state = WAIT
            count = 0
        else:
            if reversal:
                event = True
                state = SEARCH
                count = 0
            elif plateau:
                state = QUALIFIED
                count = 0
            else:
                count += 1
                if count >= config.lag:
                    state = SEARCH
                    count = 0
        self.state[phase][band] = state
        self.count[phase][band] = min(count, 255)
        return event
