"""Bit-exact reference model of Lamoille-BC."""

import numpy as np

SLOTS = 16
BINS = 64
LANES = 4
APERTURES = 4
FIXED_COUNT = 10

OFFSET_MAX = 4095 * 8 + 7
GUARD_BITS = 8
ACCUMULATOR_MAX = OFFSET_MAX << GUARD_BITS
BIN_MAX = (1 << 20) - 1
TEMPLATE_BIN_MAX = (1 << 22) - 1

# register addresses
ID = 0x00
MODE = 0x04
FOLD = 0x08
CORR = 0x0C
GAIN = 0x10
LOOP = 0x14
TRACK = 0x18
STATUS = 0x1C
OFFSET = 0x20
LAG = 0x30
SEARCH = 0x40
PEAK = 0x50
ID_VALUE = 0x4C420200

# Cases that the release-1.0 testbench reads as well keep its identifier.
RELEASE_1_0_ID = 0x4C420100

# Tracker timing in clk_core cycles, with word w in the output register in cycle w. The design decides the fold
# phase, end and copy of word w in cycle w - 5, so a copy is refused for every word whose decision falls in a search.
OFFSET_TO_WORD = 10

# earliest pass start after the last word of a copied integration, 8 for the template and the rest for the sequencer
PASS_START = 13

# fine pass, from its start (template window of pass cycle 0)
FINE_OFFSET_REGISTER = 71
FINE_FIRST_NEW_WORD = FINE_OFFSET_REGISTER + OFFSET_TO_WORD
FINE_COPY_AGAIN = 74

# coarse search, from the start of its first pass: the last result comes LANES + 4 cycles after the last
# accumulate, then one cycle to count it, one to apply and two to the offset register
COARSE_OFFSET_REGISTER = 1037
COARSE_RESTART = 1040

# The template takes the reference aperture's word from the combiner's input register and the combined word from the
# output register, so at its input mux the reference stream leads by two words. The tracker changes the source in
# the first cycle of ACQUIRE_RESTART or TRACK_RESTART, five cycles before the first word whose end the restart can
# discard, and so a switch skips or repeats the lead's words at the template.
TEMPLATE_LEAD = 2
SWITCH_TO_WORD = 5

# TRACK cleared during a fine pass lets the tracker go idle in the cycle after the discriminators arrive. An ACQUIRE
# written during a fine pass waits for it and starts the acquisition a cycle later, which clears the integrators in
# the cycle in which they would take the pass's update, so only its proportional part reaches the offsets.
STOP_AFTER_PASS = FINE_OFFSET_REGISTER - 2
ACQUIRE_AFTER_PASS = FINE_OFFSET_REGISTER - 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return int(min(max(value, -high - 1), high))


def rshift(value, shift):
    if shift == 0:
        return int(value)
    return (int(value) + (1 << (shift - 1))) >> shift


def offset_code(slots):
    """12.3 offset code from a value in slots (a multiple of 1/8)."""
    code = round(slots * 8)
    assert code == slots * 8 and 0 <= code <= OFFSET_MAX
    return code


def signed_lag(lag):
    return lag - BINS if lag >= BINS // 2 else lag


def symbol_words(period_code):
    return 4 << period_code


def fine_start_phase(period_code):
    words = symbol_words(period_code)
    return (words - 82) % words


class Settings:
    """Register file as software sees it, decoded into the fields that the datapath uses."""

    def __init__(self):
        self.registers = {MODE: 0, FOLD: 0, CORR: 0, GAIN: 0x10101010,
                          LOOP: (12 << 8) | 8, TRACK: 0}
        self.offsets = [0] * APERTURES

    def write(self, address, data):
        """Apply a write and return what it asks the tracker to do."""
        data &= 0xFFFFFFFF
        masks = {MODE: 0x1, FOLD: 0xFFFF, CORR: 0x1F0F, GAIN: 0xFFFFFFFF,
                 LOOP: 0x30F0F, TRACK: 0x2}
        if address in masks:
            self.registers[address] = data & masks[address]
        elif OFFSET <= address < OFFSET + 4 * APERTURES and address % 4 == 0:
            self.offsets[(address - OFFSET) // 4] = data & 0x7FFF
        action = {}
        if address == TRACK:
            action = {"acquire": bool(data & 1), "clear": bool(data & 0x100)}
        return action

    @property
    def period_code(self):
        return min(self.registers[FOLD] & 7, 6)

    @property
    def integration_code(self):
        return (self.registers[FOLD] >> 4) & 15

    @property
    def hist_shift(self):
        return (self.registers[FOLD] >> 8) & 15

    @property
    def template_shift(self):
        return (self.registers[FOLD] >> 12) & 15

    @property
    def corr_shift(self):
        return self.registers[CORR] & 15

    @property
    def disc_shift(self):
        return (self.registers[CORR] >> 8) & 31

    @property
    def gains(self):
        return [(self.registers[GAIN] >> (8 * n)) & 0xFF for n in range(APERTURES)]

    @property
    def kp_shift(self):
        return self.registers[LOOP] & 15

    @property
    def ki_shift(self):
        return (self.registers[LOOP] >> 8) & 15

    @property
    def reference(self):
        return (self.registers[LOOP] >> 16) & 3

    @property
    def track(self):
        return bool(self.registers[TRACK] & 2)


class Stream:
    """Input words of the four apertures, one per stream line."""

    def __init__(self, lines):
        self.lines = lines
        self.counts = np.zeros((APERTURES, lines, SLOTS), dtype=np.int64)
        self.valid = np.zeros((APERTURES, lines), dtype=bool)
        self.user = np.zeros((APERTURES, lines), dtype=bool)

    def words(self, aperture, index):
        """Counts of input words by index; invalid words and words outside the stream are zero."""
        index = np.asarray(index)
        inside = (index >= 0) & (index < self.lines)
        safe = np.where(inside, index, 0)
        keep = inside & self.valid[aperture, safe]
        return self.counts[aperture, safe] * keep[..., None]

    def flags(self, aperture, index):
        """TVALID and TUSER of input words by index; TUSER counts only with TVALID, as AXI4-Stream has it."""
        index = np.asarray(index)
        inside = (index >= 0) & (index < self.lines)
        safe = np.where(inside, index, 0)
        valid = self.valid[aperture, safe] & inside
        return valid, self.user[aperture, safe] & valid


def interpolate(newer, older, fraction, gain):
    weighted = (8 - fraction) * newer + fraction * older
    return np.minimum((gain * weighted) >> 4, 255)


def channel_output(stream, aperture, offsets, gain, first=0, last=None):
    """Soft words first..last-1 of one channel; offsets[i] is the 12.3 code that word i is read with."""
    offsets = np.asarray(offsets, dtype=np.int64)
    if last is None:
        last = len(offsets)
    index = np.arange(first, last)
    code = offsets[first:last]
    before = offsets[max(first - 1, 0):last - 1]
    if first == 0:
        before = np.concatenate((code[:1], before))
    word_offset = code >> 7
    slot_offset = (code >> 3) & 15
    fraction = code & 7
    word_offset_before = before >> 7

    current = stream.words(aperture, index - word_offset)
    previous = stream.words(aperture, index - 1 - word_offset_before)
    previous[word_offset != word_offset_before] = 0

    # slot 16 of the window is slot 0 of the word read
    window = np.concatenate((previous, current), axis=1)
    rows = np.arange(len(index))[:, None]
    column = 16 + np.arange(SLOTS)[None, :] - slot_offset[:, None]
    newer = window[rows, column]
    older = window[rows, column - 1]
    soft = interpolate(newer, older, fraction[:, None], gain)

    tvalid, tuser = stream.flags(aperture, index - word_offset)
    return soft, tvalid, tuser


def combine(channels, reference):
    data = sum(channel[0] for channel in channels)
    tvalid = np.logical_or.reduce([channel[1] for channel in channels])
    tuser = channels[reference][2]
    return data, tvalid, tuser


def static_output(stream, settings, extra=0):
    """Output words of a run whose offsets stay as set before the stream."""
    words = stream.lines + extra
    channels = []
    for n in range(APERTURES):
        offsets = np.full(words, settings.offsets[n], dtype=np.int64)
        channels.append(channel_output(stream, n, offsets, settings.gains[n]))
    return combine(channels, settings.reference)


def fold(words, phases, period_code):
    """Sum of soft words into 64 bins by fold phase, without saturation."""
    bins = (16 * np.asarray(phases)[:, None] + np.arange(SLOTS)[None, :]) >> period_code
    total = np.zeros(BINS, dtype=np.int64)
    np.add.at(total, bins.ravel(), np.asarray(words, dtype=np.int64).ravel())
    return total


def channel_bins(total):
    return np.minimum(total, BIN_MAX)


def correlation_bank(bins, hist_shift):
    return np.minimum(channel_bins(bins) >> hist_shift, 0xFFFF)


def template_bank(bins, template_shift):
    bins = np.minimum(bins, TEMPLATE_BIN_MAX)
    mean = int(bins.sum()) >> 6
    return np.clip((bins - mean) >> template_shift, -32768, 32767)


def correlate(bank, template):
    """C(l) for l = 0..63, sum of c(i) t((i + l) mod 64)."""
    bank = np.asarray(bank, dtype=np.int64)
    return np.array([int(np.dot(bank, np.roll(template, -lag))) for lag in range(BINS)], dtype=np.int64)


def coarse_results(correlation, corr_shift):
    return [saturate(int(value) >> corr_shift, 32) for value in correlation]


def coarse_peak(results):
    """Largest result and its lag; results come in lag order 0..63, and a tie keeps the first."""
    best = 0
    for lag in range(1, BINS):
        if results[lag] > results[best]:
            best = lag
    return best


def running_peaks(results):
    """(lag, result) each time the top loads its peak during a search: the first result and every larger one."""
    loads = [(0, results[0])]
    for lag in range(1, BINS):
        if results[lag] > loads[-1][1]:
            loads.append((lag, results[lag]))
    return loads


def discriminator(correlation, disc_shift):
    return saturate((int(correlation[1]) - int(correlation[BINS - 1])) >> disc_shift, 16)


class LoopFilter:
    def __init__(self):
        self.integrator = 0
        self.accumulator = 0

    def load(self, code):
        self.accumulator = code << GUARD_BITS

    @property
    def offset(self):
        return (self.accumulator + 128) >> GUARD_BITS

    def add(self, step):
        """Add to the accumulator with the clamp; returns True when it clamps."""
        total = self.accumulator + step
        self.accumulator = min(max(total, 0), ACCUMULATOR_MAX)
        return total != self.accumulator

    def update(self, error, kp_shift, ki_shift, cleared=False):
        self.integrator = 0 if cleared else saturate(self.integrator + rshift(error, ki_shift), 24)
        return self.add(rshift(error, kp_shift) + self.integrator)


class Top:
    """Fold phase, integrations and tracker, run word by word over a stream.

    Word i is the word on the output ports 10 cycles after stream line i was on the
    input ports, and offsets[n][i] is the offset that word was read with. setup is a
    list of (address, data) written before the stream, events a list of (stream line,
    address, data). A write takes effect write_delay words after its line.
    """

    def __init__(self, stream, setup, events=(), wait=0, write_delay=12, tail=0):
        self.stream = stream
        self.settings = Settings()
        for address, data in setup:
            self.settings.write(address, data)
        self.events = sorted(events, key=lambda event: event[0])
        self.write_delay = write_delay
        self.words = stream.lines + wait + tail + 1
        self.offsets = np.array([np.full(self.words, code, dtype=np.int64)
                                 for code in self.settings.offsets])
        self.filters = [LoopFilter() for _ in range(APERTURES)]
        for n in range(APERTURES):
            self.filters[n].load(self.settings.offsets[n])

        self.lags = [0] * APERTURES
        self.peak_values = [0] * APERTURES
        self.sticky = 0
        self.updates = 0
        self.search = 0
        self.state = "idle"
        self.acquiring = False
        self.template_source = "reference"
        self.scheduled = []
        self.busy_until = -1
        self.history = []
        self.copies = []
        self.peaks = []
        self.discs = []
        self.passes = []
        self.stopping = False
        self.fine_updates = []
        self.ends = {}
        self.switches = []

    def set_offset(self, aperture, code, word):
        self.offsets[aperture, word:] = code

    def apply_filters(self, word, clamped):
        for n in range(APERTURES):
            self.set_offset(n, self.filters[n].offset, word)
            if clamped[n]:
                self.sticky |= 1 << n

    def read(self, address):
        if address == STATUS:
            return (int(self.acquiring) | (int(self.state == "tracking") << 1)
                    | (self.sticky << 4) | ((self.updates & 0xFFFF) << 16))
        if OFFSET <= address < OFFSET + 4 * APERTURES:
            return self.filters[(address - OFFSET) // 4].offset
        if LAG <= address < LAG + 4 * APERTURES:
            return self.lags[(address - LAG) // 4] & 63
        if PEAK <= address < PEAK + 4 * APERTURES:
            return self.peak_values[(address - PEAK) // 4] & 0xFFFFFFFF
        if address == SEARCH:
            return self.search
        if address == ID:
            return ID_VALUE
        if address in self.settings.registers:
            value = self.settings.registers[address]
            if address == TRACK:
                value &= 2
            if address == MODE:
                value |= 0x100 << value
            return value
        return 0

    def banks(self, first, last):
        settings = self.settings
        channels = [channel_output(self.stream, n, self.offsets[n], settings.gains[n], first, last)
                    for n in range(APERTURES)]
        phases = self.phases[first:last]
        k = settings.period_code
        banks = [correlation_bank(fold(channel[0], phases, k), settings.hist_shift)
                 for channel in channels]
        if self.template_source == "reference":
            source = channels[settings.reference][0]
        else:
            source = combine(channels, settings.reference)[0]
        template = template_bank(fold(source, phases, k), settings.template_shift)
        return banks, template

    def coarse(self, word, banks, template):
        settings = self.settings
        steps = []
        for n in range(APERTURES):
            results = coarse_results(correlate(banks[n], template), settings.corr_shift)
            self.pending_lags[n] = signed_lag(coarse_peak(results))
            self.pending_peaks[n] = results[coarse_peak(results)]
            self.peaks.append(results)
            step = self.pending_lags[n] << (settings.period_code + 11)
            steps.append(0 if n == settings.reference else step)
        start = word + PASS_START
        search = (BINS // LANES) * BINS
        self.scheduled.append((start + COARSE_OFFSET_REGISTER, "correct", steps, search))
        self.scheduled.append((start + COARSE_RESTART, "restart", None, None))
        self.busy_until = start + COARSE_RESTART - 1
        self.passes.append(("coarse", start))

    def fine(self, word, banks, template):
        settings = self.settings
        words = symbol_words(settings.period_code)
        start = word + PASS_START
        start += (fine_start_phase(settings.period_code) - self.phases[word] - PASS_START) % words
        discs = [discriminator(correlate(banks[n], template), settings.disc_shift)
                 for n in range(APERTURES)]
        errors = [disc - discs[settings.reference] for disc in discs]
        self.discs.append(discs)
        register = start + FINE_OFFSET_REGISTER
        self.scheduled.append((register, "update", errors, start + FINE_FIRST_NEW_WORD))
        self.busy_until = start + FINE_COPY_AGAIN - 1
        self.passes.append(("fine", start))

    def run_scheduled(self, word):
        settings = self.settings
        for item in [item for item in self.scheduled if item[0] == word]:
            self.scheduled.remove(item)
            if item[1] == "restart":
                self.restart = True
                if self.state == "tracking":
                    self.switch_source("combined", word - SWITCH_TO_WORD)
            elif item[1] == "correct":
                clamped = [self.filters[n].add(item[2][n]) for n in range(APERTURES)]
                self.apply_filters(word + OFFSET_TO_WORD, clamped)
                self.lags = list(self.pending_lags)
                self.peak_values = list(self.pending_peaks)
                self.search = item[3]
                self.acquiring = False
                if settings.track:
                    self.state = "tracking"
                else:
                    self.state = "idle"
            elif item[1] == "update" and self.state == "tracking":
                waited = any(address == TRACK and data & 1 and self.waits_for_pass(line + self.write_delay)
                             for line, address, data in self.events)
                clamped = []
                for n in range(APERTURES):
                    if n == settings.reference:
                        clamped.append(False)
                        continue
                    clamped.append(self.filters[n].update(item[2][n], settings.kp_shift, settings.ki_shift, waited))
                self.apply_filters(item[3], clamped)
                self.updates += 1
                self.fine_updates.append((item[3], [loop.offset for loop in self.filters]))
                if waited:
                    start = word - FINE_OFFSET_REGISTER + ACQUIRE_AFTER_PASS + SWITCH_TO_WORD
                    self.scheduled.append((start, "acquire", None, None))
                elif self.stopping:
                    self.stop_tracking(word - FINE_OFFSET_REGISTER + STOP_AFTER_PASS)
            elif item[1] == "acquire":
                self.start_acquisition(word)

    def switch_source(self, source, cycle):
        if source != self.template_source:
            self.switches.append((cycle, source))
        self.template_source = source

    def stop_tracking(self, cycle):
        self.state = "idle"
        self.switch_source("reference", cycle)
        self.stopping = False

    def waits_for_pass(self, word):
        """Whether an ACQUIRE that takes effect at word waits for the fine pass in progress."""
        if self.state != "tracking" or not self.passes or self.passes[-1][0] != "fine":
            return False
        start = self.passes[-1][1]
        return start + SWITCH_TO_WORD < word <= start + ACQUIRE_AFTER_PASS + SWITCH_TO_WORD

    def start_acquisition(self, word):
        self.state = "acquire"
        self.acquiring = True
        self.switch_source("reference", word - SWITCH_TO_WORD)
        for loop in self.filters:
            loop.integrator = 0
        self.restart = True

    def run_events(self, word):
        for line, address, data in self.events:
            if line + self.write_delay != word:
                continue
            action = self.settings.write(address, data)
            if OFFSET <= address < OFFSET + 4 * APERTURES:
                n = (address - OFFSET) // 4
                self.filters[n].load(data & 0x7FFF)
                self.set_offset(n, self.filters[n].offset, word)
            if action.get("clear"):
                self.sticky = 0
            if action.get("acquire"):
                # ignored during an acquisition
                if not self.acquiring and not self.waits_for_pass(word):
                    self.start_acquisition(word)
            elif address == TRACK and not data & 2 and self.state == "tracking":
                # a pass that has started completes and applies its update, one still waiting is dropped
                waiting = [item for item in self.scheduled if item[1] == "update"]
                if waiting and self.passes[-1][1] <= word:
                    self.stopping = True
                else:
                    for item in waiting:
                        self.scheduled.remove(item)
                    self.stop_tracking(word - SWITCH_TO_WORD)

    def run(self):
        settings = self.settings
        words = symbol_words(settings.period_code)
        symbols = 1 << settings.integration_code
        self.phases = np.zeros(self.words, dtype=np.int64)
        self.pending_lags = [0] * APERTURES
        self.pending_peaks = [0] * APERTURES
        self.restart = False
        phase = words - 1
        count = 0
        start = 0

        for word in range(self.words):
            self.run_scheduled(word)
            self.run_events(word)

            # fold phase from the reference marker
            reference = settings.reference
            code = self.offsets[reference, word]
            _, marker = self.stream.flags(reference, word - (code >> 7))
            phase = 0 if marker else (phase + 1) % words
            self.phases[word] = phase

            # integrations
            if phase == words - 1:
                if self.restart:
                    self.restart = False
                    count = 0
                    start = word + 1
                    self.ends[word] = False
                else:
                    count += 1
                    if count == symbols:
                        count = 0
                        self.ends[word] = word > self.busy_until
                        if word > self.busy_until:
                            self.copy(start, word)
                        start = word + 1

            self.history.append((word, [self.filters[n].offset for n in range(APERTURES)], self.read(STATUS)))
        return self

    def copy(self, first, last):
        if self.state not in ("acquire", "tracking"):
            return
        self.copies.append((first, last, self.state))
        banks, template = self.banks(first, last + 1)
        if self.state == "acquire":
            self.state = "coarse"
            self.coarse(last, banks, template)
        else:
            self.fine(last, banks, template)

    def template_trace(self, lead=TEMPLATE_LEAD):
        """Copied integrations as the template histogram folds them.

        In cycle c the template takes the combined word c, or the reference aperture's word c + lead, with that
        word's end and copy. Returns (cycle, end word, [(word, source), ...]) for every copied end it sees.
        """
        switches = sorted(self.switches)
        source = "reference"
        folded = []
        conversions = []
        for cycle in range(self.words):
            while switches and switches[0][0] <= cycle:
                source = switches.pop(0)[1]
            word = cycle + lead if source == "reference" else cycle
            if word >= self.words:
                break
            folded.append((word, source))
            if word in self.ends:
                if self.ends[word]:
                    conversions.append((cycle, word, folded))
                folded = []
        return conversions

    def switch_words(self, lead=TEMPLATE_LEAD):
        """Every source switch as (cycle, new source, words skipped or repeated, end of the integration of each)."""
        ends = sorted(self.ends)
        found = []
        for cycle, source in sorted(self.switches):
            words = list(range(cycle, cycle + lead))
            closing = [next((end for end in ends if end >= word), None) for word in words]
            found.append((cycle, source, words, closing))
        return found

    def template_faults(self, lead=TEMPLATE_LEAD):
        """Searches whose template is not the words of their copied integration, each once, from their source.

        A switch to the reference skips the words of the lead, so this also finds a skipped end, after which the
        copied integration holds the words before it. Returns (pass kind, start, first word, last word).
        """
        conversions = self.template_trace(lead)
        faults = []
        for (first, last, _), (kind, start) in zip(self.copies, self.passes):
            source = "reference" if kind == "coarse" else "combined"
            made = [conversion for conversion in conversions if conversion[0] < start]
            wanted = [(word, source) for word in range(first, last + 1)]
            if not made or made[-1][1] != last or made[-1][2] != wanted:
                faults.append((kind, start, first, last))
        return faults


def periodic_stream(lines, patterns, period_code):
    """Every aperture repeats its own one-symbol slot pattern from line 0, all words valid.

    TUSER marks every symbol's first word, on the framing of line 0.
    """
    stream = Stream(lines)
    period = BINS << period_code
    slot = 16 * np.arange(lines)[:, None] + np.arange(SLOTS)[None, :]
    for n in range(APERTURES):
        stream.counts[n] = np.asarray(patterns[n])[slot % period]
        stream.valid[n] = True
        stream.user[n] = np.arange(lines) % symbol_words(period_code) == 0
    return stream
