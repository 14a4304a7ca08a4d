"""Bit-accurate reference model of the Ouray-MER analyzer."""

import math

FFT_SIZE = 512
STAGES = 9
BUTTERFLIES = 256
REPORT_WORDS = 1541
REPORT_MAGIC = 0x4D45
COUNTER_MAX = 0xFFFF
SPECTRUM_MAX = (1 << 32) - 1
SYMBOL_NUMBERS = 16

EXCLUDED = 0
DATA = 1
PILOT = 2
RESERVED = 3

TWIDDLE_PACKET = 0x01
CLASS_PACKET = 0x02
REGISTER_PACKET = 0x03

SCHED_FWD1 = 0x00
SCHED_INV = 0x01
SCHED_FWD2 = 0x02
SCHED_FWD3 = 0x03
ACC_SHIFT = 0x04
SYMBOLS_PER_REPORT = 0x05
SMOOTH_SHIFT = 0x06
PILOT_LEVEL = 0x07

# address: (bits, reset value)
REGISTERS = {
    SCHED_FWD1: (9, 0x155),
    SCHED_INV: (9, 0x055),
    SCHED_FWD2: (9, 0x111),
    SCHED_FWD3: (9, 0x111),
    ACC_SHIFT: (5, 0),
    SYMBOLS_PER_REPORT: (8, 4),
    SMOOTH_SHIFT: (4, 4),
    PILOT_LEVEL: (7, 104),
}


def bitrev(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = [bitrev(n) for n in range(FFT_SIZE)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def twiddle_words(scale=32767):
    """The twiddle packet's 256 words. A scale of 32768 gives w(128) = (0, -32768), the only -1.0."""
    words = []
    for k in range(FFT_SIZE // 2):
        angle = 2 * math.pi * k / FFT_SIZE
        real = min(round(scale * math.cos(angle)), 32767)
        imag = min(round(-scale * math.sin(angle)), 32767)
        words.append(pack_complex(real, imag))
    return words


def schedule_halvings(schedule):
    return bin(schedule & 0x1FF).count("1")


def round_shift(value, shift, half_even):
    """value / 2^shift rounded to nearest, a tie up or, with half_even, to the even neighbour."""
    rounded = (value + (1 << (shift - 1))) >> shift
    if half_even and value & ((1 << shift) - 1) == 1 << (shift - 1):
        rounded &= ~1
    return rounded


def reduce_sample(value, width):
    """A 16-bit sample part kept to width bits, rounded half to even and held below the top."""
    if width == 16:
        return value
    return min(round_shift(value, 16 - width, True), (1 << (width - 1)) - 1)


def reduce_beats(beats, width):
    return [(reduce_sample(real, width), reduce_sample(imag, width)) for real, imag in map(unpack_complex, beats)]


class Datapath:
    """Butterfly, equalizer and separator arithmetic at one DATA_WIDTH.

    Every pass works in place on a list of (real, imag) integer pairs, the
    512-word working store, and returns the number of saturation events it
    adds to its counter. The peak magnitude of every value before its clip is
    kept per pass in peaks, in W-bit units. With round_half_even the butterfly
    rounds as the respin does. Each EQS pass leaves in overloads the number of
    data subcarriers whose Z lies more than 65 d from zero in either part.
    """

    def __init__(self, width, twiddles, round_half_even=False):
        if not 14 <= width <= 16:
            raise ValueError("DATA_WIDTH must be 14 to 16")
        self.width = width
        self.top = (1 << (width - 1)) - 1
        self.bottom = -(1 << (width - 1))
        self.twiddles = twiddles
        self.round_half_even = round_half_even
        self.peaks = {}
        self.overloads = 0

    def _note_peak(self, name, value):
        if value > self.peaks.get(name, 0):
            self.peaks[name] = value

    def forward(self, name, store, schedule, source=None):
        top = self.top
        bottom = self.bottom
        twiddles = self.twiddles
        saturations = 0
        peak = 0
        half_even = self.round_half_even
        for stage in range(1, STAGES + 1):
            half = 1 << (stage - 1)
            shift = 15 + ((schedule >> (stage - 1)) & 1)
            for butterfly in range(BUTTERFLIES):
                offset = butterfly % half
                i0 = (butterfly >> (stage - 1)) * 2 * half + offset
                i1 = i0 + half
                w_re, w_im = twiddles[offset << (STAGES - stage)]

                # stage 1 of FWD1 and FWD3 takes r in bit-reversed order
                if stage == 1 and source is not None:
                    a_re, a_im = source[BITREV[i0]]
                    b_re, b_im = source[BITREV[i1]]
                else:
                    a_re, a_im = store[i0]
                    b_re, b_im = store[i1]

                t_re = b_re * w_re - b_im * w_im
                t_im = b_re * w_im + b_im * w_re
                a_re <<= 15
                a_im <<= 15
                raw = (
                    round_shift(a_re + t_re, shift, half_even),
                    round_shift(a_im + t_im, shift, half_even),
                    round_shift(a_re - t_re, shift, half_even),
                    round_shift(a_im - t_im, shift, half_even),
                )

                out = [min(max(part, bottom), top) for part in raw]
                peak = max(peak, max(abs(part) for part in raw))
                if out != list(raw):
                    saturations += 1
                store[i0] = (out[0], out[1])
                store[i1] = (out[2], out[3])
        self._note_peak(name, peak)
        return saturations

    def inverse(self, name, store, schedule):
        top = self.top
        bottom = self.bottom
        twiddles = self.twiddles
        saturations = 0
        peak = 0
        half_even = self.round_half_even
        for stage in range(1, STAGES + 1):
            half = 1 << (STAGES - stage)
            shift = 15 + ((schedule >> (stage - 1)) & 1)
            for butterfly in range(BUTTERFLIES):
                offset = butterfly % half
                i0 = (butterfly >> (STAGES - stage)) * 2 * half + offset
                i1 = i0 + half
                w_re, w_im = twiddles[offset << (stage - 1)]
                a_re, a_im = store[i0]
                b_re, b_im = store[i1]

                # difference clipped ahead of the multiply
                diff_raw = (a_re - b_re, a_im - b_im)
                d_re = min(max(diff_raw[0], bottom), top)
                d_im = min(max(diff_raw[1], bottom), top)
                clipped = d_re != diff_raw[0] or d_im != diff_raw[1]

                t_re = d_re * w_re + d_im * w_im
                t_im = d_im * w_re - d_re * w_im
                raw = (
                    round_shift((a_re + b_re) << 15, shift, half_even),
                    round_shift((a_im + b_im) << 15, shift, half_even),
                    round_shift(t_re, shift, half_even),
                    round_shift(t_im, shift, half_even),
                )

                out = [min(max(part, bottom), top) for part in raw]
                peak = max(peak, max(abs(part) for part in raw + diff_raw))
                if clipped or out != list(raw):
                    saturations += 1
                store[i0] = (out[0], out[1])
                store[i1] = (out[2], out[3])
        self._note_peak(name, peak)
        return saturations

    def equalize(self, store, estimate, classes, pilot_level):
        """Slices every subcarrier, rebuilds D d H in place and returns the decision words."""
        width = self.width
        top = self.top
        bottom = self.bottom
        slice_shift = width - 8
        rebuild_shift = 23 - width
        rebuild_rounding = 1 << (22 - width)
        overload_limit = 65 << (width - 9)
        decisions = []
        overloads = 0
        peak = 0
        for k in range(FFT_SIZE):
            y_re, y_im = store[k]
            (h_re, h_im), (r_re, r_im) = estimate[k]
            z_re = (y_re * r_re - y_im * r_im + 2048) >> 12
            z_im = (y_re * r_im + y_im * r_re + 2048) >> 12
            peak = max(peak, abs(z_re), abs(z_im))

            kind = classes[k]
            if kind == DATA:
                d_re = 2 * min(max(z_re >> slice_shift, -32), 31) + 1
                d_im = 2 * min(max(z_im >> slice_shift, -32), 31) + 1
                if abs(z_re) > overload_limit or abs(z_im) > overload_limit:
                    overloads += 1
            elif kind == PILOT:
                d_re = pilot_level if z_re >= 0 else -pilot_level
                d_im = 0
            else:
                d_re = 0
                d_im = 0

            yi_re = (d_re * h_re - d_im * h_im + rebuild_rounding) >> rebuild_shift
            yi_im = (d_re * h_im + d_im * h_re + rebuild_rounding) >> rebuild_shift
            store[k] = (min(max(yi_re, bottom), top), min(max(yi_im, bottom), top))
            decisions.append((kind << 24) | ((d_im & 0xFF) << 8) | (d_re & 0xFF))
        self._note_peak("EQS", peak)
        self.overloads = overloads
        return decisions

    def separate(self, rx, store, smooth_shift):
        """Splits r - s into e_add (to rx) and e_pn (to the store), returns saturations and theta per sample."""
        top = self.top
        bottom = self.bottom
        smooth_p = 0
        smooth_q = 0
        saturations = 0
        thetas = []
        peak = 0

        # warm-up over the circular tail, nothing written or counted
        walk = [(n, False) for n in range(FFT_SIZE - 64, FFT_SIZE)]
        walk += [(n, True) for n in range(FFT_SIZE)]

        for n, active in walk:
            r_re, r_im = rx[n]
            s_re, s_im = store[BITREV[n]]
            raw_e = (r_re - s_re, r_im - s_im)
            e_re = min(max(raw_e[0], bottom), top)
            e_im = min(max(raw_e[1], bottom), top)

            p = e_im * s_re - e_re * s_im
            q = s_re * s_re + s_im * s_im
            smooth_p += (p - smooth_p) >> smooth_shift
            smooth_q += (q - smooth_q) >> smooth_shift
            if smooth_q == 0:
                theta = 0
            else:
                theta = min((abs(smooth_p) << 15) // smooth_q, 32767)
                if smooth_p < 0:
                    theta = -theta

            raw_pn = ((-theta * s_im + 16384) >> 15, (theta * s_re + 16384) >> 15)
            pn_re = min(max(raw_pn[0], bottom), top)
            pn_im = min(max(raw_pn[1], bottom), top)
            raw_add = (e_re - pn_re, e_im - pn_im)
            add_re = min(max(raw_add[0], bottom), top)
            add_im = min(max(raw_add[1], bottom), top)

            if not active:
                continue
            clipped = raw_e != (e_re, e_im) or raw_pn != (pn_re, pn_im) or raw_add != (add_re, add_im)
            if clipped:
                saturations += 1
            peak = max(peak, max(abs(part) for part in raw_e + raw_pn + raw_add))
            rx[n] = (add_re, add_im)
            store[BITREV[n]] = (pn_re, pn_im)
            thetas.append(theta)
        self._note_peak("SEP", peak)
        return saturations, thetas


class OurayMer:
    """The block as seen at its ports, fed one packet at a time in stream order.

    Packets that the block would drop for their own content raise ValueError,
    because the test cases hold well-formed packets only. A symbol and an
    estimate whose numbers do not match are handled as the block does. The two
    respin changes are options: round_half_even in the butterfly, and
    overload_flag for the sticky slicer overload in trailer word 2.
    """

    def __init__(self, width=16, round_half_even=False, overload_flag=False):
        self.width = width
        self.round_half_even = round_half_even
        self.overload_flag = overload_flag
        self.registers = {address: reset for address, (_, reset) in REGISTERS.items()}
        self.twiddles = None
        self.classes = None
        self.datapath = None
        self.estimates = []
        self.rx = [(0, 0)] * FFT_SIZE
        self.store = [(0, 0)] * FFT_SIZE
        self.spectra = [[0] * FFT_SIZE, [0] * FFT_SIZE]
        self.decisions = [0] * FFT_SIZE

        # trailer counters
        self.fft_saturations = 0
        self.separator_saturations = 0
        self.accumulator_saturations = 0
        self.dropped_packets = 0
        self.slicer_overload = False

        # interval state
        self.interval_symbols = 0
        self.interval_length = 1
        self.interval_shift = 0
        self.sequence = 0

        self.reports = []
        self.symbol_log = []

    # configuration

    def configure(self, beats):
        kind = beats[0] >> 24
        body = beats[1:]
        if kind == TWIDDLE_PACKET and len(body) == FFT_SIZE // 2:
            self.twiddles = [unpack_complex(word) for word in body]
            self.datapath = Datapath(self.width, self.twiddles, self.round_half_even)
        elif kind == CLASS_PACKET and len(body) == FFT_SIZE:
            self.classes = [word & 3 for word in body]
        elif kind == REGISTER_PACKET and 1 <= len(body) <= 16:
            for word in body:
                address = word >> 24
                if address in REGISTERS:
                    bits = REGISTERS[address][0]
                    self.registers[address] = word & ((1 << bits) - 1)
        else:
            raise ValueError("configuration packet type %#x with %d beats would be dropped" % (kind, len(beats)))

    def add_estimate(self, beats, number=0):
        if len(beats) != FFT_SIZE:
            raise ValueError("estimate of %d beats would be dropped" % len(beats))
        values = [(unpack_complex(word), unpack_complex(word >> 32)) for word in beats]
        self.estimates.append((number % SYMBOL_NUMBERS, values))

    def _count_drop(self):
        self.dropped_packets = min(self.dropped_packets + 1, COUNTER_MAX)

    # one symbol, six passes

    def measure(self, beats, number=0):
        if len(beats) != FFT_SIZE:
            raise ValueError("sample packet of %d beats would be dropped" % len(beats))
        if self.twiddles is None or self.classes is None:
            raise ValueError("sample packet ahead of the tables would be dropped")

        registers = self.registers
        datapath = self.datapath
        self.rx = reduce_beats(beats, self.width)
        fwd1 = datapath.forward("FWD1", self.store, registers[SCHED_FWD1], source=self.rx)
        self.fft_saturations = min(self.fft_saturations + fwd1, COUNTER_MAX)

        # pairing by symbol number once FWD1 has ended: an older estimate is
        # discarded, an estimate 8 to 15 ahead discards the symbol
        while True:
            if not self.estimates:
                raise ValueError("symbol %d without a channel estimate" % number)
            gap = (number - self.estimates[0][0]) % SYMBOL_NUMBERS
            if gap == 0:
                break
            self._count_drop()
            if gap >= SYMBOL_NUMBERS // 2:
                return
            self.estimates.pop(0)
        estimate = self.estimates.pop(0)[1]

        # interval settings are latched by its first symbol
        first = self.interval_symbols == 0
        if first:
            self.interval_length = registers[SYMBOLS_PER_REPORT] or 1
            self.interval_shift = registers[ACC_SHIFT]

        log = {"first": first, "FWD1": fwd1}
        store = self.store
        self.decisions = datapath.equalize(store, estimate, self.classes, registers[PILOT_LEVEL])
        log["overloads"] = datapath.overloads
        if self.overload_flag and datapath.overloads:
            self.slicer_overload = True
        log["INV"] = datapath.inverse("INV", store, registers[SCHED_INV])
        log["SEP"], log["theta"] = datapath.separate(self.rx, store, registers[SMOOTH_SHIFT])
        log["FWD2"] = datapath.forward("FWD2", store, registers[SCHED_FWD2])
        log["ACC"] = self.accumulate(self.spectra[0], store, first)
        log["FWD3"] = datapath.forward("FWD3", store, registers[SCHED_FWD3], source=self.rx)
        log["ACC"] += self.accumulate(self.spectra[1], store, first)
        self.symbol_log.append(log)

        fft_events = log["INV"] + log["FWD2"] + log["FWD3"]
        self.fft_saturations = min(self.fft_saturations + fft_events, COUNTER_MAX)
        self.separator_saturations = min(self.separator_saturations + log["SEP"], COUNTER_MAX)
        self.accumulator_saturations = min(self.accumulator_saturations + log["ACC"], COUNTER_MAX)

        self.interval_symbols += 1
        if self.interval_symbols == self.interval_length:
            self.reports.append(self._report())
            self.interval_symbols = 0

    def accumulate(self, spectrum, store, first):
        saturations = 0
        for k in range(FFT_SIZE):
            real, imag = store[k]
            power = (real * real + imag * imag) >> self.interval_shift
            if first:
                spectrum[k] = power
            elif spectrum[k] + power > SPECTRUM_MAX:
                spectrum[k] = SPECTRUM_MAX
                saturations += 1
            else:
                spectrum[k] += power
        return saturations

    def _report(self):
        words = [(REPORT_MAGIC << 16) | self.interval_length, self.sequence & 0xFFFFFFFF]
        words += self.spectra[0] + self.spectra[1] + self.decisions
        words.append((self.separator_saturations << 16) | self.fft_saturations)
        words.append((self.dropped_packets << 16) | self.accumulator_saturations)
        words.append(0b110 | int(self.slicer_overload))
        self.sequence += 1
        self.slicer_overload = False
        self.fft_saturations = 0
        self.separator_saturations = 0
        self.accumulator_saturations = 0
        self.dropped_packets = 0
        return [(word, int(index == REPORT_WORDS - 1)) for index, word in enumerate(words)]


def split_packets(beats):
    """Groups (tlast, word) beats into packets ending at tlast."""
    packets = []
    current = []
    for last, word in beats:
        current.append(word)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets


def run_streams(width, sample_beats, channel_beats, **options):
    """Plays both input streams in order and returns the model with its reports.

    sample_beats holds (tuser, tlast, tdata), where tuser bit 0 marks a
    configuration packet and bits 4 to 1 carry the symbol number. channel_beats
    holds (tuser, tlast, tdata) with the estimate's symbol number as tuser, or
    (tlast, tdata) for an estimate numbered 0.
    """
    block = OurayMer(width, **options)
    channel_beats = [beat if len(beat) == 3 else (0,) + tuple(beat) for beat in channel_beats]
    channel_numbers = [user for user, _, _ in channel_beats]
    position = 0
    for beats in split_packets([(last, word) for _, last, word in channel_beats]):
        block.add_estimate(beats, channel_numbers[position])
        position += len(beats)

    users = [user for user, _, _ in sample_beats]
    packets = split_packets([(last, word) for _, last, word in sample_beats])
    position = 0
    for beats in packets:
        user = users[position]
        if any(users[position + index] != user for index in range(len(beats))):
            raise ValueError("tuser changes inside a packet")
        position += len(beats)
        if user & 1:
            block.configure(beats)
        else:
            block.measure(beats, user >> 1)
    return block
