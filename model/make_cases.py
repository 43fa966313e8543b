"""Writes the testbench's input cases and expected results into tests/cases/.

For every case NAME:

* NAME.beats.hex   one 48-bit input beat a line, 12 hex digits
* NAME.expect.hex  one expected 64-bit result word a line, 16 hex digits
* NAME.meta.hex    line 1: number of beats, line 2: number of expected words
                   (hex, 8 digits); further lines only where the case says so

Every file starts with `//` comment lines, which $readmemh skips.  The bench
plays each case after a reset; the pacing of the beats is the bench's and does
not change the results, provided out_ready is high except where a meta file
asks for a hold.

Timing margins (see model/acq_model.py): the model cannot know the engine's
processing and output latency, so configuration packets are placed either
clearly while busy (after an accepted start and before the data beat that
completes the run's last needed sample) or clearly idle: at least
IDLE_MARGIN = 3,072 data beats after that beat (2,048 data beats that a bench
offering a beat every cycle can push while the last offset is still pending,
plus 1,024 beats, i.e. at least 1,024 cycles, for the last offset's lanes, the
sorter and the output), and at least 256 data beats after a refused start or
after a held word is released (the status word is loaded within a few cycles).
run_model(strict=True) checks every case against these windows.

Usage: python3 model/make_cases.py [OUTDIR]
"""

import filecmp
import os
import shutil
import tempfile
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as M  # noqa: E402

# ---------------------------------------------------------------------------
# Seeds, one per case
# ---------------------------------------------------------------------------
SEED_WORKLOAD = 1001
SEED_WINDOW_STARTS = 1002
SEED_REFERENCE_REALIGN = 1003
SEED_REFUSED_STARTS = 1004
SEED_RESET_AFTER = 1005
SEED_RANDOM_START = 1006
SEED_SATURATION = 1007
SEED_MARKER_AND_GRID = 1008
SEED_BACKPRESSURE = 1009
SEED_THRESHOLD = 1010
SEED_NO_OPERATION = 1011

# margins in data beats
IDLE_MARGIN = M.IDLE_MARGIN_DATA_BEATS      # 3072, after a run's last needed beat
REFUSAL_GAP = 256                           # after a refused start or a released hold
TAIL = 256                                  # data beats after the last run's end

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))

# The decimated sample u is centred on data beat 4u - 6.5 (group delay of the
# two halfband stages), so a sample held on beats 4u - 8 .. 4u - 5 lands on u.
ALIGN = -8


def random_refs(rng):
    """Three random 512-sample references, I and Q in -8..7."""
    return rng.integers(-8, 8, (3, 512)), rng.integers(-8, 8, (3, 512))


class Case:
    """Builds a beat stream: data beats (noise plus placed signal copies)
    with configuration packets inserted between them."""

    def __init__(self, name, seed, noise=150.0, description=""):
        self.name = name
        self.description = description
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.t = 0                    # data beats so far
        self.configs = []             # (data position, beat, order)
        self.copies = []              # (t0, complex (2, n) signal)
        self.refs = (np.zeros((3, 512), int), np.zeros((3, 512), int))
        self.extra_meta = []          # (value, comment) extra meta lines
        self.holds = []               # (word, first order, last order)

    # -- configuration -------------------------------------------------------
    def cfg(self, *beats):
        for b in beats:
            self.configs.append((self.t, b, len(self.configs)))

    def load_refs(self, ref_i, ref_q, first=0, last=None):
        """Reference begin (if first == 0) and data packets first..last-1."""
        beats = M.reference_load(ref_i, ref_q)
        last = M.REF_PACKETS if last is None else last
        if first == 0:
            self.cfg(beats[0])
            self.refs = (ref_i, ref_q)
        self.cfg(*beats[1 + first:1 + last])

    def hold(self, word, *beats):
        """Packets that the bench offers only while result word `word` is held;
        the word is accepted in the cycle after the last of them."""
        first = len(self.configs)
        self.cfg(*beats)
        self.holds.append((word, first, len(self.configs) - 1))

    def no_operation(self, n=1):
        """n no-operation packets with random payloads."""
        return [M.no_operation_packet(int(self.rng.integers(0, 1 << 32))) for _ in range(n)]

    def start(self):
        """Start packet here; returns (p, u0)."""
        p = self.t
        self.cfg(M.start_packet())
        return p, M.first_sample(p)

    # -- data --------------------------------------------------------------
    def data(self, n):
        self.t += n

    def data_to(self, t):
        self.t = max(self.t, t)

    def align_mod4(self, residue):
        """Add 0..3 data beats so that the data count is = residue mod 4."""
        self.t += (residue - self.t) % 4

    def copy(self, u0, n, ref_i, ref_q, m, amp, gain1=0.7j, length=512):
        """Place amp * ref (held for 4 beats a sample) * exp(j 2 pi m t/49152)
        so that acquisition sample n (of the acquisition with first sample
        u0) carries reference sample 0.  Antenna 1 gets gain1 times it."""
        ref = (np.asarray(ref_i) + 1j * np.asarray(ref_q))[:length]
        t0 = 4 * (u0 + n) + ALIGN
        t = t0 + np.arange(4 * length)
        s = amp * ref[np.arange(4 * length) // 4] * np.exp(2j * np.pi * m * t / 49152.0)
        self.copies.append((t0, np.stack([s, gain1 * s])))

    @staticmethod
    def run_end(u0, w, count, period):
        """Data index of the beat that completes the run's last needed sample."""
        return 4 * (u0 + w + (count - 1) * period + M.OFFSETS - 1 + M.TRIGGER_LAG) + 3

    def to_idle(self, u0, w=0, count=1, period=128, extra=0):
        """Advance to the first data position where the engine is surely idle."""
        self.data_to(self.run_end(u0, w, count, period) + 1 + IDLE_MARGIN + extra)

    def mid_run(self, u0, frac=0.5, w=0, count=1, period=128):
        """Advance to a data position clearly inside the run (busy)."""
        end = self.run_end(u0, w, count, period)
        self.data_to(int(self.t + frac * (end - self.t)))

    def marker(self, opcode):
        """A data-like beat with antenna 0 I at -2048: a configuration packet
        (its samples are lost) with the given opcode and a sample-like payload."""
        payload = int(self.rng.integers(0, 1 << 32))
        self.cfg(M.config_beat(opcode, payload))

    # -- build ---------------------------------------------------------------
    def build(self):
        n = self.t
        sig = np.zeros((2, n), dtype=complex)
        for t0, s in self.copies:
            lo, hi = max(t0, 0), min(t0 + s.shape[1], n)
            if hi > lo:
                sig[:, lo:hi] += s[:, lo - t0:hi - t0]
        noise = self.rng.normal(0.0, self.noise, (4, n))
        x = np.stack([sig[0].real, sig[0].imag, sig[1].real, sig[1].imag]) + noise
        x = np.clip(np.rint(x), -2047, 2047).astype(np.int64)
        data = ((x[0] & 0xFFF) << 36) | ((x[1] & 0xFFF) << 24) \
            | ((x[2] & 0xFFF) << 12) | (x[3] & 0xFFF)
        beats = []
        self.order_index = {}
        cfgs = sorted(self.configs, key=lambda c: (c[0], c[2]))
        ci = 0
        for t in range(n + 1):
            while ci < len(cfgs) and cfgs[ci][0] == t:
                self.order_index[cfgs[ci][2]] = len(beats)
                beats.append(cfgs[ci][1])
                ci += 1
            if t < n:
                beats.append(int(data[t]))
        assert ci == len(cfgs)
        self.beats = beats
        return beats

    def config_beat_indices(self):
        return [i for i, b in enumerate(self.beats) if M.is_config(b)]

    def hold_beats(self):
        """(word, first beat, last beat) of each hold, as beat indices."""
        return [(word, self.order_index[first], self.order_index[last])
                for word, first, last in self.holds]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    # Margins: no configuration packet after the start; the run's last needed
    # sample is complete with data beat 3,131, and 3,012 data beats follow it.
    c = Case("workload", SEED_WORKLOAD,
             description="reference load, m0 = -64, w = 0, C = 2, P = 128, start; "
                         "6,144 data beats (the run needs 3,132; the bench measures "
                         "throughput while in_ready throttles)")
    ri, rq = random_refs(c.rng)
    c.load_refs(ri, rq)
    c.cfg(M.grid_packet(-64), M.window_packet(0), M.accum_packet(2, 128))
    p, u0 = c.start()
    # root 1 at window offset 37 in both passes, frequency m = -44 (h = 20, lane
    # 0), so that the second pass adds to stored bins of the first lane
    c.copy(u0, 37, ri[1], rq[1], m=-44, amp=170)
    c.copy(u0, 128 + 37, ri[1], rq[1], m=-44, amp=170, gain1=-0.6 + 0.3j)
    end = Case.run_end(u0, 0, 2, 128)
    c.data_to(max(6144, end + 1 + 2500))
    return c


def case_window_starts():
    # Margins: each window packet and start comes IDLE_MARGIN = 3,072 data beats
    # after the data beat that completes the previous run's last needed sample
    # (that beat is 4 (w + 654) + 3 data beats after the start, rounded by
    # p mod 4), so starts are about 5,700 data beats apart.  (4 x 660 = 2,640
    # data beats after a start would not even reach that beat for w >= 6.)
    c = Case("window_starts", SEED_WINDOW_STARTS,
             description="16 acquisitions with w = 0..15 (C = 1, P = 128 from reset); "
                         "a copy at acquisition sample 50 peaks at o = 50 - w; starts at "
                         "data counts = 0, 1, 2, 3 mod 4; each start >= 3,072 data beats "
                         "after the previous run's last needed beat")
    ri, rq = random_refs(c.rng)
    c.load_refs(ri, rq)
    # acquisition 0 relies on the reset values w = 0, m0 = -64, C = 1, P = 128
    for j in range(16):
        w = j
        if j:
            c.cfg(M.window_packet(w))
        c.align_mod4(j % 4)
        p, u0 = c.start()
        root = j % 3
        m = -36 + 5 * j                       # h = 28 .. 103
        c.copy(u0, 50, ri[root], rq[root], m=m, amp=160,
               gain1=np.exp(1j * 0.4 * j) * 0.8)
        if j < 15:
            c.to_idle(u0, w)
        else:
            c.data_to(Case.run_end(u0, w, 1, 128) + 1 + TAIL)
    return c


def case_reference_realign():
    # Margins: the dropped begin and 100 data packets sit at 40 % of the first
    # run, 1,572 data beats before its last needed beat (clearly busy); the
    # rest of load B comes 3,072 data beats after that beat (clearly idle); the
    # fresh load comes 256 data beats after the refused start.
    c = Case("reference_realign", SEED_REFERENCE_REALIGN,
             description="run with load A; load B begin + 100 packets dropped during "
                         "it; packets 100..383 of B after it (count 384 -> 385, not "
                         "written); start refused; fresh load C; start accepted")
    ra_i, ra_q = random_refs(c.rng)
    rb_i, rb_q = random_refs(c.rng)
    rc_i, rc_q = random_refs(c.rng)
    c.load_refs(ra_i, ra_q)
    p, u0 = c.start()
    c.copy(u0, 90, ra_i[2], ra_q[2], m=-20, amp=170)
    c.mid_run(u0, 0.4)
    c.load_refs(rb_i, rb_q, 0, 100)          # dropped: begin + 100 data = 101
    c.to_idle(u0)
    c.load_refs(rb_i, rb_q, 100, 384)        # accepted, count 384 -> 385, not written
    c.data(64)
    c.start()                                # refused: reference load not complete
    c.data(REFUSAL_GAP)
    c.load_refs(rc_i, rc_q)                  # fresh begin + 384
    c.data(17)
    p, u0 = c.start()
    c.copy(u0, 11, rc_i[0], rc_q[0], m=25, amp=170)
    c.data_to(Case.run_end(u0, 0, 1, 128) + 1 + TAIL)
    return c


FAR_WINDOW = 40960
FAR_COUNT = 6
FAR_PERIOD = 1536


def case_refused_starts():
    # Margins: 256 data beats after each refused start before the next packet;
    # the far window's packets come 3,072 data beats after the first accepted
    # run's last needed beat; nothing after the last start.
    c = Case("refused_starts", SEED_REFUSED_STARTS,
             description="start before any load (refused: load); C = 0, P = 100 "
                         "(refused: all three reasons); load; C = 0 (refused: count); "
                         "C = 1, P = 127 (refused: period); P = 128 (accepted, a lane 1 "
                         "bin enters its list at place 6); then w = 40,960 with C = 6, "
                         "P = 1,536 (accepted, peak in lane 0)")
    ri, rq = random_refs(c.rng)
    c.data(40)
    c.start()                                # reasons: load
    c.data(REFUSAL_GAP)
    c.cfg(M.accum_packet(0, 100))
    c.start()                                # reasons: load, count, period
    c.data(REFUSAL_GAP)
    c.load_refs(ri, rq)
    c.cfg(M.accum_packet(0, 128))
    c.start()                                # reasons: count
    c.data(REFUSAL_GAP)
    c.cfg(M.accum_packet(1, 127))
    c.start()                                # reasons: period
    c.data(REFUSAL_GAP)
    c.cfg(M.accum_packet(1, 128))
    c.align_mod4(2)
    p, u0 = c.start()
    # Centred between h = 45 and 46, nearer 46, the bins of the falling side
    # take every second place of lane 1's list, and h = 49 enters at place 6.
    c.copy(u0, 64, ri[0], rq[0], m=-18.25, amp=170)

    # A far window (w = 40,960 sets bits 13 and 15 of the offset and of the
    # pass base). The period is longer than the history, so a pass base that
    # is wrong by a multiple of 1,024 samples reads other samples. The offsets
    # before the window and between the passes cost no time.
    c.to_idle(u0)
    c.cfg(M.window_packet(FAR_WINDOW), M.accum_packet(FAR_COUNT, FAR_PERIOD))
    p, u0 = c.start()
    # Six strong passes give the lane 0 bins many rotated sums whose low bits
    # decide an energy.
    for k in range(FAR_COUNT):
        c.copy(u0, FAR_WINDOW + k * FAR_PERIOD + 90, ri[2], rq[2], m=-51, amp=240,
               gain1=np.exp(1j * (0.9 * k + 0.3)) * 0.8)
    c.data_to(Case.run_end(u0, FAR_WINDOW, FAR_COUNT, FAR_PERIOD) + 1 + TAIL)
    return c


def case_reset_after():
    # Margins: nothing after the start; 256 data beats after the last needed one.
    c = Case("reset_after", SEED_RESET_AFTER,
             description="played right after a reset that interrupts traffic: the "
                         "first beat (a grid packet) is offered in the first cycle "
                         "after reset; m0 = -40, w = 5, C = 1, P = 128")
    ri, rq = random_refs(c.rng)
    c.cfg(M.grid_packet(-40), M.window_packet(5), M.accum_packet(1, 128))
    c.load_refs(ri, rq)
    p, u0 = c.start()
    c.copy(u0, 5 + 100, ri[2], rq[2], m=-10, amp=170)     # o = 100, h = 30
    c.data_to(Case.run_end(u0, 5, 1, 128) + 1 + TAIL)
    return c


def case_random_start():
    # Margins: nothing after the start; 256 data beats after the last needed one.
    c = Case("random_start", SEED_RANDOM_START, noise=300.0,
             description="window start 0 as the very first beat, load, start before "
                         "any data beat (p = 0, u0 = 0); a strong copy from data beat 0 "
                         "on, so the results depend on the front end's zero history")
    ri, rq = random_refs(c.rng)
    c.cfg(M.window_packet(0))
    c.load_refs(ri, rq)
    p, u0 = c.start()
    c.copy(u0, 0, ri[0], rq[0], m=12, amp=200)
    c.copy(u0, 1, ri[1], rq[1], m=-12, amp=140)
    c.data_to(Case.run_end(u0, 0, 1, 128) + 1 + TAIL)
    return c


def run_pattern(rng, n, runs=(3, 4, 5, 6)):
    """n values of +-7 in runs of random length (low-pass, so that the
    pattern keeps its full scale through the halfband stages); the pattern
    is periodic, so the last run is cut where it would wrap."""
    out = []
    sign = int(rng.choice([-7, 7]))
    while len(out) < n:
        out += [sign] * int(rng.choice(runs))
        sign = -sign
    out = np.array(out[:n])
    if out[-1] == out[0]:
        out[-1] = -out[0]
    return out


SAT_COUNT = 32
SAT_M = 0            # signal frequency (0: no rotation, so no clipping loss)
SAT_M0 = -68         # grid base, tuned so that the saturated range starts at h = 63


def case_saturation():
    """C = 32 at full scale.

    A full-scale peak gains about 122,000 per pass, so it saturates after
    about 17 passes.

    References: a 64-sample base pattern b with I, Q in {-7, 7} in runs of 3
    to 6 equal values (so that it keeps its full scale through the halfband
    stages), repeated 8 times; root 0 = root 1 = b, root 2 = j b (equal
    energies wherever the bins saturate, so saturated bins tie across roots).
    The signal is that pattern at full scale (+-2047, no frequency offset, so
    no clipping loss), periodic with 64 samples, so every pass peaks at
    offsets o1 = 21 and o1 + 64 and the saturated bins tie across offsets too.
    With m0 = -68 the peak is at h = 68 and the saturated range (about 3 %
    margin on either side of 2^21 - 1) starts at h = 63 in lane 1 and runs
    into lane 2: the best eight are (21, 63, 0..2), (21, 64, 0..2),
    (21, 65, 0..1), so the sorter must order ties by o before h (the bins
    (85, 63, r) tie too) and by h then r across lanes.

    Margins: nothing after the start; 256 data beats after the last needed one.
    """
    c = Case("saturation", SEED_SATURATION, noise=20.0,
             description="C = 32, P = 128, w = 0, m0 = -68: full-scale periodic "
                         "signal; the eight best bins are saturated and tie")
    base = np.stack([run_pattern(c.rng, 64), run_pattern(c.rng, 64)])
    bi = np.tile(base[0], 8)
    bq = np.tile(base[1], 8)
    ri = np.stack([bi, bi, -bq])            # j (bi + j bq) = -bq + j bi
    rq = np.stack([bq, bq, bi])
    c.load_refs(ri, rq)
    c.cfg(M.accum_packet(SAT_COUNT, 128), M.grid_packet(SAT_M0))
    p, u0 = c.start()
    o1 = 21
    n_total = SAT_COUNT * 128 + 512 + 64
    # full-scale copy: amplitude 2047/7 per reference unit, clipped to 2047
    c.copy(u0, o1, np.tile(bi[:64], n_total // 64 + 1), np.tile(bq[:64], n_total // 64 + 1),
           m=SAT_M, amp=2047.0 / 7.0, gain1=1.0,
           length=(n_total // 64 + 1) * 64)
    c.data_to(Case.run_end(u0, 0, SAT_COUNT, 128) + 1 + TAIL)
    return c


def case_marker_and_grid():
    # Margins: the markers during the runs are 1,310 (run A) and 2,392
    # (run B) data beats before the run's last needed beat (clearly busy); the
    # grid and accumulation packets of run B come 3,072 data beats after run
    # A's last needed beat (clearly idle).
    c = Case("marker_and_grid", SEED_MARKER_AND_GRID,
             description="run A with m0 = -128 (peak at h = 0, m = -128) with a "
                         "-2048 marker (opcode 0, no operation, not counted) during it; "
                         "an idle -2048 "
                         "marker (opcode 0, ignored, samples lost, not counted as data) "
                         "right before run B's start; run B with m0 = 127, C = 2, "
                         "P = 200 (peak at h = 95, m = 222) with a -2048 marker "
                         "(opcode 15) dropped")
    ri, rq = random_refs(c.rng)
    c.load_refs(ri, rq)
    c.cfg(M.grid_packet(-128))
    p, u0 = c.start()
    # m = -128 is the same rotation as m = 64 (q = m k mod 192); 64 keeps the
    # segment-internal phase drift small
    c.copy(u0, 70, ri[1], rq[1], m=64, amp=200)
    c.mid_run(u0, 0.5)
    c.marker(0)                              # no operation while busy: not counted
    c.to_idle(u0)
    c.cfg(M.grid_packet(127), M.accum_packet(2, 200))
    c.data(100)
    c.align_mod4(3)                          # p = 3 mod 4: one more data beat would move u0
    c.marker(0)                              # idle: ignored, not a data beat
    p, u0 = c.start()
    # m = 222 (the last hypothesis at LANES = 3) is the same rotation as m = 30;
    # one copy per pass (P = 200, so offsets 128..199 between the passes are skipped)
    c.copy(u0, 33, ri[0], rq[0], m=30, amp=200)
    c.copy(u0, 200 + 33, ri[0], rq[0], m=30, amp=200, gain1=0.5 - 0.5j)
    c.mid_run(u0, 0.3, count=2, period=200)
    c.marker(15)                             # dropped while busy: count 1
    c.data_to(Case.run_end(u0, 0, 2, 200) + 1 + TAIL)
    return c


def case_backpressure():
    # Margins: the dropped grid packet is 1,310 data beats before the last
    # needed beat; the second start is 3,372 data beats after it (300 past
    # IDLE_MARGIN, so word 7 is surely loaded and held); the accumulation
    # packet and the last start come 256 data beats after the hold ends.
    c = Case("backpressure", SEED_BACKPRESSURE,
             description="run (C = 1) with a grid packet dropped during it (words "
                         "carry 1); the bench holds word 7 until the beat in meta line 4, a "
                         "second start, has been accepted: it is dropped, so a status "
                         "word with dropped = 2 follows; then C = 0 and a start "
                         "(refused: count) show the engine idle again")
    ri, rq = random_refs(c.rng)
    c.load_refs(ri, rq)
    p, u0 = c.start()
    c.copy(u0, 120, ri[2], rq[2], m=-40, amp=170)
    c.mid_run(u0, 0.5)
    c.cfg(M.grid_packet(-30))                # dropped: count 1
    c.to_idle(u0)                            # word 7 is surely loaded and held here
    c.data(300)
    c.start()                                # dropped while word 7 is held: count 2
    c.data(REFUSAL_GAP)
    c.cfg(M.accum_packet(0, 128))
    c.start()                                # refused: count
    c.data(TAIL)
    return c


# A pass adds at most 122,526 to a bin, so 18 passes is the fewest that
# saturate one.
THRESHOLD_COUNT = 18
THRESHOLD_M0 = -80
THRESHOLD_RANK = 3            # T of runs 1 and 2 is one above this rank of run 1
THRESHOLD_AMPLITUDES = (250, 265, 537)


def marked_pattern(rng, n=128):
    """n values of -8 but for two runs of three 7s. A full-scale copy keeps
    its products near the largest, so that 18 passes saturate the peak, and
    the runs keep a copy one offset away short of saturation."""
    out = np.full(n, -8)
    for first in rng.choice(np.arange(0, n - 8, 8), 2, replace=False):
        out[first:first + 3] = 7
    return out


def case_threshold(thresholds=None):
    """The detection threshold T over four acquisitions.

    The bench plays this case between two resets (run reset_mid_traffic), so
    its first beat, a threshold packet, is offered as rst_n rises. T of runs 1
    and 2 is one above rank 3 of run 1, below its rank 2, and equals rank 3
    of run 2. A threshold packet of 2^21 - 1 dropped during run 1 leaves T as
    it was. Run 3 has T one above its best bin. Run 4 (C = 18) has T = 2^21 - 1 and
    three saturated bins among its eight. The case ends with T = 1, which
    every bin of reset_after reaches, so that a T kept over the reset that
    follows would show in those words.

    The T of runs 1 to 3 depend on the energies, so the case is built once
    with T = 0 to find them. The amplitudes of runs 2 and 3 were searched so
    that T of run 1 is also a reported energy of run 2, and so that T of runs
    1 and 3 together set each of bits 0 to 13. Each of these T is one above
    a reported energy, so a threshold bit stuck at 0 flags that word. The
    best unsaturated bin of run 4 lies within 2^14 of 2^21 - 1, which does
    the same for bits 14 to 20. A bit stuck at 1 clears rank 3 of run 2 or,
    from reset, flags the words of the other cases.

    Margins: the dropped packet sits at half of run 1; every other packet
    comes 3,072 data beats after the last needed beat of the run before it.
    """
    between, above = thresholds or (0, 0)
    c = Case("threshold", SEED_THRESHOLD,
             description="T = %d as the first beat (one above rank 3 of run 1, equal to "
                         "rank 3 of run 2); T = 2^21 - 1 dropped during run 1; T = %d "
                         "(above run 3); T = 2^21 - 1 with C = 18, P = 128, m0 = %d "
                         "(three saturated bins); T = 1 at the end"
                         % (between, above, THRESHOLD_M0))
    pattern_i = marked_pattern(c.rng)
    pattern_q = marked_pattern(c.rng)
    ri, rq = random_refs(c.rng)
    ri[0] = np.tile(pattern_i, 4)
    rq[0] = np.tile(pattern_q, 4)
    amp1, amp2, amp3 = THRESHOLD_AMPLITUDES

    c.cfg(M.threshold_packet(between))
    c.load_refs(ri, rq)
    p, u0 = c.start()
    c.copy(u0, 77, ri[1], rq[1], m=-30, amp=amp1)
    c.mid_run(u0, 0.5)
    c.cfg(M.threshold_packet(M.E_SAT))       # dropped: count 1
    c.to_idle(u0)

    p, u0 = c.start()
    c.copy(u0, 12, ri[2], rq[2], m=14, amp=amp2)
    c.to_idle(u0)

    c.cfg(M.threshold_packet(above))
    p, u0 = c.start()
    c.copy(u0, 101, ri[1], rq[1], m=-55, amp=amp3)
    c.to_idle(u0)

    # the marked pattern, periodic with the pass period, at m = 0 (h = 80)
    c.cfg(M.threshold_packet(M.E_SAT), M.accum_packet(THRESHOLD_COUNT, 128),
          M.grid_packet(THRESHOLD_M0))
    p, u0 = c.start()
    periods = (THRESHOLD_COUNT * 128 + 512) // 128 + 2
    c.copy(u0, 30, np.tile(pattern_i, periods), np.tile(pattern_q, periods), m=0,
           amp=2047.0 / 7.0, gain1=1.0, length=periods * 128)
    c.to_idle(u0, 0, THRESHOLD_COUNT, 128)

    c.cfg(M.threshold_packet(1))
    c.data(TAIL)

    if thresholds is None:
        _, det = M.run_model(c.build(), details=True)
        energies = [[b[0] for b in start["best"]] for start in det["starts"]]
        return case_threshold((energies[0][THRESHOLD_RANK] + 1, energies[2][0] + 1))
    return c


NO_OPERATION_BUSY = (1, 2, 4) + tuple(range(8, 16))


def case_no_operation():
    """No-operation packets (opcode 0) against packets that count.

    Beat 0 is a no-operation packet, which the bench offers in the first
    cycle after a reset, and more of them sit among the idle packets and the
    reference load. Run A has them interleaved with packets of opcodes 1, 2,
    4 and 8 to 15 while busy, so its words carry 11, and every opcode bit
    alone is among the counted ones.

    The bench holds six words and offers the packets of each hold only once
    the word is held, and it accepts the word in the cycle after the last of
    them, the cycle in which the engine decodes that packet. A no-operation
    packet there gives no further word: the last word of run A (held over
    five of them), and the status word of a refused start. A packet of
    opcode 12 or 9 there gives a further status word with the new count: a
    second refused start, and the last word of run B. That status word is
    held over a start dropped among no-operation packets, so one more status
    word follows, and that one is held over no-operation packets alone.

    Margins: the busy packets sit at 40 % of each run; the holds of the last
    words come 3,072 data beats after the run's last needed beat; every
    other packet but a no-operation one comes 256 data beats after a refused
    start or a held word's release.
    """
    c = Case("no_operation", SEED_NO_OPERATION,
             description="no-operation packets (opcode 0) in the first cycle after reset, "
                         "idle, among the reference load and while busy; run A with "
                         "opcodes 1, 2, 4 and 8 to 15 dropped among them (words carry 11) "
                         "and its last word accepted with a no-operation packet; refused "
                         "starts whose status words are accepted with a no-operation "
                         "packet and with opcode 12; run B whose last word is accepted "
                         "with opcode 9, then a start dropped among no-operation packets "
                         "while that status word is held")
    ri, rq = random_refs(c.rng)
    c.cfg(*c.no_operation(2))
    load = M.reference_load(ri, rq)
    for first in range(0, len(load), 64):
        c.cfg(*load[first:first + 64], *c.no_operation())
    c.cfg(M.window_packet(3), *c.no_operation(), M.grid_packet(-50), *c.no_operation())

    # run A
    p, u0 = c.start()
    c.copy(u0, 3 + 40, ri[1], rq[1], m=-20, amp=170)        # o = 40, h = 30
    c.mid_run(u0, 0.4, w=3)
    for opcode in NO_OPERATION_BUSY:
        c.cfg(*c.no_operation(), M.config_beat(opcode, int(c.rng.integers(0, 1 << 32))))
    c.cfg(*c.no_operation(2))
    c.to_idle(u0, w=3)
    c.hold(7, *c.no_operation(5))                            # no further word

    # refused starts
    c.data(REFUSAL_GAP)
    c.cfg(M.accum_packet(0, 128), *c.no_operation())
    c.start()                                                # word 8
    c.data(REFUSAL_GAP)
    c.hold(8, *c.no_operation(3))                            # no further word
    c.data(REFUSAL_GAP)
    c.start()                                                # word 9
    c.data(REFUSAL_GAP)
    c.hold(9, *c.no_operation(2), M.config_beat(12))         # word 10 carries 1

    # run B
    c.data(REFUSAL_GAP)
    c.cfg(M.accum_packet(1, 128), *c.no_operation(), M.window_packet(9), M.grid_packet(-70))
    p, u0 = c.start()
    c.copy(u0, 9 + 75, ri[2], rq[2], m=-5, amp=170)         # o = 75, h = 65
    c.mid_run(u0, 0.4, w=9)
    c.cfg(*c.no_operation(4))
    c.to_idle(u0, w=9)
    c.hold(18, *c.no_operation(2), M.config_beat(9))         # word 19 carries 1
    c.data(REFUSAL_GAP)
    c.hold(19, *c.no_operation(2), M.start_packet(), *c.no_operation(2))  # word 20 carries 2
    c.data(REFUSAL_GAP)
    c.hold(20, *c.no_operation(3))                           # no further word
    c.data(TAIL)
    return c


CASES = [case_workload, case_window_starts, case_reference_realign,
         case_refused_starts, case_reset_after, case_random_start,
         case_saturation, case_marker_and_grid, case_backpressure,
         case_threshold, case_no_operation]


# ---------------------------------------------------------------------------
# Checks of the generated outcome
# ---------------------------------------------------------------------------

def list_places(bins, lane):
    """(place, (o, h, r)) for every bin that enters the lane's best-eight list,
    in the order the lane finishes them."""
    entries = []
    places = []
    for o in range(bins.shape[0]):
        for h in range(32 * lane, 32 * lane + 32):
            for r in range(bins.shape[2]):
                energy = int(bins[o, h, r])
                place = next((e for e in range(8)
                              if e >= len(entries) or energy > entries[e]), None)
                if place is not None:
                    entries.insert(place, energy)
                    del entries[8:]
                    places.append((place, (o, h, r)))
    return places


def check_case(c, words, det):
    """Sanity checks that each case shows what it is about."""
    f = [M.decode_word(w) for w in words]
    name = c.name
    starts = det["starts"]
    if name == "workload":
        assert len(words) == 8 and det["data_beats"] >= 6000
        assert det["data_beats"] >= starts[0]["t_end"] + 1 + 2500
        assert f[0]["offset"] == 37 and f[0]["root"] == 1
    elif name == "window_starts":
        assert len(words) == 128
        for j in range(16):
            top = f[8 * j]
            assert top["offset"] == 50 - j and top["root"] == j % 3, (j, top)
        assert sorted({s["p"] % 4 for s in starts}) == [0, 1, 2, 3]
    elif name == "reference_realign":
        assert len(words) == 17
        assert all(x["dropped"] == 101 and not x["status"] for x in f[:8])
        assert f[8]["status"] and f[8]["refused"] and f[8]["reasons"] == 1
        assert f[9]["offset"] == 11 and f[9]["root"] == 0
    elif name == "refused_starts":
        assert [x["reasons"] for x in f[:4]] == [1, 7, 2, 4]
        assert all(x["refused"] for x in f[:4]) and len(words) == 20
        assert f[4]["offset"] == 64 and f[4]["root"] == 0
        run = starts[4]
        top = {(o, h, r) for _, o, h, r in run["best"]}
        assert any(place == 6 and key in top for place, key in list_places(run["bins"], 1))
        assert f[12]["offset"] == 90 and f[12]["root"] == 2 and abs(f[12]["freq"] + 51) <= 2
        assert all(x["freq"] - starts[5]["m0"] < 32 for x in f[12:])
    elif name == "reset_after":
        assert f[0]["offset"] == 100 and f[0]["root"] == 2 and abs(f[0]["freq"] + 10) <= 2
    elif name == "random_start":
        assert f[0]["offset"] == 0
    elif name == "saturation":
        assert len(words) == 8 and all(x["saturated"] for x in f)
        keys = [(x["offset"], x["freq"] - SAT_M0, x["root"]) for x in f]
        assert keys == sorted(keys)
        lanes = {k[1] // 32 for k in keys}
        assert len(lanes) >= 2 and len({k[2] for k in keys}) == 3, keys
        bins = starts[0]["bins"]
        sat = np.argwhere(bins == M.E_SAT)
        assert len({int(o) for o, _, _ in sat}) >= 2   # ties across offsets too
        assert keys[0] == (21, 63, 0) and keys[-1] == (21, 65, 1), keys
    elif name == "marker_and_grid":
        assert len(words) == 16
        assert f[0]["freq"] == -128 and f[0]["offset"] == 70
        assert f[8]["freq"] == 127 + 32 * M.LANES_DEFAULT - 1 and f[8]["offset"] == 33
        assert [x["dropped"] for x in f] == [0] * 8 + [1] * 8
    elif name == "backpressure":
        assert len(words) == 10
        assert all(x["dropped"] == 1 for x in f[:8])
        assert f[8]["status"] and not f[8]["refused"] and f[8]["dropped"] == 2
        assert f[9]["refused"] and f[9]["reasons"] == 2 and f[9]["dropped"] == 0
    elif name == "threshold":
        assert len(words) == 32 and not any(x["status"] for x in f)
        runs = [f[8 * k:8 * k + 8] for k in range(4)]
        between, above = starts[0]["T"], starts[2]["T"]
        assert starts[1]["T"] == between and starts[3]["T"] == M.E_SAT
        assert [x["detected"] for x in runs[0]] == [1] * 3 + [0] * 5
        assert runs[0][2]["energy"] > between == runs[0][3]["energy"] + 1
        assert all(x["dropped"] == 1 for x in runs[0])
        assert [x["detected"] for x in runs[1]] == [1] * 4 + [0] * 4
        assert runs[1][3]["energy"] == between > runs[1][4]["energy"]
        assert above == runs[2][0]["energy"] + 1 and not any(x["detected"] for x in runs[2])
        assert [x["detected"] for x in runs[3]] == [x["saturated"] for x in runs[3]] == [1] * 3 + [0] * 5
        assert between | above == (1 << 14) - 1
        assert runs[3][3]["energy"] > M.E_SAT - (1 << 14)
        assert len(set(x["offset"] for x in runs[3])) == 1
    elif name == "no_operation":
        check_no_operation(c, words, det)


def check_no_operation(c, words, det):
    f = [M.decode_word(w) for w in words]
    beats = c.beats
    assert len(words) == 21
    run_a, run_b = f[:8], f[11:19]
    assert not any(x["status"] for x in run_a + run_b)
    assert [x["dropped"] for x in run_a] == [len(NO_OPERATION_BUSY)] * 8
    assert [x["dropped"] for x in run_b] == [0] * 8
    assert run_a[0]["offset"] == 40 and run_a[0]["root"] == 1 and abs(run_a[0]["freq"] + 20) <= 2
    assert run_b[0]["offset"] == 75 and run_b[0]["root"] == 2 and abs(run_b[0]["freq"] + 5) <= 2
    assert [(x["refused"], x["reasons"], x["dropped"]) for x in f[8:10]] == [(1, 2, 0)] * 2
    assert [(x["status"], x["refused"], x["dropped"]) for x in (f[10], f[19], f[20])] \
        == [(1, 0, 1), (1, 0, 1), (1, 0, 2)]

    # beat 0, and every opcode bit alone among the busy packets of run A
    assert M.is_config(beats[0]) and (beats[0] >> 32) & 0xF == M.OP_NONE
    run = det["starts"][0]
    busy = {(b >> 32) & 0xF for b in beats[run["beat"] + 1:run["end_beat"]] if M.is_config(b)}
    assert {M.OP_NONE, 1, 2, 4, 8} <= busy

    # The packet that releases each hold decides the words that follow: the
    # other kind of packet there gives other words.
    holds = c.hold_beats()
    assert [word for word, _, _ in holds] == [7, 8, 9, 18, 19, 20]
    for word, first, last in holds:
        held = {k: b for k, b in det["held"].items() if k <= word}
        opcode = (beats[last] >> 32) & 0xF
        swapped = list(beats[:last + 1])
        swapped[last] = M.config_beat(9 if opcode == M.OP_NONE else M.OP_NONE)
        assert M.run_model(beats[:last + 1], held_until=held) \
            != M.run_model(swapped, held_until=held), word
        assert all(M.is_config(b) for b in beats[first:last + 1])


# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------

HEADER = "// Generated by model/make_cases.py (case %s) -- do not edit; run python3 model/make_cases.py."


def write_case(c, outdir):
    beats = c.build()
    held = {}
    if c.name == "backpressure":
        hold_beat = c.config_beat_indices()[-3]       # the second start
        assert (beats[hold_beat] >> 32) & 0xF == M.OP_START
        held = {7: hold_beat}
        c.extra_meta = [(7, "line 3: index of the result word to hold (0-based)"),
                        (hold_beat, "line 4: hold that word (out_ready low while it is "
                                    "offered) until input beat of this index (0-based, "
                                    "a start packet) has been accepted, then accept it")]
    if c.holds:
        holds = c.hold_beats()
        held = {word: last for word, _, last in holds}
        c.extra_meta = [(len(holds), "line 3: number of holds H; then three lines a hold: the "
                                     "result word to hold (0-based), the first input beat "
                                     "offered only while that word is held, and the beat "
                                     "whose acceptance releases the word for the next cycle")]
        for hold in holds:
            c.extra_meta += [(value, "") for value in hold]
    words, det = M.run_model(beats, held_until=held, strict=True, details=True)
    det["held"] = held
    check_case(c, words, det)
    hdr = HEADER % c.name
    with open(os.path.join(outdir, c.name + ".beats.hex"), "w") as f:
        f.write(hdr + "\n// " + c.description + "\n")
        f.writelines("%012x\n" % b for b in beats)
    with open(os.path.join(outdir, c.name + ".expect.hex"), "w") as f:
        f.write(hdr + "\n")
        f.writelines("%016x\n" % w for w in words)
    with open(os.path.join(outdir, c.name + ".meta.hex"), "w") as f:
        f.write(hdr + "\n")
        f.write("// line 1: number of beats; line 2: number of expected words")
        f.write("".join("; " + cm for _, cm in c.extra_meta if cm) + "\n")
        f.write("%08x\n%08x\n" % (len(beats), len(words)))
        f.writelines("%08x\n" % v for v, _ in c.extra_meta)
    return beats, words, det


def summary_line(c, beats, words, det):
    n_data = det["data_beats"]
    return "%-18s beats %7d (data %7d, config %5d)  words %3d" % (
        c.name, len(beats), n_data, len(beats) - n_data, len(words))


def main(argv):
    check = "--check" in argv
    args = [a for a in argv[1:] if a != "--check"]
    outdir = args[0] if args else DEFAULT_OUT
    if check:
        outdir = tempfile.mkdtemp(prefix="cases")
    os.makedirs(outdir, exist_ok=True)
    t0 = time.time()
    for make in CASES:
        c = make()
        beats, words, det = write_case(c, outdir)
        print(summary_line(c, beats, words, det))
    print("done in %.1f s" % (time.time() - t0))

    # Committed cases must equal freshly generated ones.
    if check:
        names = sorted(os.listdir(outdir))
        stale = [n for n in names
                 if not filecmp.cmp(os.path.join(outdir, n), os.path.join(DEFAULT_OUT, n), shallow=False)]
        extra = sorted(name for name in set(os.listdir(DEFAULT_OUT)) - set(names)
                       if os.path.isfile(os.path.join(DEFAULT_OUT, name)))
        shutil.rmtree(outdir)
        for name in stale + extra:
            print("stale:", name)
        sys.exit(1 if stale or extra else 0)


if __name__ == "__main__":
    main(sys.argv)
