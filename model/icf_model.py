#!/usr/bin/env python3
# ===========================================================================
# icf_model.py  -  reference model of the ingress canceller
# ===========================================================================

import argparse
import heapq
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from icf_engine import Engine, LAMBDA_MIN, LAMBDA_MAX

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

INFO = 0x00
CTRL = 0x01
LAMBDA = 0x02
WIN_LEN = 0x03
WIN_END = 0x04
RESEED = 0x05
STATUS = 0x06
TEST = 0x07
CNT_UPDATE = 0x08
CNT_RESEED = 0x09
CNT_DROP_WIN = 0x0A
CNT_DROP_PROBE = 0x0B
TAP_SEL = 0x0C
WEIGHT_I = 0x0D
WEIGHT_Q = 0x0E
WEIGHT_LOW = 0x0F

WEIGHT_READ = 0x20   # INFO bit of revisions A2 and B2
WEIGHT_ADDRESSES = (TAP_SEL, WEIGHT_I, WEIGHT_Q, WEIGHT_LOW)

PROBE_DEPTH = 1536
CLK_MHZ = 113.0
SAMPLE_MSPS = 25.6

# Flags of a weight set in sets.hex
SET_CHAINED = 1      # its update began as the previous one ended
SET_FIRST = 2        # first update of a source
SET_ABORTED = 4      # aborted once and rerun from the identity
SET_RESEEDED = 8     # started from a reseed command
SET_MEASURED = 16    # the interval that ends with it lies inside a measurement phase

# Nominal timing of the engine and the testbench, in clk cycles. The sweep
# of the robustness check moves every entry over the range given beside it.
NOMINAL = dict(
    update=300,          # 250 .. 450 at 12 taps, scaled by (N/12)^2
    first=0,             # extra cycles of a source's first update, 0 .. 40
    abort=0.55,          # aborted part of an update, as a share of update
    reg_latency=20,      # sample accepted to register access taken, 8 .. 60
    reg_spacing=34,      # one register access after another, 28 .. 45
    wait_latency=60,     # engine idle to the next sample after a wait, 20 .. 200
    stall=0,             # stalled cycles added before every acceptance, 0 .. 2
)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pacing_offset(index):
    return int(np.floor(index * CLK_MHZ / SAMPLE_MSPS))


# ---------------------------------------------------------------------------
# Predictor
# ---------------------------------------------------------------------------

def forecast(weights_real, weights_imag, history_real, history_imag):
    acc_real = int(np.dot(weights_real, history_real) + np.dot(weights_imag, history_imag))
    acc_imag = int(np.dot(weights_real, history_imag) - np.dot(weights_imag, history_real))
    return (acc_real + (1 << 15)) >> 16, (acc_imag + (1 << 15)) >> 16


def predictor_output(stream, weight_sets, set_of_symbol, bypass_of_symbol, taps):
    """Output of every sample, with the weight set and bypass bit of its
    symbol applied from the symbol's second sample on."""
    real, imag = stream['real'], stream['imag']
    count = len(real)
    out_real = np.zeros(count, dtype=np.int64)
    out_imag = np.zeros(count, dtype=np.int64)
    symbol = -1
    active = (np.zeros(taps, dtype=np.int64), np.zeros(taps, dtype=np.int64), False)
    padded_real = np.concatenate([np.zeros(taps, dtype=np.int64), real])
    padded_imag = np.concatenate([np.zeros(taps, dtype=np.int64), imag])
    for n in range(count):
        history_real = padded_real[n:n + taps][::-1]
        history_imag = padded_imag[n:n + taps][::-1]
        wr, wi, bypass = active
        if bypass:
            out_real[n], out_imag[n] = real[n], imag[n]
        else:
            f_real, f_imag = forecast(wr, wi, history_real, history_imag)
            out_real[n] = sat(int(real[n]) - f_real, 16)
            out_imag[n] = sat(int(imag[n]) - f_imag, 16)
        if stream['sym'][n]:
            symbol += 1
            chosen = weight_sets[set_of_symbol[symbol]]
            active = (chosen[0], chosen[1], bypass_of_symbol[symbol])
    return out_real, out_imag


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

class Window:

    def __init__(self, ident, start, length, first, last, visible_at):
        self.ident = ident
        self.start = start
        self.length = length
        self.first = first
        self.last = last
        self.visible_at = visible_at
        self.state = 'defined'
        self.values = None


class Probe:

    def __init__(self, ident, buffer, start):
        self.ident = ident
        self.buffer = buffer
        self.start = start
        self.length = 0
        self.state = 'capturing'


class Block:
    """Sample path positions drive the sources, and a cycle estimate of every
    acceptance and update drives the engine. With arithmetic off, the engine
    replays the abort and reseed pattern of an arithmetic run."""

    def __init__(self, taps, stream, ops, paced, timing=None, arithmetic=True,
                 pattern=None, weight_read=False, replay_sets=None):
        self.taps = taps
        self.stream = stream
        self.ops = ops
        self.paced = paced
        self.timing = dict(NOMINAL)
        if timing:
            self.timing.update(timing)
        self.arithmetic = arithmetic
        self.pattern = pattern if pattern is not None else {}
        self.engine = Engine(taps)
        self.update_cycles = int(round(self.timing['update'] * taps * taps / 144.0))

        self.regs = {CTRL: 0x0007, LAMBDA: 0xFD71, WIN_LEN: 0x0040, WIN_END: 0x0008,
                     TEST: 0x0000}
        self.counters = {CNT_UPDATE: 0, CNT_RESEED: 0, CNT_DROP_WIN: 0, CNT_DROP_PROBE: 0}
        self.reseed_pending = False

        self.trace = []
        self.weight_sets = [(np.zeros(taps, dtype=np.int64), np.zeros(taps, dtype=np.int64))]
        self.set_flags = [0]
        self.completion_times = [None]
        self.update_flags = 0
        self.chaining = False
        self.phase_times = []
        self.read_results = {}
        self.set_at_symbol = []
        self.replay_sets = replay_sets
        self.bypass_at_symbol = []
        self.errors = []
        self.ties = []

        self.windows = []
        self.capture = None
        self.retained = None
        self.new_probe = None
        self.stretch_offset = 0
        self.source = None
        self.source_count = 0
        self.last_kind = None
        self.busy_until = None
        self.abort_until = None
        self.merged = False
        self.completed = 0
        self.symbol_count = 0
        self.now = 0

        # weight readback of revisions A2 and B2
        self.weight_read = weight_read
        self.commit_count = 0
        self.active_set = 0
        self.commits = []
        self.tap_sel = 0
        self.snapshot = (0, 0, 0)

    # -- counters and status -------------------------------------------------

    def count(self, address, reason):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFF
        self.trace.append(('count', address, reason))

    def status(self):
        visible = any(w.state == 'visible' for w in self.windows)
        return (int(self.source is not None) | int(self.retained is not None) << 1 |
                int(visible) << 2)

    def read_register(self, address):
        if self.weight_read and address == INFO:
            return self.taps | WEIGHT_READ
        if address in WEIGHT_ADDRESSES:
            return self.read_weight(address) if self.weight_read else 0
        if address == INFO:
            return self.taps
        if address in self.counters:
            return self.counters[address]
        if address == STATUS:
            return self.status()
        if address == RESEED:
            return 0
        return self.regs.get(address, 0)

    def write_register(self, address, data):
        if address == CTRL:
            self.regs[CTRL] = data & 0xF
        elif address == LAMBDA:
            self.regs[LAMBDA] = min(max(data, LAMBDA_MIN), LAMBDA_MAX)
        elif address == WIN_LEN:
            self.regs[WIN_LEN] = min(max(data & 0xFF, 1), 128)
        elif address == WIN_END:
            self.regs[WIN_END] = data & 0x3F
        elif address == RESEED:
            self.merged = False
            if data & 1:
                # a request that meets an abort in flight is merged with its reseed
                if self.abort_until is not None and self.now <= self.abort_until:
                    self.merged = True
                else:
                    self.reseed_pending = True
        elif address == TEST:
            self.regs[TEST] = data & 1
        elif address == TAP_SEL and self.weight_read:
            self.tap_sel = data & 0xF

    # -- weight readback -----------------------------------------------------

    def weight_set(self, index):
        sets = self.weight_sets if self.replay_sets is None else self.replay_sets
        return sets[index]

    def read_weight(self, address):
        if address == TAP_SEL:
            return self.tap_sel
        if address == WEIGHT_I:
            real, imag = 0, 0
            if self.tap_sel < self.taps:
                weights = self.weight_set(self.active_set)
                real, imag = int(weights[0][self.tap_sel]), int(weights[1][self.tap_sel])
            self.snapshot = (real, imag, self.commit_count)
            return (real >> 2) & 0xFFFF
        real, imag, count = self.snapshot
        if address == WEIGHT_Q:
            return (imag >> 2) & 0xFFFF
        return (real & 3) | (imag & 3) << 2 | count << 4

    def commit(self, symbol_index):
        """The copy of the shadow set at a frame boundary. Once a set has
        been completed every boundary copies one, the newest."""
        if not self.completed:
            return
        self.active_set = self.completed
        self.commit_count = (self.commit_count + 1) & 0xFF
        self.commits.append((symbol_index, self.completed))

    def core_reset(self):
        """The readback's part of rst_n, which clears the active weights,
        the count, TAP_SEL and the snapshot. reg_rst_n changes none of them:
        a WEIGHT_I read that the core has taken has already loaded the
        snapshot here, and one that it never took is never applied."""
        self.active_set = 0
        self.commit_count = 0
        self.tap_sel = 0
        self.snapshot = (0, 0, 0)

    # -- engine --------------------------------------------------------------

    def engine_position(self):
        if self.source is None:
            return (self.source_count, 0)
        return (self.source['seq'], self.source['next'])

    def choose_source(self):
        if self.source is not None:
            return
        ctrl = self.regs[CTRL]
        if not ctrl & 1:
            return
        chosen = None
        if ctrl & 4 and self.new_probe is not None:
            probe = self.new_probe
            for window in self.windows:
                if window.state in ('filling', 'waiting', 'visible'):
                    window.state = 'dropped'
                    self.count(CNT_DROP_WIN, ('probe taken', window.ident))
            self.new_probe = None
            self.retained = probe
            probe.state = 'retained'
            self.stretch_offset = 0
            chosen = dict(kind='probe', ident=probe.ident, probe=probe,
                          start=probe.start, length=probe.length)
        elif ctrl & 4 and self.last_kind == 'win' and self.retained is not None:
            probe = self.retained
            length = min(self.last_length, probe.length)
            if self.stretch_offset + length > probe.length:
                self.stretch_offset = 0
            chosen = dict(kind='stretch', ident=(probe.ident, self.stretch_offset),
                          probe=probe, start=probe.start + self.stretch_offset,
                          length=length)
            self.stretch_offset += length
        elif ctrl & 2:
            for window in self.windows:
                if window.state == 'visible':
                    window.state = 'locked'
                    chosen = dict(kind='win', ident=window.ident, window=window,
                                  length=window.length)
                    break
        if chosen is None:
            return
        chosen['seq'] = self.source_count
        chosen['next'] = 0
        self.source_count += 1
        self.source = chosen
        self.trace.append(('take', chosen['kind'], chosen['ident'], chosen['length']))
        self.start_update()

    def source_values(self, source):
        if source['kind'] == 'win':
            return source['window'].values
        start = source['start']
        end = start + source['length']
        return (self.stream['real'][start:end], self.stream['imag'][start:end])

    def start_update(self):
        source = self.source
        taps = self.taps
        m = source['next']
        key = (source['seq'], m)
        duration = self.update_cycles
        if m == 0:
            duration += 2 * (taps + 1) + self.timing['first']

        forced = bool(self.regs[TEST] & 1)
        reseed = self.reseed_pending
        self.update_flags = ((SET_CHAINED if self.chaining else 0) |
                             (SET_FIRST if m == 0 else 0) | (SET_RESEEDED if reseed else 0))
        self.reseed_pending = False
        if reseed:
            self.count(CNT_RESEED, ('command', key))
        if forced:
            self.regs[TEST] = 0
        if reseed or forced:
            self.trace.append(('start', key, reseed, forced))

        if self.arithmetic:
            real, imag = self.source_values(source)
            n = m + taps
            if reseed:
                self.engine.request_reseed()
            self.engine.force_abort = forced
            record = self.engine.update(real[n - 1::-1][:taps], imag[n - 1::-1][:taps],
                                        int(real[n]), int(imag[n]), self.regs[LAMBDA])
            natural = record['aborted'] and not record['forced']
            after = bool(record['reseed_after'])
            self.pattern[key] = (natural, after)
            self.weight_sets.append(self.engine.weights())
        else:
            natural, after = self.pattern.get(key, (False, False))

        aborted = forced or natural
        self.abort_until = None
        if aborted:
            self.update_flags |= SET_ABORTED
            abort_cycles = int(round(self.timing['abort'] * self.update_cycles))
            self.abort_until = self.now + abort_cycles
            duration += abort_cycles
            self.count(CNT_RESEED, ('abort', key))
            self.trace.append(('abort', key, forced))
        if after:
            self.count(CNT_RESEED, ('check', key))
        self.busy_until = self.now + duration

    def finish_update(self):
        source = self.source
        self.counters[CNT_UPDATE] = (self.counters[CNT_UPDATE] + 1) & 0xFFFF
        self.completed += 1
        self.set_flags.append(self.update_flags)
        self.completion_times.append(self.now)
        self.abort_until = None
        source['next'] += 1
        more = source['next'] < source['length'] - self.taps
        self.chaining = True
        if more and self.regs[CTRL] & 1:
            self.start_update()
            self.chaining = False
            return
        self.trace.append(('done', source['kind'], source['ident']))
        if source['kind'] == 'win':
            source['window'].state = 'released'
        self.last_kind = source['kind']
        self.last_length = source['length']
        self.source = None
        self.busy_until = None
        self.choose_source()
        self.chaining = False

    def advance(self, time):
        while self.busy_until is not None and self.busy_until <= time:
            self.now = self.busy_until
            self.finish_update()
        self.now = max(self.now, time)

    def advance_until_idle(self):
        while True:
            if self.source is None:
                if any(w.state == 'visible' for w in self.windows):
                    self.errors.append('wait never ends: a window is visible and not taken')
                return self.now
            self.now = self.busy_until
            self.finish_update()

    # -- sample path -----------------------------------------------------------

    def drop_unlocked(self, keep, reason):
        for window in self.windows:
            if window is keep:
                continue
            if window.state in ('filling', 'waiting', 'visible'):
                window.state = 'dropped'
                self.count(CNT_DROP_WIN, (reason, window.ident))

    def free_buffer(self):
        newest = self.new_probe if self.new_probe is not None else self.retained
        used = set()
        if newest is not None:
            used.add(newest.buffer)
        if self.source is not None and self.source['kind'] in ('probe', 'stretch'):
            used.add(self.source['probe'].buffer)
        for buffer in (0, 1):
            if buffer not in used and not (self.capture is not None and
                                           self.capture.buffer == buffer):
                return buffer
        return None

    def complete_capture(self, position):
        probe = self.capture
        self.capture = None
        probe.length = position - probe.start
        if probe.length <= self.taps:
            probe.state = 'discarded'
            self.count(CNT_DROP_PROBE, ('short', probe.ident))
            return
        if self.new_probe is not None:
            self.new_probe.state = 'replaced'
            self.count(CNT_DROP_PROBE, ('replaced', self.new_probe.ident))
        probe.state = 'new'
        self.new_probe = probe
        if self.retained is not None:
            self.retained.state = 'old'
            self.retained = None
        self.trace.append(('probe', probe.ident, probe.length))

    def run(self):
        stream = self.stream
        count = len(stream['real'])
        ops_by_index = {}
        for number, op in enumerate(self.ops):
            ops_by_index.setdefault(op['index'], []).append((number, op))

        events = []
        symbol = None
        symbols = []
        origin_time, origin_index = 0, 0
        last_accept = -4
        reg_free = 0

        measuring = False
        for i in range(count):
            # Samples of a measurement phase are offered as fast as they are
            # accepted, and pacing starts again after the phase.
            if stream['measure'][i]:
                measuring = True
                offered = 0
            else:
                if measuring:
                    measuring = False
                    origin_time, origin_index = last_accept + 4, i
                offered = origin_time + (pacing_offset(i - origin_index) if self.paced else 0)
            accept = max(offered, last_accept + 4 + self.timing['stall'])
            last_accept = accept
            if measuring:
                self.phase_times.append(accept)

            # register accesses due before this sample
            while events and events[0][0] <= accept:
                self.apply_event(heapq.heappop(events))
            self.advance(accept)

            # symbol start
            if stream['sym'][i]:
                self.start_symbol(i, symbols)
                symbol = symbols[-1]
            if symbol is not None:
                self.sample_in_symbol(i, symbol)
            self.choose_source()

            # register operations issued after this sample
            for number, op in ops_by_index.get(i, []):
                if op['kind'] == 'wait':
                    while events:
                        self.advance(events[0][0])
                        self.apply_event(heapq.heappop(events))
                    reg_free = max(reg_free, accept) + self.timing['reg_latency']
                    self.advance(reg_free)
                    idle = self.advance_until_idle()
                    origin_time = max(idle, reg_free) + self.timing['wait_latency']
                    origin_index = i + 1
                    last_accept = origin_time - 4
                    reg_free = origin_time
                    self.trace.append(('wait', number, self.engine_position(),
                                       tuple(sorted(self.counters.items()))))
                else:
                    take = max(reg_free, accept) + self.timing['reg_latency']
                    reg_free = take + self.timing['reg_spacing']
                    heapq.heappush(events, (take, number, op))

        # operations after the last sample
        end = last_accept
        for number, op in ops_by_index.get(None, []):
            while events:
                self.advance(events[0][0])
                self.apply_event(heapq.heappop(events))
            if op['kind'] == 'wait':
                self.advance(max(reg_free, end))
                idle = self.advance_until_idle()
                reg_free = max(idle, reg_free) + self.timing['wait_latency']
                self.trace.append(('wait', number, self.engine_position(),
                                   tuple(sorted(self.counters.items()))))
            else:
                take = max(reg_free, end) + self.timing['reg_latency']
                reg_free = take + self.timing['reg_spacing']
                self.advance(take)
                self.apply_event((take, number, op))
        while events:
            self.advance(events[0][0])
            self.apply_event(heapq.heappop(events))
        self.symbols = symbols
        return self

    def apply_event(self, event):
        time, number, op = event
        self.advance(time)
        if op['kind'] == 'write':
            address = op['addr']
            before = self.regs.get(CTRL, 0)
            self.write_register(address, op['data'])
            if address in (LAMBDA, RESEED, TEST) or \
                    (address == CTRL and (before ^ self.regs[CTRL]) & 7):
                self.trace.append(('write', number, self.engine_position(), self.merged))
            if address in (CTRL, WIN_LEN, WIN_END):
                self.trace.append(('write symbol', number, self.symbol_count))
            self.choose_source()
        else:
            value = self.read_register(op['addr'])
            self.read_results[number] = value
            self.trace.append(('read', number, value))

    # -- symbols, windows and probe capture --------------------------------------

    def start_symbol(self, i, symbols):
        stream = self.stream
        previous = symbols[-1] if symbols else None
        if previous is not None:
            previous['period'] = i - previous['start']
            window = previous.get('window')
            if window is not None and window.state in ('defined', 'filling', 'waiting'):
                if window.visible_at == i and window.state == 'waiting':
                    window.state = 'visible'
                    self.trace.append(('visible', window.ident))
                else:
                    window.state = 'dropped'
                    self.count(CNT_DROP_WIN, ('timing', window.ident))
        if self.capture is not None:
            self.complete_capture(i)
            # the choice between the two rests on priority alone here
            if self.source is None and self.regs[CTRL] & 2 and \
                    any(w.state == 'visible' for w in self.windows):
                self.ties.append(i)

        fft = None
        if previous is not None and previous.get('prefix') is not None:
            fft = previous['period'] - previous['prefix']
        symbol = dict(start=i, index=len(symbols), probe=bool(stream['probe'][i]),
                      prefix=None, fft=fft, win_len=self.regs[WIN_LEN],
                      win_end=self.regs[WIN_END], window=None)
        symbols.append(symbol)
        self.symbol_count = len(symbols)
        self.set_at_symbol.append(self.completed)
        self.commit(symbol['index'])
        self.bypass_at_symbol.append(bool(self.regs[CTRL] & 8))

    def sample_in_symbol(self, i, symbol):
        stream = self.stream
        taps = self.taps
        position = i - symbol['start']

        # end of the prefix
        if symbol['prefix'] is None and not stream['pfx'][i]:
            prefix = position
            symbol['prefix'] = prefix
            if symbol['fft'] is not None:
                length = min(symbol['win_len'], prefix - symbol['win_end'])
                if length <= taps:
                    self.count(CNT_DROP_WIN, ('short', symbol['index']))
                else:
                    first = prefix - symbol['win_end'] - length
                    window = Window(symbol['index'], symbol['start'] + first,
                                    length, symbol['start'] + first + symbol['fft'],
                                    symbol['start'] + first + length - 1 + symbol['fft'],
                                    symbol['start'] + prefix + symbol['fft'])
                    self.windows.append(window)
                    symbol['window'] = window
            if symbol['probe']:
                buffer = self.free_buffer()
                if buffer is None:
                    self.count(CNT_DROP_PROBE, ('no buffer', symbol['index']))
                else:
                    self.capture = Probe(symbol['index'], buffer, i)
                    self.trace.append(('capture', symbol['index'], buffer))

        # probe capture limit
        if self.capture is not None and i - self.capture.start + 1 == PROBE_DEPTH:
            self.complete_capture(i + 1)

        # differences
        window = symbol.get('window')
        if window is not None:
            if i == window.first and window.state == 'defined':
                self.drop_unlocked(window, 'replaced')
                window.state = 'filling'
                self.trace.append(('fill', window.ident))
            if i == window.last and window.state == 'filling':
                window.state = 'waiting'
                prefix_real = self.stream['real'][window.start:window.start + window.length]
                prefix_imag = self.stream['imag'][window.start:window.start + window.length]
                tail = window.start + symbol['fft']
                tail_real = self.stream['real'][tail:tail + window.length]
                tail_imag = self.stream['imag'][tail:tail + window.length]
                window.values = ((prefix_real - tail_real) >> 1, (prefix_imag - tail_imag) >> 1)
            if window.state in ('defined', 'filling', 'waiting') and i >= window.visible_at:
                window.state = 'dropped'
                self.count(CNT_DROP_WIN, ('late', window.ident))


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def quantize(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return real, imag


AFTER_LAST = None


class Stimulus:

    def __init__(self, seed, ofdm_rms=2000.0):
        self.rng = np.random.default_rng(seed)
        self.ofdm = []
        self.sym = []
        self.pfx = []
        self.probe = []
        self.measure = []
        self.ops = []
        self.ofdm_rms = ofdm_rms
        self.tones = []
        self.sigma = 0.0
        self.channel = None
        self.symbol_starts = []

    @property
    def count(self):
        return len(self.sym)

    def symbol(self, fft, prefix, quiet=False, body=None, keep=None, qam=4, probe=None):
        """One symbol of prefix + body samples; body defaults to fft. A quiet
        symbol carries no OFDM signal and has the probe flag unless told."""
        probe = quiet if probe is None else probe
        body = fft if body is None else body
        active = np.r_[np.arange(8, int(fft * 0.4)), np.arange(fft - int(fft * 0.4), fft - 8)]
        levels = np.arange(-(np.sqrt(qam) - 1), np.sqrt(qam), 2)
        bins = np.zeros(fft, dtype=complex)
        bins[active] = (self.rng.choice(levels, len(active)) +
                        1j * self.rng.choice(levels, len(active)))
        time = np.fft.ifft(bins)
        time *= self.ofdm_rms / np.sqrt(np.mean(np.abs(time) ** 2))
        time = np.resize(time, body)
        values = np.r_[time[len(time) - prefix:], time] if prefix else time
        if quiet:
            values = np.zeros(len(values), dtype=complex)
        if keep is not None:
            values = values[:keep]
        length = len(values)
        self.symbol_starts.append(self.count)
        self.ofdm.extend(values)
        self.sym.extend([True] + [False] * (length - 1))
        self.pfx.extend([True] * min(prefix, length) + [False] * max(0, length - prefix))
        self.probe.extend([probe] * length)
        self.measure.extend([False] * length)
        return self.symbol_starts[-1]

    def measurement(self, count, rms=3000.0):
        """A measurement phase of one-sample symbols with random values and
        no prefix or probe flag. Returns the index of its first sample."""
        first = self.count
        values = rms * (self.rng.standard_normal(count) +
                        1j * self.rng.standard_normal(count)) / np.sqrt(2)
        self.ofdm.extend(values)
        self.sym.extend([True] * count)
        self.pfx.extend([False] * count)
        self.probe.extend([False] * count)
        self.measure.extend([True] * count)
        return first

    def write(self, index, address, data):
        self.ops.append(dict(index=index, kind='write', addr=address, data=data))

    def read(self, index, address):
        self.ops.append(dict(index=index, kind='read', addr=address, data=0))

    def wait(self, index):
        self.ops.append(dict(index=index, kind='wait', addr=0, data=0))

    def final_reads(self):
        self.wait(AFTER_LAST)
        for address in (CNT_UPDATE, CNT_RESEED, CNT_DROP_WIN,
                        CNT_DROP_PROBE, STATUS):
            self.read(AFTER_LAST, address)

    def build(self):
        count = self.count
        ofdm = np.array(self.ofdm, dtype=complex)
        if self.channel is not None:
            ofdm = np.convolve(ofdm, self.channel)[:count]
        t = np.arange(count)
        ingress = np.zeros(count, dtype=complex)
        for amplitude, frequency, phase in self.tones:
            ingress += amplitude * np.exp(2j * np.pi * (frequency * t) + 1j * phase)
        noise = self.sigma * (self.rng.standard_normal(count) +
                              1j * self.rng.standard_normal(count)) / np.sqrt(2)
        real, imag = quantize(ofdm + ingress + noise)
        return dict(real=real, imag=imag, sym=np.array(self.sym), pfx=np.array(self.pfx),
                    probe=np.array(self.probe), measure=np.array(self.measure))


# ---------------------------------------------------------------------------
# Robustness check
# ---------------------------------------------------------------------------

SWEEP_UPDATE = range(250, 451, 2)
SWEEP_CORNERS = (
    dict(first=0, abort=0.50, reg_latency=8, reg_spacing=28, wait_latency=20, stall=0),
    dict(first=40, abort=0.60, reg_latency=60, reg_spacing=45, wait_latency=200, stall=2),
    dict(first=40, abort=0.50, reg_latency=8, reg_spacing=45, wait_latency=20, stall=2),
    dict(first=0, abort=0.60, reg_latency=60, reg_spacing=28, wait_latency=200, stall=0),
)


def decision_trace(block):
    """Decisions grouped by kind. The order inside a kind matters, and the
    interleaving of kinds does not."""
    kinds = ('take', 'count', 'abort', 'start', 'write', 'write symbol', 'read', 'probe',
             'capture', 'visible', 'fill', 'wait')
    trace = {kind: [] for kind in kinds}
    for entry in block.trace:
        if entry[0] == 'count':
            # counters are read back by value, so only the order of each
            # counter's own increments matters
            trace.setdefault(('count', entry[1]), []).append(entry[2])
        elif entry[0] in trace:
            trace[entry[0]].append(entry[1:])
    trace['final'] = sorted(block.counters.items())
    return trace


# Margins of a measured interval inside its phase, in cycles. The lead
# covers the eight phase samples that the testbench skips and the tail a
# late commit.
PHASE_LEAD = 8 * 4 + 16
PHASE_TAIL = 64


def measured_sets(block):
    """Flags of every weight set, with SET_MEASURED where the update before
    it and its own update both end well inside a measurement phase."""
    flags = list(block.set_flags)
    if not block.phase_times:
        return flags
    start, end = block.phase_times[0], block.phase_times[-1]
    for k in range(2, len(flags)):
        if not flags[k] & SET_CHAINED:
            continue
        if (block.completion_times[k - 1] >= start + PHASE_LEAD and
                block.completion_times[k] + PHASE_TAIL + 2 * block.taps <= end):
            flags[k] |= SET_MEASURED
    return flags


def simulate(taps, stream, ops, paced, weight_read=False):
    """Arithmetic run at nominal timing, then the timing sweep. Returns the
    block, whether every sweep point made the same decisions, and the set
    flags that hold at every point."""
    block = Block(taps, stream, ops, paced, weight_read=weight_read).run()
    reference = decision_trace(block)
    robust = True
    failures = []
    flags = measured_sets(block)
    commits = [(symbol, index, index) for symbol, index in block.commits]
    commits_agree = True
    for update in SWEEP_UPDATE:
        for corner in SWEEP_CORNERS:
            timing = dict(corner, update=update)
            trial = Block(taps, stream, ops, paced, timing=timing, arithmetic=False,
                          pattern=block.pattern, weight_read=weight_read,
                          replay_sets=block.weight_sets).run()
            trace = decision_trace(trial)
            if trace != reference:
                robust = False
                failures.append((timing, first_difference(reference, trace)))
            trial_flags = measured_sets(trial)
            if len(trial_flags) == len(flags):
                flags = [a & b for a, b in zip(flags, trial_flags)]
            else:
                flags = [a & ~(SET_CHAINED | SET_MEASURED) for a in flags]
            if [symbol for symbol, _ in trial.commits] != [symbol for symbol, _, _ in commits]:
                commits_agree = False
            else:
                commits = [(symbol, min(low, index), max(high, index))
                           for (symbol, low, high), (_, index) in zip(commits, trial.commits)]
    block.robust_set_flags = flags

    # The copy waits for a set that is still being written at the boundary,
    # which the model completes only after it, so one more set may be copied.
    last = len(block.weight_sets) - 1
    block.commit_sets = None
    if commits_agree:
        block.commit_sets = [(symbol, low, min(high + 1, last)) for symbol, low, high in commits]
    return block, robust, failures


def first_difference(a, b):
    for kind in a:
        if a[kind] != b[kind]:
            for index, (x, y) in enumerate(zip(a[kind], b[kind])):
                if x != y:
                    return kind, index, x, y
            return kind, min(len(a[kind]), len(b[kind])), None, None
    return None


# ---------------------------------------------------------------------------
# Convergence report
# ---------------------------------------------------------------------------

def tone_samples(rng, length, amplitude, frequency, sigma):
    t = np.arange(length)
    values = amplitude * np.exp(2j * np.pi * (frequency * t + rng.random()))
    values = values + sigma * (rng.standard_normal(length) +
                               1j * rng.standard_normal(length)) / np.sqrt(2)
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return real, imag


def train_probe(taps, real, imag, lam):
    engine = Engine(taps)
    errors = []
    diag_max = 0
    for n in range(taps, len(real)):
        record = engine.update(real[n - 1::-1][:taps], imag[n - 1::-1][:taps],
                               int(real[n]), int(imag[n]), lam)
        errors.append(record['xi'][0] ** 2 + record['xi'][1] ** 2)
        diag_max = max(diag_max, int(np.max(engine.written_diagonal())))
    return np.array(errors, dtype=float), engine, diag_max


def db(value):
    return 10.0 * np.log10(max(value, 1e-12))


def report():
    lam = 0xFD71
    print('Convergence of the engine alone, one probe of 1,024 samples, LAMBDA 0x%04X' % lam)
    print()
    print('Clean tone (samples rounded to 16 bits only)')
    print('  taps  amplitude  error first 64  error last 512  suppression  reseeds  max diag')
    for taps in (8, 12, 16):
        for amplitude in (1000, 8000, 16000):
            rng = np.random.default_rng(7)
            real, imag = tone_samples(rng, 1024, amplitude, 0.0123, 0.0)
            errors, engine, diag_max = train_probe(taps, real, imag, lam)
            print('  %4d  %9d  %11.1f dB  %11.1f dB  %8.1f dB  %7d  %8d'
                  % (taps, amplitude, db(np.mean(errors[:64])), db(np.mean(errors[-512:])),
                     db(amplitude ** 2) - db(np.mean(errors[-512:])), engine.reseeds, diag_max))
    print()
    print('Tone 50 dB above the noise')
    print('  taps  amplitude  noise rms  error last 512  above noise  reseeds')
    for taps in (8, 12, 16):
        for amplitude in (1000, 8000, 16000):
            sigma = amplitude / 10 ** 2.5
            rng = np.random.default_rng(8)
            real, imag = tone_samples(rng, 1024, amplitude, 0.0123, sigma)
            errors, engine, _ = train_probe(taps, real, imag, lam)
            floor = sigma ** 2 + 1.0 / 6.0
            print('  %4d  %9d  %9.1f  %11.1f dB  %8.2f dB  %7d'
                  % (taps, amplitude, sigma, db(np.mean(errors[-512:])),
                     db(np.mean(errors[-512:])) - db(floor), engine.reseeds))
    print()
    print('Ingress-to-noise sweep, 12 taps, tone at 0.0123 of the sample rate')
    ratios = (0, 20, 40, 50, 60, 70)
    print('  LAMBDA  amplitude  ' + '  '.join('%5d dB' % r for r in ratios))
    rows = [(0xFD71, a) for a in (1000, 4000, 8000, 16000, 23000)] + \
        [(0xF000, 8000), (0xFF00, 8000)]
    for lam_sweep, amplitude in rows:
        cells = []
        for ratio in ratios:
            sigma = amplitude / 10 ** (ratio / 20.0)
            rng = np.random.default_rng(1)
            real, imag = tone_samples(rng, 1036, amplitude, 0.0123, sigma)
            errors, engine, _ = train_probe(12, real, imag, lam_sweep)
            excess = db(np.mean(errors[-512:])) - db(sigma ** 2 + 1.0 / 6.0)
            cells.append('%4.1f/%-2d' % (excess, engine.reseeds))
        print('  0x%04X  %9d  %s' % (lam_sweep, amplitude, '  '.join(cells)))
    print('  (error over the last 512 updates above the noise floor in dB / reseeds)')


def tone_gain(weights, frequency):
    """Gain of the prediction-error filter at one frequency, in dB."""
    wr, wi = weights
    taps = len(wr)
    w = (wr + 1j * wi) / 65536.0
    k = np.arange(1, taps + 1)
    response = 1.0 - np.sum(np.conj(w) * np.exp(-2j * np.pi * frequency * k))
    return 20.0 * np.log10(max(abs(response), 1e-9))


def subcarrier_study(taps, windows=40, window=64, end=8):
    """Tone exactly on subcarrier 37, 30 dB above the noise. One probe is
    trained whole, then prefix windows of the default length follow, each
    with or without a stretch of the probe after it. Returns the gain of the
    filter at the tone after the probe and after every window."""
    fft, prefix = 1024, 128
    frequency = 37 / 1024.0
    stim = Stimulus(5)
    stim.tones = [(2000.0, frequency, 0.9)]
    stim.sigma = 2000.0 / 10 ** 1.5
    stim.symbol(fft, prefix, quiet=True)
    for _ in range(windows):
        stim.symbol(fft, prefix)
    stream = stim.build()
    real, imag = stream['real'], stream['imag']
    starts = stim.symbol_starts

    probe_start = starts[0] + prefix
    probe = (real[probe_start:probe_start + fft], imag[probe_start:probe_start + fft])
    results = {}
    for stretches in (True, False):
        engine = Engine(taps)
        train_source(engine, probe, 0xFD71)
        gains = [tone_gain(engine.weights(), frequency)]
        offset = 0
        for start in starts[1:]:
            first = start + prefix - end - window
            difference = ((real[first:first + window] - real[first + fft:first + fft + window]) >> 1,
                          (imag[first:first + window] - imag[first + fft:first + fft + window]) >> 1)
            train_source(engine, difference, 0xFD71)
            if stretches:
                if offset + window > fft:
                    offset = 0
                train_source(engine, (probe[0][offset:offset + window],
                                      probe[1][offset:offset + window]), 0xFD71)
                offset += window
            gains.append(tone_gain(engine.weights(), frequency))
        results[stretches] = gains
    return results


def train_source(engine, source, lam):
    real, imag = source
    taps = engine.taps
    for n in range(taps, len(real)):
        engine.update(real[n - 1::-1][:taps], imag[n - 1::-1][:taps],
                      int(real[n]), int(imag[n]), lam)


def abort_case():
    """A strong tone with LAMBDA close to 1 drives P along the tone to its
    rounding level, where u^H pi turns slightly negative."""
    rng = np.random.default_rng(1)
    real, imag = tone_samples(rng, 1036, 23000, 0.0123, 23)
    engine = Engine(12)
    accepted, aborted = [], []
    for n in range(12, len(real)):
        record = engine.update(real[n - 1::-1][:12], imag[n - 1::-1][:12],
                               int(real[n]), int(imag[n]), 0xFD71)
        if record['aborted']:
            aborted.append((n - 12, record['abort_a']))
        elif record['a_scaled'] < 0:
            accepted.append((n - 12, record['a_scaled']))
    return accepted, aborted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', action='store_true')
    args = parser.parse_args()
    if not args.report:
        parser.print_help()
        return
    report()

    print()
    print('Denominator test, 12 taps, tone 23000 LSB, noise 23 LSB rms, LAMBDA 0xFD71')
    accepted, aborted = abort_case()
    print('  updates with a >> 16 in [-TOL, -1], accepted: %d, lowest %d'
          % (len(accepted), min(a for _, a in accepted) if accepted else 0))
    print('  aborted updates (update, a >> 16): %s'
          % ', '.join('(%d, %d)' % item for item in aborted))

    print()
    print('Tone on subcarrier 37, 30 dB above the noise, 12 taps, LAMBDA 0xFD71')
    print('Gain of the filter at the tone after the probe (0) and after prefix windows')
    results = subcarrier_study(12)
    marks = (0, 1, 2, 5, 10, 20, 30, 40)
    print('  windows  ' + '  '.join('%6d' % m for m in marks))
    for stretches in (True, False):
        print('  %-8s ' % ('stretch' if stretches else 'none') +
              '  '.join('%6.1f' % results[stretches][m] for m in marks))
    print('  (dB; one window in seven symbols is trained, about 0.3 ms apart)')


if __name__ == '__main__':
    main()
