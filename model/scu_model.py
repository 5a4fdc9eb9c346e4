"""Bit-exact reference model of the spectrum summing and centroiding unit."""

from __future__ import annotations

import math
from dataclasses import dataclass, field, replace

BINS = 16384
SEGMENT_BINS = 128
SEGMENTS = 128
SWEEP_STEPS = 4096
WORD_MASK = 0xFFFFFFFF
OFFSET_SUM_MASK = (1 << 39) - 1

CONTROL = 0x000
STATUS = 0x004
RECORD_COUNT = 0x008
LENGTH = 0x00C
OFFSET = 0x010
RECORDS_SUMMED = 0x014
FRAMING_ERRORS = 0x018
IGNORED_RECORDS = 0x01C
TRUNCATED_RECORDS = 0x020
PEAKS_SENT = 0x024
SMOOTH_TAPS = 0x028
ADC_CLIPS = 0x02C
MAP_BASE = 0x800
MAP_END = MAP_BASE + 8 * SEGMENTS

CORE_REGISTERS = (STATUS, RECORDS_SUMMED, FRAMING_ERRORS, IGNORED_RECORDS,
                  TRUNCATED_RECORDS, PEAKS_SENT, ADC_CLIPS)

OKAY = 0
SLVERR = 2

# STATUS[2:0]
IDLE = 0
CLEARING = 1
SUMMING = 2
DRAINING = 3
READOUT = 4

# STATUS flags
SHORT = 1 << 3
DONE = 1 << 4
NO_PEAKS = 1 << 5
FRAMING = 1 << 6
STOPPED = 1 << 7
MAP_LOCKED = 1 << 8
CLIPPED = 1 << 9

# Top byte of a peak record: the run's SHORT, FRAMING, STOPPED and CLIPPED in bits 123:120, the format in 127:124
RECORD_FORMAT = 1
FLAG_SHIFT = 120

RESET_RECORD_COUNT = 1
RESET_LENGTH = 2048
RESET_OFFSET = 512
MAX_RECORD_COUNT = 1 << 29
MAX_LENGTH = 2048
CLIP_CODES = (0x000, 0x3FF)

# Conditions of an expected peak record
ALWAYS = 0
IF_OKAY = 1
IF_SLVERR = 2

INF = math.inf

# Latencies in clk cycles, from the RTL and the testbench. Model time t is the
# falling clk edge before rising edge t, so an op that starts at t meets edge t
# first, and a stage that starts at t is what a sample at edge t or later reads.
AXI_OP = (5, 8)             # up to 8 when a reset holds the access off
READ_SAMPLE = (0, 3)        # op start to the edge that raises arready
WRITE_HANDSHAKE = (2, 5)    # op start to the handshake, where map_lock is met
COMMAND_SEEN = (4, 7)       # op start to the core edge that acts on a command
HELD_EXTRA = (2, 0)         # more than AXI_OP when an access waits for a core reset to end
RESET_ACCESS_MARGIN = 12    # reset cycles beyond the start of an access that must end inside it
EVENT_SEEN = 3              # ADC cycle to the first sample that sees its counts
CLIP_SEEN = 6               # summed ADC cycle to the first sample that surely sees its clipped samples
CLIP_LANDS = (4, 5)         # summed ADC cycle sampled at t counts at t+4 direct, t+5 on the parity register
STOP_IN_GAP = 1             # STOP write end to DRAINING, with no record open
POLL_PERIOD = 6
POLL_END = (5, 10)          # stage start to the end of the poll that sees it
CLEAR_SWEEP = 4106          # core reset end to IDLE
LOCK_RAISE = 8              # DRAINING to MAP_LOCKED
LOCK_ACK = (2, 3)           # MAP_LOCKED to READOUT

# Typical durations, only for estimating the length of a case
NOMINAL_AXI_OP = 6
NOMINAL_READOUT = SWEEP_STEPS + 32


class ModelError(Exception):
    """The op sequence leaves an outcome to timing that the model cannot decide."""


# Readout arithmetic

def sat32(value):
    return 0 if value < 0 else min(value, WORD_MASK)


def subtract_baseline(sums, offset_sum, baselines):
    return [sat32(total - (offset_sum + baselines[i // SEGMENT_BINS]))
            for i, total in enumerate(sums)]


def binomial_weights(taps):
    return [math.comb(taps - 1, k) for k in range(taps)]


def smooth(x, taps):
    """Binomial smoothing with bins outside the spectrum read as zero."""
    half = (taps - 1) // 2
    weights = binomial_weights(taps)
    padded = [0] * half + list(x) + [0] * half
    shift = taps - 1
    result = []
    for i in range(len(x)):
        total = 0
        for weight, value in zip(weights, padded[i:i + taps]):
            total += weight * value
        result.append(total >> shift)
    return result


def centroid(area, moment):
    """Centroid with 8 fraction bits, both sums truncated until A fits in 24 bits."""
    shift = max(0, area.bit_length() - 24)
    quotient = (512 * (moment >> shift)) // (area >> shift)
    return (quotient + 1) >> 1


@dataclass(frozen=True)
class Peak:
    first: int
    last: int
    area: int
    height: int
    moment: int

    @property
    def width(self):
        return self.last - self.first + 1

    @property
    def centroid(self):
        return centroid(self.area, self.moment)

    @property
    def tdata(self):
        return pack_record(self.centroid, self.width, self.area, self.height)


def pack_record(centroid_value, width, area, height):
    if not (centroid_value < 1 << 24 and width < 1 << 16 and area < 1 << 48 and height < 1 << 32):
        raise ValueError("peak feature out of range")
    return centroid_value | width << 24 | area << 40 | height << 88


def record_top(short, framing, stopped, clipped):
    """Bits 127:120 of every record of a run, from the run's flags."""
    flags = short | framing << 1 | stopped << 2 | clipped << 3
    return (RECORD_FORMAT << 4 | flags) << FLAG_SHIFT


def unpack_record(tdata):
    return {
        "centroid": tdata & 0xFFFFFF,
        "width": (tdata >> 24) & 0xFFFF,
        "area": (tdata >> 40) & ((1 << 48) - 1),
        "height": (tdata >> 88) & WORD_MASK,
        "short": (tdata >> 120) & 1,
        "framing": (tdata >> 121) & 1,
        "stopped": (tdata >> 122) & 1,
        "clipped": (tdata >> 123) & 1,
        "format": tdata >> 124,
    }


def make_peak(y, first, last):
    values = y[first:last + 1]
    return Peak(first, last, sum(values), max(values),
                sum(i * value for i, value in zip(range(first, last + 1), values)))


def find_peaks(y, thresholds):
    """Maximal runs of four or more bins whose y is above their segment's threshold."""
    peaks = []
    start = None
    for i, value in enumerate(y):
        if value > thresholds[i // SEGMENT_BINS]:
            if start is None:
                start = i
        elif start is not None:
            if i - start >= 4:
                peaks.append(make_peak(y, start, i - 1))
            start = None
    if start is not None and len(y) - start >= 4:
        peaks.append(make_peak(y, start, len(y) - 1))
    return peaks


def readout_peaks(sums, offset_sum, baselines, thresholds, taps):
    y = smooth(subtract_baseline(sums, offset_sum, baselines), taps)
    return find_peaks(y, thresholds)


def stream_records(peaks, top=0):
    """(tlast, tdata) for each record of one spectrum, in bin order, with top as bits 127:120."""
    return [(int(i == len(peaks) - 1), peak.tdata | top) for i, peak in enumerate(peaks)]


def merge_alternatives(alternatives):
    """Conditional expected records for a map race.

    alternatives[m] is the stream when exactly the first m race writes got OKAY.
    A record present for every m is unconditional, one present only for m > i
    depends on write i getting OKAY, and one present only for m <= i on write i
    getting SLVERR. Any other pattern cannot be expressed and raises.
    """
    count = len(alternatives) - 1
    presence = {}
    order = {}
    for m, records in enumerate(alternatives):
        for position, (first, tlast, tdata) in enumerate(records):
            key = (first, tlast, tdata)
            presence.setdefault(key, set()).add(m)
            order.setdefault(key, (first, position))
    every = set(range(count + 1))
    merged = []
    for key, present in presence.items():
        if present == every:
            condition = (ALWAYS, 0)
        else:
            condition = None
            for index in range(count):
                if present == set(range(index + 1, count + 1)):
                    condition = (IF_OKAY, index)
                elif present == set(range(index + 1)):
                    condition = (IF_SLVERR, index)
            if condition is None:
                raise ModelError("race alternatives depend on more than one write")
        merged.append((order[key], condition, key))
    merged.sort()
    result = [(kind, index, tlast, tdata) for _, (kind, index), (_, tlast, tdata) in merged]
    for m, records in enumerate(alternatives):
        chosen = [(tlast, tdata) for kind, index, tlast, tdata in result
                  if kind == ALWAYS or (kind == IF_OKAY and index < m)
                  or (kind == IF_SLVERR and index >= m)]
        if chosen != [(tlast, tdata) for _, tlast, tdata in records]:
            raise ModelError("race alternatives do not merge in bin order")
    return result


def clipped_lanes(data):
    """Lanes of one ADC cycle whose code is at either end of the range."""
    return sum(1 for lane in range(4) if (data >> (10 * lane)) & 0x3FF in CLIP_CODES)


def add_clips(count, clips):
    """ADC_CLIPS after clips more samples, wrapping at 2^32. An unknown count stays unknown."""
    return None if count is None or clips is None else (count + clips) & WORD_MASK


def status_word(fields):
    """STATUS value and the mask of its bits that are known."""
    value = 0
    mask = WORD_MASK
    for field_value, bits in fields:
        if field_value is None:
            mask &= ~bits
        elif bits == 0x7:
            value |= field_value
        elif field_value:
            value |= bits
    return value, mask


# Op-level model

@dataclass
class Span:
    low: float = 0
    high: float = 0

    def after(self, low, high):
        return Span(self.low + low, self.high + high)

    @property
    def exact(self):
        return self.low == self.high


@dataclass
class Stage:
    state: int
    low: float
    high: float
    lock: int = 0
    nominal: float = 0
    effect: str = ""


class Timeline:
    """The core's states from an anchor onward, each with bounds on its stay."""

    def __init__(self, stages, elapsed=None, nominal=0):
        self.stages = stages
        self.elapsed = elapsed if elapsed is not None else Span()
        self.nominal = nominal

    def advance(self, low, high, nominal):
        self.elapsed = self.elapsed.after(low, high)
        self.nominal += nominal

    def start(self, index):
        low = sum(stage.low for stage in self.stages[:index])
        high = sum(stage.high for stage in self.stages[:index])
        return low, high

    def nominal_start(self, index):
        return sum(stage.nominal for stage in self.stages[:index])

    def possible(self, extra=0, delay=0):
        """Stages that a sample between delay and extra cycles from now may see."""
        found = []
        for index, stage in enumerate(self.stages):
            start_low, start_high = self.start(index)
            if start_low == INF:
                break
            if start_low <= self.elapsed.high + extra and start_high + stage.high > self.elapsed.low + delay:
                found.append(index)
        return found

    def certain(self):
        found = self.possible()
        return found[0] if len(found) == 1 else None

    def states(self, extra=0, delay=0):
        return {self.stages[index].state for index in self.possible(extra, delay)}


@dataclass
class CoreRegisters:
    done: int | None = 0
    no_peaks: int | None = 0
    framing: int = 0
    short: int = 0
    stopped: int = 0
    records_summed: int = 0
    framing_errors: int = 0
    ignored: int = 0
    truncated: int = 0
    peaks_sent: int | None = 0
    clips: int | None = 0
    clipped: int | None = 0


@dataclass
class Run:
    record_count: int
    length: int
    offset: int
    accepting: bool = True


@dataclass
class Record:
    """Cycles since the last accepted strobe, and whether its record is still summed.

    data_cycles and data_clips cover the summed cycles with nonzero ADC data.
    Every other summed cycle carries zero in all four lanes. last_data is the
    place of the last of them, and last_clip the place and clipped lanes of
    the last one with clipped samples. land is the edge, counted from an ADC
    cycle, at which its clipped samples count, or None where the path of the
    record is not known.
    """
    elapsed: Span = field(default_factory=Span)
    open: bool = True
    data_cycles: int = 0
    data_clips: int = 0
    last_data: int = -1
    last_clip: tuple | None = None
    land: int | None = None


@dataclass
class ClipTail:
    """The last clipped ADC cycle of the ended records, for reads near its landing edge.

    since is the time from that cycle, and clips and clipped give ADC_CLIPS
    and STATUS.CLIPPED before its samples count. Where the record left the
    place of that cycle unknown, since is None and reads wait for CLIP_SEEN.
    """
    since: Span | None
    land: int | None
    clips: int | None
    clipped: int | None


@dataclass
class Readout:
    records: list
    counts: set
    may_flow: bool


@dataclass
class Race:
    first_entry: int
    values: tuple
    count: int
    old: list
    first_write: int


class ScuModel:
    """Runs the testbench's ops in order and predicts every response and record.

    Ops run one after another, so the model decides each outcome from the op
    order and from bounds on how long each op and each core state can last.
    An op whose outcome those bounds leave open raises ModelError, so a case
    generator can only emit sequences with one correct answer.

    Rules the model fixes beyond the register map and run sequence:

    * A summed record ends at the next strobe or after 2*LENGTH cycles. It
      counts in TRUNCATED_RECORDS when it ends by length, that is, when no
      strobe comes in cycle 2*LENGTH after its own strobe. This holds for the
      last record of a run as well. A dropped record is never counted.
    * RECORDS_SUMMED counts a record at its strobe, FRAMING_ERRORS and
      IGNORED_RECORDS count at the strobe concerned, TRUNCATED_RECORDS counts
      in cycle 2*LENGTH of the record. A read sees such a count, the FRAMING
      flag and the end of summing only from the third edge after the ADC
      cycle concerned, so a read that may come earlier is refused.
    * Every strobe less than 2*LENGTH cycles after the last accepted one is
      a framing error. After an even number of cycles its record is still
      summed, after an odd number it is dropped, no summed record is open
      and the dropped record's samples are ignored up to the next strobe.
      That strobe is still checked against the last accepted strobe, as
      the framing rule counts cycles from the last accepted strobe whatever
      ended its record.
    * A strobe that ends an open record before cycle 2*LENGTH sets SHORT,
      whether it is accepted, dropped or ignored. SHORT follows the same
      timing as FRAMING.
    * Once RECORD_COUNT records have started, or a STOP has been taken, a
      strobe ends the open record and counts as ignored. It is never a
      framing error. Such a strobe may come at a place in the record that
      the write of the STOP leaves uncertain, since it starts nothing.
    * START and STOP act by the end of their write op. STOP with no summed
      record open (in a gap, after a dropped record, or before the first
      record) ends summing at once. STOP in SUMMING always sets STOPPED, also
      when the count ends the run at the same point. START and STOP in one
      write are judged against the state the core is in when it sees them,
      so only one of them can act.
    * CONTROL commands act only when wstrb[0] is set. A write with no strobes
      answers OKAY and changes nothing.
    * The noise map takes 0x800 to 0xBFF. Writes to 0xC00 to 0xFFF are
      unmapped and answer SLVERR, and every read from 0x800 up does too.
    * RECORD_COUNT and LENGTH check the full 32-bit word that results from
      merging the strobed bytes into the current value. OFFSET keeps bits
      [9:0] of that word.
    * A strobe while CLEARING counts as ignored. Strobes while the core is in
      reset are not seen, and that includes the first cycle after a
      CORE_RESET op, whose edge still sees the registered reset.
    * NO_PEAKS is written at the end of each readout, and MAP_LOCKED shows the
      core's map_lock level.
    * ADC_CLIPS counts the samples at 0x000 or 0x3FF in every summed cycle of
      a record, from its strobe to the strobe that ends it or to cycle
      2*LENGTH. The testbench drives zero samples outside ADC ops, so a record
      left open across any other op collects four clipped samples a cycle.
      The count is added when the record ends, and a read is refused while a
      record is open. A record cut at a place that the model does not know
      leaves the count unknown until the next START or core reset.
    * STATUS.CLIPPED is set by the first clipped sample that counts in
      ADC_CLIPS, on the same edge, and clears with bits 3 to 7. The samples of
      a cycle sampled at edge t count at t+4 on the direct path and at t+5 on
      the parity register, so a read sampled at the counting edge still
      returns the old value. A record takes the parity register when its
      strobe is sampled an even number of edges after the edge that first
      samples rst_n high again.
    * Where the model knows the AXI phase, the path of the record and the
      distance to its last clipped cycle exactly, a read of ADC_CLIPS or
      STATUS returns the value of its own sampling edge. Elsewhere ADC_CLIPS
      is read no sooner than CLIP_SEEN cycles after the last summed cycle,
      and STATUS.CLIPPED is masked while it may change.
    * Every AXI op but a race ends just after an AXI edge, so the next op
      starts one edge before an AXI edge. So do the cases, which start after
      the testbench's first read. ADC and IDLE ops and core resets keep the
      phase known, and waits for pk_tvalid lose it.
    * Every record of a spectrum carries the run's SHORT, FRAMING, STOPPED
      and CLIPPED in bits 123:120 and format 1 in bits 127:124. They are
      final when summing ends and hold through the readout.
    * A write cut by an AXI reset may or may not have landed. A register
      target reads its reset value afterwards, and a noise-map target is
      unknown until it is written again.
    * Consecutive ADC and IDLE ops are consecutive cycles, and TREADY,
      FIGURE_START and MAP_RACE take no time.
    """

    def __init__(self, taps):
        if taps not in (3, 5, 7, 9):
            raise ValueError("SMOOTH_TAPS must be 3, 5, 7 or 9")
        self.taps = taps
        self.expected = []
        self.cycles = 0
        self.flow = True

        # AXI side
        self.axi_known = False
        self.record_count = None
        self.length = None
        self.offset = None
        self.map_bytes = [[[None] * 4, [None] * 4] for _ in range(SEGMENTS)]
        self.race = None
        self.race_busy = False
        self.race_writes = 0

        # core side
        self.core_known = False
        self.regs = CoreRegisters()
        self.run = None
        self.record = None
        self.spectrum = [0] * BINS
        self.offset_sum = 0
        self.timeline = Timeline([Stage(IDLE, INF, INF)])
        self.readout = None
        self.reset_edge = False

        # last ADC events, and the STATUS words a poll could still see before them
        self.event = Span(INF, INF)
        self.status_event = Span(INF, INF)
        self.event_status = set()
        self.clip_event = Span(INF, INF)
        self.clip_tail = None
        self.clipped_since = Span(INF, INF)

        # Exact edges. axi_parity is 0 when the next edge is an AXI edge and 1 when it is not,
        # release_parity the same for the edge that last sampled rst_n high again, and since_adc
        # counts the edges from the last cycle of the last ADC op.
        self.axi_parity = 1
        self.release_parity = None
        self.since_adc = Span(INF, INF)

    # bookkeeping

    def _age(self, low, high):
        """Time passes for the ADC events and the edge count."""
        self.event = self.event.after(low, high)
        self.status_event = self.status_event.after(low, high)
        self.clip_event = self.clip_event.after(low, high)
        self.clipped_since = self.clipped_since.after(low, high)
        self.since_adc = self.since_adc.after(low, high)
        if self.clip_tail is not None and self.clip_tail.since is not None:
            self.clip_tail.since = self.clip_tail.since.after(low, high)
        if self.axi_parity is not None:
            self.axi_parity = (self.axi_parity + int(low)) % 2 if low == high else None

    def _after_axi_op(self):
        self.axi_parity = 1

    def _advance(self, low, high, nominal=None):
        nominal = low if nominal is None else nominal
        if low >= 1:
            self.reset_edge = False
        self.timeline.advance(low, high, nominal)
        self._age(low, high)
        self.cycles += nominal
        if self.record is not None:
            self.record.elapsed = self.record.elapsed.after(low, high)
            limit = 2 * self.run.length
            if self.record.elapsed.low > limit:
                if self.record.open:
                    # Cycle 2*LENGTH passed inside this op, where no strobe can come.
                    since = Span(self.record.elapsed.low - limit, self.record.elapsed.high - limit)
                    self._close_by_length(since)
                else:
                    self.record = None

    def _require_core(self):
        if not self.core_known:
            raise ModelError("the core state is unknown before the first core reset")

    def _require_axi(self):
        if not self.axi_known:
            raise ModelError("the AXI registers are unknown before the first AXI reset")

    def _straddling(self):
        if self.record is None or not self.record.open:
            return False
        return self.record.elapsed.high > 2 * self.run.length

    def _mark_event(self, since=None, status=False):
        """An ADC cycle that changes a count, and with status a flag or the state too."""
        since = since if since is not None else Span()
        if status:
            if self.status_event.low >= EVENT_SEEN:
                self.event_status = set()
            for _, values in self._core_options(READ_SAMPLE[1] + EVENT_SEEN):
                self.event_status.add(values[STATUS])
            self.status_event = since
        self.event = since

    def _apply(self, effect, regs, commit):
        if effect == "readout_end":
            readout = self.readout
            counts = readout.counts if readout is not None else None
            regs.done = 1
            if counts is None:
                regs.no_peaks = regs.peaks_sent = None
            else:
                regs.no_peaks = 1 if counts == {0} else (0 if 0 not in counts else None)
                regs.peaks_sent = next(iter(counts)) if len(counts) == 1 else None
            if commit:
                if readout is None:
                    raise ModelError("readout ended before its records were known")
                self.expected.extend(readout.records)
                self.readout = None
                self.race_busy = False

    def _enter(self, index, elapsed):
        """Make stage index the current one, applying the effects on the way."""
        for stage in self.timeline.stages[1:index + 1]:
            self._apply(stage.effect, self.regs, commit=True)
        nominal = max(0.0, self.timeline.nominal - self.timeline.nominal_start(index))
        self.timeline = Timeline(self.timeline.stages[index:], elapsed, nominal)
        self.timeline.stages[0] = replace(self.timeline.stages[0], effect="")

    def _settle(self):
        index = self.timeline.certain()
        if index:
            start_low, start_high = self.timeline.start(index)
            elapsed = Span(max(0, self.timeline.elapsed.low - start_high),
                           self.timeline.elapsed.high - start_low)
            self._enter(index, elapsed)

    def _drain_stages(self, readout):
        stalls = readout is not None and readout.counts != {0} and not readout.may_flow
        return [
            Stage(DRAINING, LOCK_RAISE, LOCK_RAISE, lock=0, nominal=LOCK_RAISE),
            Stage(DRAINING, *LOCK_ACK, lock=1, nominal=LOCK_ACK[0]),
            Stage(READOUT, INF if stalls else SWEEP_STEPS, INF, lock=1, nominal=NOMINAL_READOUT),
            Stage(IDLE, INF, INF, nominal=INF, effect="readout_end"),
        ]

    # register file

    def _map_value(self, entry, word):
        values = self.map_bytes[entry][word]
        if None in values:
            return None
        return sum(byte << (8 * k) for k, byte in enumerate(values))

    def _sample_offset(self):
        """Op start to the edge at which a read samples, exact where the AXI phase is known."""
        if self.axi_parity is None:
            return Span(*READ_SAMPLE)
        return Span(self.axi_parity, self.axi_parity)

    def _open_clipped(self):
        """Whether the open record has summed a clipped sample before now."""
        record = self.record
        if record is None or not record.open:
            return 0
        summed = min(record.elapsed.low, 2 * self.run.length)
        if record.data_clips or summed > record.data_cycles:
            return 1
        return 0 if record.elapsed.exact else None

    def _clip_view(self, offset):
        """ADC_CLIPS and STATUS.CLIPPED at a read that samples offset edges from now.

        Either is None where the sampling edge may fall before or after the
        edge at which a clipped sample counts.
        """
        regs = self.regs
        tail = self.clip_tail
        clips, clipped = regs.clips, regs.clipped
        if tail is not None and self.clip_event.low + offset.low <= max(CLIP_LANDS):
            distance = None if tail.since is None else tail.since.after(offset.low, offset.high)
            land = max(CLIP_LANDS) if tail.land is None else tail.land
            if distance is not None and tail.land is not None and distance.exact and distance.low == land:
                clips, clipped = tail.clips, tail.clipped
            elif distance is None or distance.low <= land:
                clips = None
                if clipped == 1 and self.clipped_since.low + offset.low <= max(CLIP_LANDS):
                    clipped = None

        # The open record's clipped samples may count before the read samples.
        if self._open_clipped() != 0 and clipped != 1:
            clipped = None
        return clips, clipped

    def _core_options(self, extra, delay=0, offset=None):
        options = []
        regs = replace(self.regs)
        possible = set(self.timeline.possible(extra, delay))
        clips, clipped = self._clip_view(offset if offset is not None else Span(*READ_SAMPLE))
        for index, stage in enumerate(self.timeline.stages):
            if index > 0:
                self._apply(stage.effect, regs, commit=False)
            if index not in possible:
                continue
            peaks_sent = regs.peaks_sent
            if (stage.state == READOUT and self.readout is not None
                    and self.readout.may_flow and self.readout.counts != {0}):
                peaks_sent = None
            truncated = None if self._straddling() else regs.truncated
            flags = [(stage.state, 0x7), (regs.done, DONE), (regs.no_peaks, NO_PEAKS),
                     (regs.framing, FRAMING), (regs.short, SHORT), (regs.stopped, STOPPED),
                     (stage.lock, MAP_LOCKED), (clipped, CLIPPED)]
            status_value, status_mask = status_word(flags)
            values = {
                STATUS: (status_value, status_mask),
                RECORDS_SUMMED: (regs.records_summed, WORD_MASK),
                FRAMING_ERRORS: (regs.framing_errors & WORD_MASK, WORD_MASK),
                IGNORED_RECORDS: (regs.ignored & WORD_MASK, WORD_MASK),
                TRUNCATED_RECORDS: (0, 0) if truncated is None else (truncated & WORD_MASK, WORD_MASK),
                PEAKS_SENT: (0, 0) if peaks_sent is None else (peaks_sent & WORD_MASK, WORD_MASK),
                ADC_CLIPS: (0, 0) if clips is None else (clips, WORD_MASK),
            }
            options.append((index, values))
        return options

    def _stage_status(self, target):
        regs = replace(self.regs)
        for stage in self.timeline.stages[1:target + 1]:
            self._apply(stage.effect, regs, commit=False)
        stage = self.timeline.stages[target]
        _, clipped = self._clip_view(Span(*READ_SAMPLE))
        return status_word([(stage.state, 0x7), (regs.done, DONE), (regs.no_peaks, NO_PEAKS),
                            (regs.framing, FRAMING), (regs.short, SHORT), (regs.stopped, STOPPED),
                            (stage.lock, MAP_LOCKED), (clipped, CLIPPED)])

    def _locks(self, delay, extra):
        return {self.timeline.stages[i].lock for i in self.timeline.possible(extra, delay)}

    # ops

    def core_reset(self, cycles):
        """Core reset: stream and run dropped, counters cleared, then one clear sweep."""
        self._settle()
        if self.race_busy:
            raise ModelError("core reset while map-race writes may be in flight")
        if self.readout is not None:
            readout_possible = bool(self.timeline.states() & {READOUT, IDLE})
            if readout_possible and self.readout.may_flow and self.readout.counts != {0}:
                raise ModelError("core reset while records may have been partly transferred")
            self.readout = None
        self.regs = CoreRegisters()
        self.run = None
        self.record = None
        self.spectrum = [0] * BINS
        self.offset_sum = 0
        self.event = Span(INF, INF)
        self.status_event = Span(INF, INF)
        self.event_status = set()
        self.clip_event = Span(INF, INF)
        self.clip_tail = None
        self.clipped_since = Span(INF, INF)
        self.core_known = True
        self.reset_edge = True
        self.cycles += cycles
        # rst_n is sampled high again on the edge at which the op ends.
        self._age(cycles, cycles)
        self.release_parity = self.axi_parity
        self.timeline = Timeline([Stage(CLEARING, CLEAR_SWEEP, CLEAR_SWEEP, nominal=CLEAR_SWEEP),
                                  Stage(IDLE, INF, INF, nominal=INF)])

    def axi_reset(self, axi_cycles):
        """AXI reset: registers to reset values, the core and the noise map carry on."""
        self._axi_reset_effects(axi_cycles)
        self._advance(2 * axi_cycles - 1, 2 * axi_cycles)
        self._after_axi_op()

    def _axi_reset_effects(self, axi_cycles):
        if self.race_busy:
            raise ModelError("AXI reset while map-race writes may be in flight")
        self.axi_known = True
        self.record_count = RESET_RECORD_COUNT
        self.length = RESET_LENGTH
        self.offset = RESET_OFFSET
        for stage in self.timeline.stages:
            if stage.state == DRAINING:
                stage.high += 2 * axi_cycles + 8

    def idle(self, cycles):
        self._advance(cycles, cycles)

    def adc(self, data, start, repeat=1):
        if repeat < 1:
            raise ValueError("repeat must be at least 1")
        if not start and data == 0:
            self._advance(repeat, repeat)
        else:
            for _ in range(repeat):
                self._adc_cycle(data, start)
        self.since_adc = Span(1, 1)

    def _adc_cycle(self, data, start):
        self._settle()
        if start:
            self._require_core()
        if self.reset_edge:
            self._advance(1, 1)
            return

        # end of the open record
        record = self.record
        if record is not None and not record.open:
            if record.elapsed.low >= 2 * self.run.length:
                self.record = None
            elif start and not record.elapsed.exact:
                raise ModelError("strobe at an unknown distance from the last accepted one")
        elif record is not None:
            limit = 2 * self.run.length
            elapsed = record.elapsed
            if elapsed.exact and elapsed.low == limit:
                if start and not self.run.accepting:
                    self._mark_event(status=True)
                    self.regs.ignored += 1
                    self._end_record(elapsed, Span(1, 1))
                    self._finish_summing(Span())
                    self._advance(1, 1)
                    return
                if start:
                    self._end_record(elapsed, Span(1, 1))
                else:
                    self._close_by_length(Span())
            elif not elapsed.exact and elapsed.high >= limit:
                if start or data:
                    raise ModelError("ADC activity where the record may or may not have ended")
                self._advance(1, 1)
                return
            elif not elapsed.exact and (self.run.accepting if start else data):
                raise ModelError("ADC activity at an unknown place in the record")

        # no run summing, which includes the edges before the end of summing is seen
        if self.run is None:
            if start:
                self._mark_event()
                self.regs.ignored += 1
            self._advance(1, 1)
            return

        if len(self.timeline.states()) > 1:
            if start or (data and self.record is not None and self.record.open):
                raise ModelError("ADC activity while the core may or may not be summing")
            self._advance(1, 1)
            return

        # summing
        run = self.run
        record = self.record
        if start:
            # A record still here lies within 2*LENGTH cycles of the last accepted strobe.
            short = record is not None and record.open
            early = run.accepting and record is not None
            self._mark_event(status=short or early)
            if short:
                self.regs.short = 1
            if not run.accepting:
                self.regs.ignored += 1
                if short:
                    self._end_record(record.elapsed, Span(1, 1))
                    self._finish_summing(Span())
                self._advance(1, 1)
                return
            if early:
                self.regs.framing_errors += 1
                self.regs.framing = 1
                if short:
                    self._end_record(record.elapsed, Span(1, 1), keep=True)
                if record.elapsed.low % 2 == 1:
                    record.open = False
                    self._advance(1, 1)
                    return
            self._open_record()
            record = self.record

        if record is not None and record.open and data:
            place = int(record.elapsed.low)
            for lane in range(4):
                self.spectrum[4 * place + lane] += (data >> (10 * lane)) & 0x3FF
            lanes = clipped_lanes(data)
            record.data_cycles += 1
            record.data_clips += lanes
            record.last_data = place
            if lanes:
                record.last_clip = (place, lanes)
        self._advance(1, 1)

    def _open_record(self):
        run = self.run
        self.regs.records_summed += 1
        self.offset_sum = (self.offset_sum + run.offset) & OFFSET_SUM_MASK
        self.record = Record()
        if self.axi_parity is not None and self.release_parity is not None:
            self.record.land = CLIP_LANDS[int(self.axi_parity == self.release_parity)]
        if self.regs.records_summed == run.record_count:
            run.accepting = False
            summing = 2 * run.length + EVENT_SEEN
            self.timeline = Timeline([Stage(SUMMING, summing, summing, nominal=summing)]
                                     + self._drain_stages(None))

    def _end_record(self, summed, since, keep=False):
        """Adds the clipped samples of a record that ends after summed cycles.

        since is the time from its last summed cycle. The record is dropped
        unless keep is set, when a framing error leaves it to time the window.
        """
        record = self.record
        regs = self.regs
        before = regs.clipped
        last = None
        if summed.exact:
            cycles = int(summed.low)
            clips = record.data_clips + 4 * (cycles - record.data_cycles)
            if cycles - 1 > record.last_data:
                last = (cycles - 1, 4)
            elif cycles == record.data_cycles:
                last = record.last_clip
            flagged = int(clips > 0)
        else:
            cycles = None
            clips = None
            flagged = 1 if record.data_clips or summed.low > record.data_cycles else None
        regs.clips = add_clips(regs.clips, clips)
        regs.clipped = 1 if 1 in (before, flagged) else (0 if (before, flagged) == (0, 0) else None)
        if regs.clipped != before:
            self.clipped_since = since

        # The last clipped cycle, for reads near the edge at which it counts
        if flagged != 0:
            if last is None:
                self.clip_tail = ClipTail(None, record.land, None, before)
            else:
                place, lanes = last
                earlier = None if clips is None else clips - lanes
                clipped = 1 if before == 1 or earlier else (0 if before == 0 and earlier == 0 else None)
                back = cycles - 1 - place
                self.clip_tail = ClipTail(since.after(back, back), record.land, add_clips(regs.clips, -lanes),
                                          clipped)
        self.clip_event = since
        if keep:
            record.open = False
        else:
            self.record = None

    def _close_by_length(self, since):
        self._mark_event(since, status=not self.run.accepting)
        self.regs.truncated += 1
        self._end_record(Span(2 * self.run.length, 2 * self.run.length), since.after(1, 1))
        if not self.run.accepting:
            self._finish_summing(since)

    def _finish_summing(self, since, prefix=None):
        """End of summing, with the SUMMING that reads still see up front."""
        if prefix is None:
            prefix = Stage(SUMMING, EVENT_SEEN, EVENT_SEEN, nominal=EVENT_SEEN)
        self.readout = self._compute_readout()
        self.timeline = Timeline([prefix] + self._drain_stages(self.readout), since, since.low)
        self.run = None
        self.record = None
        self.spectrum = [0] * BINS

    def _compute_readout(self):
        baselines = []
        thresholds = []
        race = self.race
        raced = set()
        if race is not None:
            raced = set(range(race.first_entry, race.first_entry + race.count))
        for entry in range(SEGMENTS):
            baseline = self._map_value(entry, 0)
            threshold = self._map_value(entry, 1)
            if entry in raced:
                threshold = race.old[entry - race.first_entry]
            if baseline is None or threshold is None:
                raise ModelError(f"noise-map entry {entry} is not known at readout")
            baselines.append(baseline)
            thresholds.append(threshold)
        y = smooth(subtract_baseline(self.spectrum, self.offset_sum, baselines), self.taps)
        regs = self.regs
        top = None if regs.clipped is None else record_top(regs.short, regs.framing, regs.stopped, regs.clipped)

        if race is None:
            peaks = find_peaks(y, thresholds)
            if peaks and top is None:
                raise ModelError("records of a run whose CLIPPED flag is not known")
            records = [(ALWAYS, 0, tlast, tdata) for tlast, tdata in stream_records(peaks, top)]
            counts = {len(records)}
        else:
            alternatives = []
            for okay in range(race.count + 1):
                trial = list(thresholds)
                for index in range(okay):
                    trial[race.first_entry + index] = race.values[index % 2]
                peaks = find_peaks(y, trial)
                if peaks and top is None:
                    raise ModelError("records of a run whose CLIPPED flag is not known")
                alternatives.append([(peak.first, tlast, tdata)
                                     for peak, (tlast, tdata) in zip(peaks, stream_records(peaks, top))])
            records = [(kind, index + race.first_write if kind != ALWAYS else 0, tlast, tdata)
                       for kind, index, tlast, tdata in merge_alternatives(alternatives)]
            counts = {len(records) for records in alternatives}
            for entry in raced:
                self.map_bytes[entry][1] = [None] * 4
            self.race = None
        return Readout(records, counts, self.flow)

    def _command(self, start, stop):
        """The command that the core will act on, judged by the states it may meet."""
        delay, extra = COMMAND_SEEN
        states = self.timeline.states(extra, delay)
        if start:
            if states == {IDLE}:
                return "start"
            if IDLE in states:
                raise ModelError("START while the core may or may not be idle")
        if stop:
            if states == {SUMMING} and self.run is not None:
                return "stop"
            if SUMMING in states:
                raise ModelError("STOP while the core may or may not be summing")
        return None

    def _start(self):
        delay, extra = COMMAND_SEEN
        self._enter(self.timeline.possible(extra, delay)[0], Span())
        regs = self.regs
        regs.done = regs.no_peaks = 0
        regs.framing = regs.short = regs.stopped = 0
        regs.records_summed = regs.framing_errors = regs.ignored = regs.truncated = 0
        regs.peaks_sent = 0
        regs.clips = 0
        regs.clipped = 0
        self.clip_tail = None
        self.clipped_since = Span(INF, INF)
        self.run = Run(self.record_count, self.length, self.offset)
        self.record = None
        self.offset_sum = 0
        self.timeline = Timeline([Stage(SUMMING, INF, INF, nominal=INF)])

    def _stop(self):
        run = self.run
        self.regs.stopped = 1
        if run is None or not run.accepting:
            return
        run.accepting = False
        record = self.record
        if record is None or not record.open:
            # A record that ended by length inside the write op may still be on its way.
            early = max(STOP_IN_GAP, EVENT_SEEN - self.event.high)
            late = max(STOP_IN_GAP, EVENT_SEEN - self.event.low)
            self._finish_summing(Span(), Stage(SUMMING, early, late, nominal=early))
            return
        limit = 2 * run.length
        elapsed = record.elapsed
        if elapsed.high > limit:
            raise ModelError("STOP too close to the end of the open record")
        self.timeline = Timeline([Stage(SUMMING, limit + EVENT_SEEN - elapsed.high,
                                        limit + EVENT_SEEN - elapsed.low,
                                        nominal=limit + EVENT_SEEN - elapsed.low)]
                                 + self._drain_stages(None))

    def write(self, addr, data, strb=0xF):
        """One AXI write. Returns the expected bresp."""
        self._require_axi()
        self._settle()
        if self.race_busy:
            raise ModelError("AXI write while map-race writes may be in flight")
        response, command = self._write_effect(addr, data, strb)
        self._advance(*AXI_OP, NOMINAL_AXI_OP)
        self._after_axi_op()
        if command == "start":
            self._start()
        elif command == "stop":
            self._stop()
        return response

    def _write_effect(self, addr, data, strb):
        """Response of a write handshaken now, its register and map effects, and the command it sends."""
        word = addr & 0xFFC
        mask = sum(0xFF << (8 * k) for k in range(4) if strb >> k & 1)
        response = OKAY
        command = None

        if word == CONTROL:
            self._require_core()
            if strb & 1:
                command = self._command(data & 1, data >> 1 & 1)
        elif word in (RECORD_COUNT, LENGTH, OFFSET):
            merged_from = {RECORD_COUNT: self.record_count, LENGTH: self.length, OFFSET: self.offset}[word]
            merged = (merged_from & ~mask | data & mask) & WORD_MASK
            if word == RECORD_COUNT:
                if 1 <= merged <= MAX_RECORD_COUNT:
                    self.record_count = merged
                else:
                    response = SLVERR
            elif word == LENGTH:
                if 1 <= merged <= MAX_LENGTH:
                    self.length = merged
                else:
                    response = SLVERR
            else:
                self.offset = merged & 0x3FF
        elif MAP_BASE <= word < MAP_END:
            self._require_core()
            locks = self._locks(*WRITE_HANDSHAKE)
            if locks == {0}:
                entry = (word - MAP_BASE) >> 3
                half = (word >> 2) & 1
                for k in range(4):
                    if strb >> k & 1:
                        self.map_bytes[entry][half][k] = (data >> (8 * k)) & 0xFF
            elif locks == {1}:
                response = SLVERR
            else:
                raise ModelError("noise-map write while the lock may be rising")
        else:
            response = SLVERR
        return response, command

    def read(self, addr):
        """One AXI read. Returns (data, compare mask, rresp)."""
        self._require_axi()
        self._settle()
        result = self._read_value(addr)
        self._advance(*AXI_OP, NOMINAL_AXI_OP)
        self._after_axi_op()
        return result

    def read_at(self, addr):
        """A read whose sampling edge the model knows exactly.

        Returns (data, compare mask, rresp, edge), with edge counted from the
        last cycle of the last ADC op, so that the testbench can hold the read
        to it.
        """
        offset = self._sample_offset()
        edge = self.since_adc.after(offset.low, offset.high)
        if not offset.exact or not edge.exact or edge.low > 0xFF:
            raise ModelError("a pinned read needs the AXI phase and the last ADC cycle exactly")
        return self.read(addr) + (int(edge.low),)

    def _read_value(self, addr):
        word = addr & 0xFFC
        result = (0, WORD_MASK, SLVERR)
        if word == CONTROL:
            result = (0, WORD_MASK, OKAY)
        elif word == RECORD_COUNT:
            result = (self.record_count, WORD_MASK, OKAY)
        elif word == LENGTH:
            result = (self.length, WORD_MASK, OKAY)
        elif word == OFFSET:
            result = (self.offset, WORD_MASK, OKAY)
        elif word == SMOOTH_TAPS:
            result = (self.taps, WORD_MASK, OKAY)
        elif word in CORE_REGISTERS:
            self._require_core()
            # STATUS follows the ADC events that change a flag or the state, and ADC_CLIPS none of them.
            if word == STATUS and self.status_event.low < EVENT_SEEN:
                raise ModelError("read of STATUS before the last ADC event has surely reached it")
            if word not in (STATUS, ADC_CLIPS) and self.event.low < EVENT_SEEN:
                raise ModelError("read of a core register before the last ADC event has surely reached it")
            offset = self._sample_offset()
            if word == ADC_CLIPS:
                if self.record is not None and self.record.open:
                    raise ModelError("read of ADC_CLIPS while a record is summed")
                if self.regs.clips is not None and self._clip_view(offset)[0] is None:
                    raise ModelError("read of ADC_CLIPS near the edge at which a clipped sample counts")
            options = self._core_options(READ_SAMPLE[1], offset=offset)
            value, mask = options[0][1][word]
            for _, values in options[1:]:
                other, other_mask = values[word]
                mask &= other_mask & ~(value ^ other)
            result = (value & mask, mask, OKAY)
        return result

    def core_reset_access(self, cycles, delay, addr, data=0, strb=0xF, is_read=False):
        """A core reset with an AXI access issued delay cycles into it.

        An access to a core-owned register is held off until two edges after
        the reset ends and then sees the state of early CLEARING. Any other
        access completes inside the reset. Returns (held, data, mask, resp),
        with the data of a write being the data written.
        """
        self._require_axi()
        self._settle()
        if self.race_busy:
            raise ModelError("core reset while map-race writes may be in flight")
        held = addr & 0xFFC in (CONTROL,) + CORE_REGISTERS
        if not 1 <= delay < cycles:
            raise ModelError("the access must start inside the reset, after the core has seen it")
        if not held and cycles < delay + RESET_ACCESS_MARGIN:
            raise ModelError("the reset is too short for the access to end inside it")
        self.core_reset(cycles)
        if held:
            if is_read:
                result = self.read(addr)
            else:
                result = (data, WORD_MASK, self.write(addr, data, strb))
            self._advance(*HELD_EXTRA, HELD_EXTRA[0])
            self._after_axi_op()
            return (True,) + result
        if is_read:
            result = self._read_value(addr)
        else:
            response, command = self._write_effect(addr, data, strb)
            if command is not None:
                raise ModelError("a command inside a core reset")
            result = (data, WORD_MASK, response)
        return (False,) + result

    def write_reset_response(self, addr, data, strb, hold, watch):
        """A write whose response waits with bready low while an AXI reset of hold cycles cuts it.

        The handshake has happened, so the write has taken effect. The
        response must never arrive, and bready stays high for watch AXI
        cycles after the reset.
        """
        self._require_axi()
        self._settle()
        if self.race_busy:
            raise ModelError("AXI write while map-race writes may be in flight")
        response, command = self._write_effect(addr, data, strb)
        if command is not None:
            raise ModelError("a command whose response an AXI reset cuts")
        self._axi_reset_effects(hold)
        cycles = 2 * (hold + watch)
        self._advance(5 + cycles, 8 + cycles, 6 + cycles)
        self._after_axi_op()
        return response

    def read_reset_response(self, addr, hold, watch):
        """A read whose response waits with rready low while an AXI reset of hold cycles cuts it.

        The data is taken at the handshake and shows while rvalid waits. The
        response must never complete, and rready stays high for watch AXI
        cycles after the reset. Returns (data, compare mask, rresp).
        """
        self._require_axi()
        self._settle()
        if self.race_busy:
            raise ModelError("AXI read while map-race writes may be in flight")
        result = self._read_value(addr)
        self._axi_reset_effects(hold)
        cycles = 2 * (hold + watch)
        self._advance(5 + cycles, 8 + cycles, 6 + cycles)
        self._after_axi_op()
        return result

    def _cut_effects(self, addr, data, window):
        word = addr & 0xFFC
        if word == CONTROL and data & 3:
            states = self.timeline.states(window)
            acts = (data & 1 and IDLE in states) or (data & 2 and SUMMING in states)
            if acts:
                raise ModelError("cut CONTROL write that may or may not act")
        elif MAP_BASE <= word < MAP_END:
            if self._locks(0, window) != {1}:
                entry = (word - MAP_BASE) >> 3
                self.map_bytes[entry][(word >> 2) & 1] = [None] * 4

    def write_cut(self, addr, data, after, hold):
        """A write cut by an AXI reset. No response, the target may or may not be written."""
        self._require_axi()
        self._settle()
        cycles = 2 * (after + hold)
        self._cut_effects(addr, data, cycles + COMMAND_SEEN[1])
        self._axi_reset_effects(hold)
        self._advance(cycles - 1, cycles, cycles)
        self._after_axi_op()

    def read_cut(self, addr, after, hold):
        self._require_axi()
        self._settle()
        self._axi_reset_effects(hold)
        cycles = 2 * (after + hold)
        self._advance(cycles - 1, cycles, cycles)
        self._after_axi_op()

    def tready(self, pattern, length):
        self.flow = bool(pattern & ((1 << length) - 1))
        if self.flow and self.readout is not None and not self.readout.may_flow:
            self.readout.may_flow = True
            for stage in self.timeline.stages:
                if stage.state == READOUT:
                    stage.low = SWEEP_STEPS

    def figure_start(self):
        pass

    def map_race(self, addr, value_a, value_b, count, start):
        self._require_axi()
        self._settle()
        if self.race_busy:
            raise ModelError("a map race is already running")
        if addr < MAP_BASE or (addr - MAP_BASE) % 8 != 4:
            raise ModelError("a map race writes threshold words")
        first = (addr - MAP_BASE) >> 3
        if not 1 <= count or first + count > SEGMENTS:
            raise ModelError("map race outside the noise map")
        if self.timeline.states() != {SUMMING} or self.run is None:
            raise ModelError("a map race must start while the run is surely summing")
        old = [self._map_value(entry, 1) for entry in range(first, first + count)]
        if None in old:
            raise ModelError("map race over thresholds that are not known")
        self.race = Race(first, (value_a, value_b), count, old, self.race_writes)
        self.race_writes += count
        self.race_busy = True

    def wait_status(self, value, mask):
        """WAIT_STATUS: the core is then in the first stage whose STATUS matches."""
        self._require_core()
        self._settle()
        self._check_no_record()
        if self.status_event.low < EVENT_SEEN:
            for old, known in self.event_status:
                if (old ^ value) & mask & known == 0:
                    raise ModelError("WAIT_STATUS may match the STATUS from before the last ADC event")
        possible = self.timeline.possible()
        target = None
        for index in range(possible[0], len(self.timeline.stages)):
            start_low, _ = self.timeline.start(index)
            if start_low == INF:
                break
            status, known = self._stage_status(index)
            if (status ^ value) & mask & known == 0:
                if mask & ~known:
                    raise ModelError("WAIT_STATUS on a STATUS bit the model cannot predict")
                target = index
                break
        if target is None:
            raise ModelError("WAIT_STATUS can never be satisfied")
        self._check_poll_sees(target, value, mask)
        start_low, _ = self.timeline.start(target)
        nominal_wait = max(NOMINAL_AXI_OP, self.timeline.nominal_start(target) - self.timeline.nominal)
        if target in possible:
            elapsed = Span(POLL_END[0], max(POLL_END[1], self.timeline.elapsed.high - start_low + POLL_END[1]))
        else:
            elapsed = Span(*POLL_END)
        self.cycles += nominal_wait
        self._age(AXI_OP[0], INF)
        self._after_axi_op()
        self._enter(target, elapsed)
        self.timeline.nominal = NOMINAL_AXI_OP
        return nominal_wait

    def _check_poll_sees(self, target, value, mask):
        """Polls sample POLL_PERIOD edges apart, so the matching stages must last that long."""
        last = target
        while last + 1 < len(self.timeline.stages):
            status, known = self._stage_status(last + 1)
            if (status ^ value) & mask & known or mask & ~known:
                break
            last += 1
        ends, _ = self.timeline.start(last + 1) if last + 1 < len(self.timeline.stages) else (INF, INF)
        _, begins = self.timeline.start(target)
        first_poll = self.timeline.elapsed.high + READ_SAMPLE[1]
        if ends < max(begins, first_poll) + POLL_PERIOD:
            raise ModelError("WAIT_STATUS on a state that polls may miss")

    def _check_no_record(self):
        if self.record is not None:
            if self.record.open:
                raise ModelError("wait while a record is open")
            self.record.elapsed = self.record.elapsed.after(AXI_OP[0], INF)

    def wait_done(self):
        waited = self.wait_status(DONE, DONE)
        if self.readout is not None:
            raise ModelError("DONE while records are still due")
        return waited

    def wait_tvalid(self):
        self._settle()
        self._check_no_record()
        if self.readout is None or 0 in self.readout.counts:
            raise ModelError("WAIT_TVALID with no record due")
        for index, stage in enumerate(self.timeline.stages):
            if stage.state == READOUT:
                break
        else:
            raise ModelError("WAIT_TVALID outside a readout")
        nominal_wait = max(NOMINAL_AXI_OP, self.timeline.nominal_start(index) - self.timeline.nominal + 16)
        self.cycles += nominal_wait
        self._age(1, INF)
        self._enter(index, Span(0, INF))
        return nominal_wait

    def end(self):
        self._settle()
        if self.readout is not None or self.race_busy:
            raise ModelError("END while records are still due")
